# Give one spare to two roles
lset spare_roles 8 1 spare_c1_r1_inv_2_0
