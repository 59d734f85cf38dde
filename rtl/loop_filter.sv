// Carrier and timing loop filters
module loop_filter (
  input  logic               rst_n,
  input  logic               term_clk,
  input  logic               update_clk,

  input  logic signed [12:0] carrier_error,
  input  logic signed [13:0] timing_error,
  input  logic               carrier_enable,
  input  logic               timing_enable,
  input  logic [3:0]         carrier_kp,
  input  logic [3:0]         carrier_ki,
  input  logic [3:0]         timing_kp,
  input  logic [3:0]         timing_ki,

  output logic [15:0]        carrier_step,
  output logic [13:0]        timing_step,
  output logic [23:0]        carrier_freq,
  output logic [23:0]        timing_freq
);

  // Scale the errors, zero for a disabled loop. The timing error arrives late from its
  // products, so it is held with its gains and scaled in the update cycle instead.
  logic signed [20:0] carrier_integral;
  logic signed [12:0] carrier_proportional;
  logic signed [13:0] timing_held;
  logic [3:0]         timing_kp_held;
  logic [3:0]         timing_ki_held;
  logic signed [21:0] timing_integral;
  logic signed [13:0] timing_proportional;

  always_ff @(posedge term_clk) begin
    carrier_integral     <= carrier_enable ? $signed({carrier_error, 8'd0}) >>> carrier_ki : 21'sd0;
    carrier_proportional <= carrier_enable ? carrier_error >>> carrier_kp : 13'sd0;
    timing_held          <= timing_enable ? timing_error : 14'sd0;
    timing_kp_held       <= timing_kp;
    timing_ki_held       <= timing_ki;
  end

  assign timing_integral = $signed({timing_held, 8'd0}) >>> timing_ki_held;
  assign timing_proportional = timing_held >>> timing_kp_held;

  // Integrate with saturation
  logic signed [23:0] frequency;
  logic signed [23:0] period;
  logic signed [24:0] frequency_sum;
  logic signed [24:0] period_sum;
  logic               frequency_high;
  logic               frequency_low;
  logic               period_high;
  logic               period_low;
  logic signed [23:0] frequency_next;
  logic signed [23:0] period_next;

  assign frequency_sum = 25'(frequency) + 25'(carrier_integral);
  assign period_sum = 25'(period) - 25'(timing_integral);
  assign frequency_high = (frequency_sum > 25'sd8388607);
  assign frequency_low = (frequency_sum < -25'sd8388608);
  assign period_high = (period_sum > 25'sd8388607);
  assign period_low = (period_sum < -25'sd8388608);

  always_comb begin
    frequency_next = frequency_sum[23:0];
    if (frequency_high) begin
      frequency_next = 24'sh7fffff;
    end else if (frequency_low) begin
      frequency_next = 24'sh800000;
    end
  end

  always_comb begin
    period_next = period_sum[23:0];
    if (period_high) begin
      period_next = 24'sh7fffff;
    end else if (period_low) begin
      period_next = 24'sh800000;
    end
  end

  // Form the steps
  //
  // The proportional term enters the integrator sum at bit 8, which gives the same
  // top bits as adding it after the shift, without waiting for the saturation.
  // A saturated integrator forces the timing step to its limit whatever the
  // proportional term, so only the carrier step needs the saturated sums.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] carrier_unsaturated;
  logic signed [25:0] timing_unsaturated;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0] carrier_next;
  logic signed [17:0] timing_wide;
  logic signed [13:0] timing_next;

  assign carrier_unsaturated = 26'(frequency) + 26'(carrier_integral) +
                               26'($signed({carrier_proportional, 8'd0}));
  assign timing_unsaturated = 26'(period) - 26'(timing_integral) -
                              26'($signed({timing_proportional, 8'd0}));
  assign timing_wide = timing_unsaturated[25:8];

  always_comb begin
    carrier_next = carrier_unsaturated[23:8];
    if (frequency_high) begin
      carrier_next = 16'sh7fff + 16'(carrier_proportional);
    end else if (frequency_low) begin
      carrier_next = 16'sh8000 + 16'(carrier_proportional);
    end
  end

  always_comb begin
    timing_next = timing_wide[13:0];
    if (period_high || (!period_low && timing_wide > 18'sd8191)) begin
      timing_next = 14'sd8191;
    end else if (period_low || timing_wide < -18'sd8192) begin
      timing_next = -14'sd8192;
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency    <= '0;
      period       <= '0;
      carrier_step <= '0;
      timing_step  <= '0;
    end else begin
      frequency    <= frequency_next;
      period       <= period_next;
      carrier_step <= carrier_next;
      timing_step  <= timing_next;
    end
  end

  assign carrier_freq = frequency;
  assign timing_freq = period;

endmodule
