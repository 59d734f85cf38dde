// Symbol correlators
module bmu_correlator
  import toadflax_pkg::*;
  import toadflax_tables_pkg::*;
(
  input  logic signed [BMU_SAMPLE_BITS-1:0] sample0_i,
  input  logic signed [BMU_SAMPLE_BITS-1:0] sample0_q,
  input  logic signed [BMU_SAMPLE_BITS-1:0] sample1_i,
  input  logic signed [BMU_SAMPLE_BITS-1:0] sample1_q,
  input  logic [3:0]                        index5,
  output logic [63:0][CORR_BITS-1:0]        corr_i,
  output logic [63:0][CORR_BITS-1:0]        corr_q
);

  localparam int PRODUCT_BITS = BMU_SAMPLE_BITS + 5;
  localparam int SUM_BITS = PRODUCT_BITS + 2;

  // Inputs in product order
  localparam int IN0_I = 0;
  localparam int IN0_Q = 1;
  localparam int IN1_I = 2;
  localparam int IN1_Q = 3;

  // The codes (d0, d1, d2) and (3-d0, 3-d1, 3-d2) share their four partial sums, because
  // negating every symbol conjugates the coefficients. Rounding keeps that exactly, since
  // no coefficient lands on a half.
  function automatic logic conjugate_pair(input int code);
    int mirror;
    logic match;
    mirror = 63 - code;
    match = 1'b1;
    for (int index = 0; index < 2; index++) begin
      for (int s = 0; s < 2; s++) begin
        if (COEF_C[index][code / 16][(code / 4) % 4][code % 4][s]
            != COEF_C[index][mirror / 16][(mirror / 4) % 4][mirror % 4][s]) begin
          match = 1'b0;
        end
        if (COEF_S[index][code / 16][(code / 4) % 4][code % 4][s]
            != -COEF_S[index][mirror / 16][(mirror / 4) % 4][mirror % 4][s]) begin
          match = 1'b0;
        end
      end
    end
    return match;
  endfunction

  function automatic int coef(input logic sine, input logic index, input int code,
                             input logic s);
    if (sine) begin
      return int'(COEF_S[index][code / 16][(code / 4) % 4][code % 4][s]);
    end
    return int'(COEF_C[index][code / 16][(code / 4) % 4][code % 4][s]);
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // Share every constant multiple of each input
  logic [3:0][31:0][PRODUCT_BITS-1:0] product;
  logic [3:0][BMU_SAMPLE_BITS-1:0]     sample;

  assign sample[IN0_I] = sample0_i;
  assign sample[IN0_Q] = sample0_q;
  assign sample[IN1_I] = sample1_i;
  assign sample[IN1_Q] = sample1_q;

  for (genvar in = 0; in < 4; in++) begin : g_input
    for (genvar k = 0; k < 32; k++) begin : g_multiple
      assign product[in][k] = PRODUCT_BITS'($signed(sample[in]) * $signed(7'(k)));
    end
  end

  // Select one coefficient product by index
  function automatic logic signed [SUM_BITS-1:0] term(input logic sine, input int in,
                                                        input int code, input logic s,
                                                        input logic select5,
                                                        input logic [3:0][31:0][PRODUCT_BITS-1:0] multiple);
    int coef4;
    int coef5;
    logic signed [PRODUCT_BITS-1:0] chosen;
    coef4 = coef(sine, 0, code, s);
    coef5 = coef(sine, 1, code, s);
    chosen = select5 ? $signed(multiple[in][magnitude(coef5)])
                     : $signed(multiple[in][magnitude(coef4)]);
    if ((coef4 < 0) == (coef5 < 0)) begin
      return (coef4 < 0) ? -SUM_BITS'(chosen) : SUM_BITS'(chosen);
    end
    return (select5 ^ (coef4 < 0)) ? -SUM_BITS'(chosen) : SUM_BITS'(chosen);
  endfunction

  for (genvar code = 0; code < 32; code++) begin : g_pair
    localparam int MIRROR = 63 - code;
    logic signed [SUM_BITS-1:0] cos_i;
    logic signed [SUM_BITS-1:0] sin_q;
    logic signed [SUM_BITS-1:0] cos_q;
    logic signed [SUM_BITS-1:0] sin_i;
    logic signed [SUM_BITS-1:0] sum_i;
    logic signed [SUM_BITS-1:0] sum_q;
    logic signed [SUM_BITS-1:0] mirror_i;
    logic signed [SUM_BITS-1:0] mirror_q;

    // Check the table for the sharing
    always_comb begin
      assert (conjugate_pair(code));
    end

    // Form the partial sums
    assign cos_i = term(1'b0, IN0_I, code, 0, index5[IN0_I], product)
                 + term(1'b0, IN1_I, code, 1, index5[IN1_I], product);
    assign sin_q = term(1'b1, IN0_Q, code, 0, index5[IN0_Q], product)
                 + term(1'b1, IN1_Q, code, 1, index5[IN1_Q], product);
    assign cos_q = term(1'b0, IN0_Q, code, 0, index5[IN0_Q], product)
                 + term(1'b0, IN1_Q, code, 1, index5[IN1_Q], product);
    assign sin_i = term(1'b1, IN0_I, code, 0, index5[IN0_I], product)
                 + term(1'b1, IN1_I, code, 1, index5[IN1_I], product);

    // Combine for the code and its mirror
    assign sum_i = cos_i + sin_q;
    assign sum_q = cos_q - sin_i;
    assign mirror_i = cos_i - sin_q;
    assign mirror_q = cos_q + sin_i;

    assign corr_i[code] = CORR_BITS'(sum_i >>> 4);
    assign corr_q[code] = CORR_BITS'(sum_q >>> 4);
    assign corr_i[MIRROR] = CORR_BITS'(mirror_i >>> 4);
    assign corr_q[MIRROR] = CORR_BITS'(mirror_q >>> 4);
  end

endmodule
