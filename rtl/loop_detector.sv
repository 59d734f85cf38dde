// Carrier and timing error detector
module loop_detector
  import toadflax_tables_pkg::*;
(
  input  logic               project_clk,
  input  logic               error_clk,

  input  logic signed [9:0]  sample0_i,
  input  logic signed [9:0]  sample0_q,
  input  logic signed [9:0]  sample1_i,
  input  logic signed [9:0]  sample1_q,
  input  logic [1:0]         code0,
  input  logic [1:0]         code1,
  input  logic [1:0]         code2,
  input  logic signed [5:0]  phase_cos,
  input  logic signed [5:0]  phase_sin,
  input  logic               index5,

  output logic signed [12:0] carrier_error,
  output logic signed [13:0] timing_error
);

  // Weight the timing error terms
  logic signed [3:0] value0;
  logic signed [3:0] value1;
  logic signed [3:0] value2;
  logic signed [3:0] index_m;
  logic signed [3:0] index_other;
  logic signed [7:0] weight0;
  logic signed [7:0] weight1;

  assign value0 = $signed({1'b0, code0, 1'b0}) - 4'sd3;
  assign value1 = $signed({1'b0, code1, 1'b0}) - 4'sd3;
  assign value2 = $signed({1'b0, code2, 1'b0}) - 4'sd3;
  assign index_m = index5 ? 4'sd5 : 4'sd4;
  assign index_other = index5 ? 4'sd4 : 4'sd5;
  assign weight0 = 8'(3 * (index_other * value1 + index_m * value2));
  assign weight1 = 8'(index_m * value0 + 4 * index_other * value1 + index_m * value2);

  // Project both samples onto the reference phase
  logic signed [16:0] project0_i;
  logic signed [16:0] project0_q;
  logic signed [16:0] project1_i;
  logic signed [16:0] project1_q;

  assign project0_i = 17'(sample0_i) * 17'(phase_cos) + 17'(sample0_q) * 17'(phase_sin);
  assign project0_q = 17'(sample0_q) * 17'(phase_cos) - 17'(sample0_i) * 17'(phase_sin);
  assign project1_i = 17'(sample1_i) * 17'(phase_cos) + 17'(sample1_q) * 17'(phase_sin);
  assign project1_q = 17'(sample1_q) * 17'(phase_cos) - 17'(sample1_i) * 17'(phase_sin);

  logic signed [10:0] w0_i;
  logic signed [10:0] w0_q;
  logic signed [10:0] w1_i;
  logic signed [10:0] w1_q;
  logic signed [5:0]  coef0_c;
  logic signed [5:0]  coef0_s;
  logic signed [5:0]  coef1_c;
  logic signed [5:0]  coef1_s;
  logic signed [7:0]  stage_weight0;
  logic signed [7:0]  stage_weight1;

  always_ff @(posedge project_clk) begin
    w0_i          <= 11'(project0_i >>> 5);
    w0_q          <= 11'(project0_q >>> 5);
    w1_i          <= 11'(project1_i >>> 5);
    w1_q          <= 11'(project1_q >>> 5);
    coef0_c       <= coef_c(index5, code0, code1, code2, 1'b0);
    coef0_s       <= coef_s(index5, code0, code1, code2, 1'b0);
    coef1_c       <= coef_c(index5, code0, code1, code2, 1'b1);
    coef1_s       <= coef_s(index5, code0, code1, code2, 1'b1);
    stage_weight0 <= weight0;
    stage_weight1 <= weight1;
  end

  // Compare each sample with the expected signal
  logic signed [17:0] term0;
  logic signed [17:0] term1;
  logic signed [11:0] error0;
  logic signed [11:0] error1;

  assign term0 = 18'(w0_q) * 18'(coef0_c) - 18'(w0_i) * 18'(coef0_s);
  assign term1 = 18'(w1_q) * 18'(coef1_c) - 18'(w1_i) * 18'(coef1_s);

  always_ff @(posedge error_clk) begin
    error0 <= 12'(term0 >>> 5);
    error1 <= 12'(term1 >>> 5);
  end

  // Combine the samples
  logic signed [20:0] weighted;

  assign weighted = 21'(error0) * 21'(stage_weight0) + 21'(error1) * 21'(stage_weight1);
  assign carrier_error = 13'(error0) + 13'(error1);
  assign timing_error = 14'(weighted >>> 6);

endmodule
