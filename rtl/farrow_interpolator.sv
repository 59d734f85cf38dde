// Cubic Farrow interpolator
module farrow_interpolator (
  input  logic               coef_clk,
  input  logic               first_clk,
  input  logic               second_clk,
  input  logic               third_clk,

  input  logic signed [11:0] tap_i [4],
  input  logic signed [11:0] tap_q [4],
  input  logic [7:0]         fraction,

  output logic signed [11:0] y_i,
  output logic signed [11:0] y_q
);

  // Form the polynomial coefficients
  logic signed [15:0] wide_i [4];
  logic signed [15:0] wide_q [4];

  for (genvar k = 0; k < 4; k++) begin : g_wide
    assign wide_i[k] = 16'(tap_i[k]);
    assign wide_q[k] = 16'(tap_q[k]);
  end

  logic signed [15:0] cubic_i;
  logic signed [15:0] cubic_q;
  logic signed [15:0] square_i;
  logic signed [15:0] square_q;
  logic signed [12:0] linear_i;
  logic signed [12:0] linear_q;
  logic signed [11:0] center_i;
  logic signed [11:0] center_q;
  logic [7:0]         coef_fraction;

  always_ff @(posedge coef_clk) begin
    cubic_i       <= 16'sd3 * (wide_i[1] - wide_i[2]) + wide_i[3] - wide_i[0];
    cubic_q       <= 16'sd3 * (wide_q[1] - wide_q[2]) + wide_q[3] - wide_q[0];
    square_i      <= 16'sd2 * wide_i[0] - 16'sd5 * wide_i[1] + 16'sd4 * wide_i[2] - wide_i[3];
    square_q      <= 16'sd2 * wide_q[0] - 16'sd5 * wide_q[1] + 16'sd4 * wide_q[2] - wide_q[3];
    linear_i      <= tap_i[2] - tap_i[0];
    linear_q      <= tap_q[2] - tap_q[0];
    center_i      <= tap_i[1];
    center_q      <= tap_q[1];
    coef_fraction <= fraction;
  end

  // Take the first Horner step
  logic signed [8:0]  coef_factor;
  logic signed [25:0] first_sum_i;
  logic signed [25:0] first_sum_q;
  logic signed [17:0] first_i;
  logic signed [17:0] first_q;
  logic signed [12:0] first_linear_i;
  logic signed [12:0] first_linear_q;
  logic signed [11:0] first_center_i;
  logic signed [11:0] first_center_q;
  logic [7:0]         first_fraction;

  assign coef_factor = {1'b0, coef_fraction};
  assign first_sum_i = cubic_i * coef_factor + 26'($signed({square_i, 8'd0}));
  assign first_sum_q = cubic_q * coef_factor + 26'($signed({square_q, 8'd0}));

  always_ff @(posedge first_clk) begin
    first_i        <= 18'(first_sum_i >>> 8);
    first_q        <= 18'(first_sum_q >>> 8);
    first_linear_i <= linear_i;
    first_linear_q <= linear_q;
    first_center_i <= center_i;
    first_center_q <= center_q;
    first_fraction <= coef_fraction;
  end

  // Take the second Horner step
  logic signed [8:0]  first_factor;
  logic signed [27:0] second_sum_i;
  logic signed [27:0] second_sum_q;
  logic signed [17:0] second_i;
  logic signed [17:0] second_q;
  logic signed [11:0] second_center_i;
  logic signed [11:0] second_center_q;
  logic [7:0]         second_fraction;

  assign first_factor = {1'b0, first_fraction};
  assign second_sum_i = first_i * first_factor + 28'($signed({first_linear_i, 8'd0}));
  assign second_sum_q = first_q * first_factor + 28'($signed({first_linear_q, 8'd0}));

  always_ff @(posedge second_clk) begin
    second_i        <= 18'(second_sum_i >>> 8);
    second_q        <= 18'(second_sum_q >>> 8);
    second_center_i <= first_center_i;
    second_center_q <= first_center_q;
    second_fraction <= first_fraction;
  end

  // Add the centre tap and saturate
  //
  // Both shifts are floors, so one shift by 9 after adding 512 x0 gives the same
  // result and keeps the add inside the product tree.
  logic signed [8:0]  second_factor;
  logic signed [27:0] third_sum_i;
  logic signed [27:0] third_sum_q;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;

  assign second_factor = {1'b0, second_fraction};
  assign third_sum_i = second_i * second_factor + 28'($signed({second_center_i, 9'd0}));
  assign third_sum_q = second_q * second_factor + 28'($signed({second_center_q, 9'd0}));
  assign sum_i = 19'(third_sum_i >>> 9);
  assign sum_q = 19'(third_sum_q >>> 9);

  always_ff @(posedge third_clk) begin
    y_i <= saturate12(sum_i);
    y_q <= saturate12(sum_q);
  end

  function automatic logic signed [11:0] saturate12(input logic signed [18:0] value);
    if (value > 19'sd2047) begin
      return 12'sd2047;
    end
    if (value < -19'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

endmodule
