// Netlist with a removed cell
module audit_nand4 (
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire d,
  output wire y
);

  wire n1;

  sky130_fd_sc_hd__nand2_2 u_pair (
    .A (a),
    .B (b),
    .Y (n1)
  );

  sky130_fd_sc_hd__nand4_1 u_removed (
    .A (n1),
    .B (b),
    .C (c),
    .D (d),
    .Y (y)
  );

endmodule
