# Name a spare that the layout does not hold
lset spare_roles 0 1 spare_c1_r1_inv_2_7
