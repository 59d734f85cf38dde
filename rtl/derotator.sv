// Carrier derotator
module derotator
  import toadflax_tables_pkg::*;
(
  input  logic               trig_clk,
  input  logic               first_clk,
  input  logic               second_clk,

  input  logic [7:0]         angle,
  input  logic signed [11:0] y_i,
  input  logic signed [11:0] y_q,

  output logic signed [11:0] r0_i,
  output logic signed [11:0] r0_q,
  output logic signed [11:0] r1_i,
  output logic signed [11:0] r1_q
);

  logic signed [7:0]  cosine;
  logic signed [7:0]  sine;
  logic signed [19:0] product_ic;
  logic signed [19:0] product_qs;
  logic signed [19:0] product_qc;
  logic signed [19:0] product_is;
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [11:0] r_i;
  logic signed [11:0] r_q;

  // Look up the table ahead of the multiply
  always_ff @(posedge trig_clk) begin
    cosine <= COS_TABLE[angle];
    sine   <= SIN_TABLE[angle];
  end

  // Rotate by the negative phase
  assign product_ic = y_i * cosine;
  assign product_qs = y_q * sine;
  assign product_qc = y_q * cosine;
  assign product_is = y_i * sine;
  assign sum_i = 21'(product_ic) + 21'(product_qs);
  assign sum_q = 21'(product_qc) - 21'(product_is);
  assign r_i = saturate12(sum_i >>> 7);
  assign r_q = saturate12(sum_q >>> 7);

  always_ff @(posedge first_clk) begin
    r0_i <= r_i;
    r0_q <= r_q;
  end

  always_ff @(posedge second_clk) begin
    r1_i <= r_i;
    r1_q <= r_q;
  end

  function automatic logic signed [11:0] saturate12(input logic signed [20:0] value);
    if (value > 21'sd2047) begin
      return 12'sd2047;
    end
    if (value < -21'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

endmodule
