// Input stage
module input_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic [1:0]  slot_cycle,
  input  logic        slot_run,
  output logic        input_ready,

  input  logic [15:0] carrier_step,
  input  logic [13:0] timing_step,
  input  logic        index_repeat,

  output logic [9:0]  bmu_sample0_i,
  output logic [9:0]  bmu_sample0_q,
  output logic [9:0]  bmu_sample1_i,
  output logic [9:0]  bmu_sample1_q,
  output logic        bmu_index5,
  output logic        bmu_repeat,
  output logic [10:0] bmu_magnitude,

  output logic [11:0] det_sample0_i,
  output logic [11:0] det_sample0_q,
  output logic [11:0] det_sample1_i,
  output logic [11:0] det_sample1_q,

  output logic        sample_a_request,
  output logic        sample_a_write,
  output logic [8:0]  sample_a_address,
  output logic [31:0] sample_a_write_data,
  input  logic [31:0] sample_a_read_data,
  output logic        sample_b_request,
  output logic        sample_b_write,
  output logic [8:0]  sample_b_address,
  output logic [31:0] sample_b_write_data,
  input  logic [31:0] sample_b_read_data
);

  localparam int FIFO_DEPTH = 10;
  localparam logic [3:0] WINDOW_SAMPLES = 4'd7;

  // Follow the slot cycle with a local counter. The sequencer's count steps every cycle
  // from the same reset, so the copy is exact, and the wide selects below no longer
  // wait for a wire from the sequencer.
  logic [1:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 2'd0;
    end else begin
      cycle <= slot_cycle + 2'd1;
    end
  end

  // Decode the slot cycle
  logic cycle0;
  logic cycle1;
  logic cycle2;
  logic cycle3;

  assign cycle0 = (cycle == 2'd0);
  assign cycle1 = (cycle == 2'd1);
  assign cycle2 = (cycle == 2'd2);
  assign cycle3 = (cycle == 2'd3);

  // Prime symbol 0
  //
  // Symbol 0 has no earlier slot to start its pipeline in. Once its samples are
  // in, the front end runs the first half of its pipeline in one slot of its own
  // while the sequencer still waits, and only then raises input_ready.
  logic       started;
  logic       priming;
  logic       advance;
  logic [3:0] fifo_count;
  logic       window_full;

  logic       boundary_clk;

  assign window_full = (fifo_count >= WINDOW_SAMPLES);

  clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (cycle3),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      priming <= 1'b0;
    end else begin
      priming <= !started && window_full;
      started <= started | window_full;
    end
  end

  assign advance = slot_run | priming;
  assign input_ready = started & window_full;

  // Buffer the input samples
  logic               pop_enable;
  logic [2:0]         pop_count;
  logic signed [11:0] window_i [8];
  logic signed [11:0] window_q [8];

  assign pop_enable = advance & cycle2;

  input_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .pop_enable    (pop_enable),
    .pop_count     (pop_count),
    .count         (fifo_count),
    .window_i      (window_i),
    .window_q      (window_q)
  );

  // Gate the stage clocks
  logic nco_enable;
  logic coef_enable;
  logic first_enable;
  logic second_enable;
  logic third_enable;
  logic rotate0_enable;
  logic rotate1_enable;
  logic phase_enable;
  logic index_enable;
  logic hold_enable;
  logic output_enable;
  logic nco_clk;
  logic coef_clk;
  logic first_clk;
  logic second_clk;
  logic third_clk;
  logic rotate0_clk;
  logic rotate1_clk;
  logic phase_clk;
  logic index_clk;
  logic hold_clk;
  logic output_clk;

  assign nco_enable     = advance & cycle0;
  assign coef_enable    = advance & (cycle1 | cycle2);
  assign first_enable   = advance & (cycle2 | cycle3);
  assign second_enable  = advance & (cycle3 | cycle0);
  assign third_enable   = advance & (cycle0 | cycle1);
  assign rotate0_enable = advance & cycle1;
  assign rotate1_enable = advance & cycle2;
  assign phase_enable   = advance & cycle1;
  assign index_enable   = advance & cycle3;
  assign hold_enable    = slot_run & cycle2;
  assign output_enable  = slot_run & cycle3;

  clock_gate u_nco_gate (
    .clk         (clk),
    .enable      (nco_enable),
    .test_enable (scan_en),
    .gated_clk   (nco_clk)
  );

  clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_enable),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (third_enable),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  clock_gate u_rotate0_gate (
    .clk         (clk),
    .enable      (rotate0_enable),
    .test_enable (scan_en),
    .gated_clk   (rotate0_clk)
  );

  clock_gate u_rotate1_gate (
    .clk         (clk),
    .enable      (rotate1_enable),
    .test_enable (scan_en),
    .gated_clk   (rotate1_clk)
  );

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_enable),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_enable),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Step the timing NCO twice
  logic [15:0] mu;
  logic [17:0] step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] sum0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] sum1;
  logic [2:0]  offset0;
  logic [2:0]  offset1;
  logic [7:0]  fraction0;
  logic [7:0]  fraction1;

  // Take the second output from twice the step, so that the two sums run side by side
  assign step = 18'd65536 + {{4{timing_step[13]}}, timing_step};

  // Add each sum in two halves, the upper one for both carries, because the step comes from
  // the loop filter across the die and a full-length carry chain then misses the period.
  logic [9:0] low0;
  logic [9:0] low1;
  logic [8:0] high0_carry0;
  logic [8:0] high0_carry1;
  logic [8:0] high1_carry0;
  logic [8:0] high1_carry1;

  assign low0 = {1'b0, mu[8:0]} + {1'b0, step[8:0]};
  assign high0_carry0 = {2'b00, mu[15:9]} + step[17:9];
  assign high0_carry1 = {2'b00, mu[15:9]} + step[17:9] + 9'd1;
  assign sum0 = {low0[9] ? high0_carry1 : high0_carry0, low0[8:0]};

  assign low1 = {1'b0, mu[8:0]} + {1'b0, step[7:0], 1'b0};
  assign high1_carry0 = {2'b00, mu[15:9]} + step[16:8];
  assign high1_carry1 = {2'b00, mu[15:9]} + step[16:8] + 9'd1;
  assign sum1 = {low1[9] ? high1_carry1 : high1_carry0, low1[8:0]};

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu        <= '0;
      offset0   <= '0;
      offset1   <= '0;
      fraction0 <= '0;
      fraction1 <= '0;
    end else begin
      mu        <= sum1[15:0];
      offset0   <= {1'b0, sum0[17:16]};
      offset1   <= {1'b0, sum1[17:16]};
      fraction0 <= sum0[15:8];
      fraction1 <= sum1[15:8];
    end
  end

  assign pop_count = offset1;

  // Select the taps of each output
  logic [2:0]         tap_offset;
  logic [7:0]         tap_fraction;
  logic signed [11:0] tap_i [4];
  logic signed [11:0] tap_q [4];

  assign tap_offset = cycle2 ? offset1 : offset0;
  assign tap_fraction = cycle2 ? fraction1 : fraction0;

  for (genvar k = 0; k < 4; k++) begin : g_tap
    assign tap_i[k] = window_i[tap_offset + 3'(k)];
    assign tap_q[k] = window_q[tap_offset + 3'(k)];
  end

  // Interpolate
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;

  farrow_interpolator u_farrow (
    .coef_clk   (coef_clk),
    .first_clk  (first_clk),
    .second_clk (second_clk),
    .third_clk  (third_clk),
    .tap_i      (tap_i),
    .tap_q      (tap_q),
    .fraction   (tap_fraction),
    .y_i        (y_i),
    .y_q        (y_q)
  );

  // Advance the carrier phase
  logic [15:0] theta;
  logic [15:0] theta_mid;
  logic [7:0]  angle0;
  logic [7:0]  angle1;
  logic [7:0]  angle;

  assign theta_mid = theta + carrier_step;

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta  <= '0;
      angle0 <= '0;
      angle1 <= '0;
    end else begin
      theta  <= theta_mid + carrier_step;
      angle0 <= theta[15:8];
      angle1 <= theta_mid[15:8];
    end
  end

  assign angle = cycle1 ? angle1 : angle0;

  // Derotate
  logic signed [11:0] r0_i;
  logic signed [11:0] r0_q;
  logic signed [11:0] r1_i;
  logic signed [11:0] r1_q;

  derotator u_derotator (
    .trig_clk   (third_clk),
    .first_clk  (rotate0_clk),
    .second_clk (rotate1_clk),
    .angle      (angle),
    .y_i        (y_i),
    .y_q        (y_q),
    .r0_i       (r0_i),
    .r0_q       (r0_q),
    .r1_i       (r1_i),
    .r1_q       (r1_q)
  );

  // Alternate or repeat the index
  logic index5;
  logic repeated;

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index5   <= 1'b1;
      repeated <= 1'b0;
    end else begin
      index5   <= index_repeat ? index5 : !index5;
      repeated <= index_repeat;
    end
  end

  // Count symbols per memory
  logic [7:0] count_a;
  logic [7:0] count_b;
  logic       filled_a;
  logic       filled_b;
  logic [7:0] count;
  logic       filled;

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_a  <= '0;
      count_b  <= '0;
      filled_a <= 1'b0;
      filled_b <= 1'b0;
    end else if (index5) begin
      count_b <= count_b + 8'd1;
      if (count_b == 8'd3) begin
        filled_b <= 1'b1;
      end
    end else begin
      count_a <= count_a + 8'd1;
      if (count_a == 8'd3) begin
        filled_a <= 1'b1;
      end
    end
  end

  assign count = index5 ? count_b : count_a;
  assign filled = index5 ? filled_b : filled_a;

  // Read in cycles 0 and 1, write in 2 and 3
  logic [8:0]  address;
  logic [31:0] write_data;

  always_comb begin
    address = {count, cycle[0]};
    if (!cycle[1]) begin
      address = {count - 8'd4, cycle[0]};
    end
  end

  always_comb begin
    write_data = {{4{r0_q[11]}}, r0_q, {4{r0_i[11]}}, r0_i};
    if (cycle[0]) begin
      write_data = {{4{r1_q[11]}}, r1_q, {4{r1_i[11]}}, r1_i};
    end
  end

  assign sample_a_request    = slot_run & !index5;
  assign sample_a_write      = cycle[1];
  assign sample_a_address    = address;
  assign sample_a_write_data = write_data;
  assign sample_b_request    = slot_run & index5;
  assign sample_b_write      = cycle[1];
  assign sample_b_address    = address;
  assign sample_b_write_data = write_data;

  // Select the read-back memory
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] held_sample;

  assign read_data = index5 ? sample_b_read_data : sample_a_read_data;

  // Keep the first read, because the second one replaces it in the wrapper
  always_ff @(posedge hold_clk) begin
    held_sample <= {read_data[27:16], read_data[11:0]};
  end

  // Hand the symbol to the trellis and the loops
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      bmu_sample0_i <= '0;
      bmu_sample0_q <= '0;
      bmu_sample1_i <= '0;
      bmu_sample1_q <= '0;
      bmu_index5    <= 1'b0;
      bmu_repeat    <= 1'b0;
      det_sample0_i <= '0;
      det_sample0_q <= '0;
      det_sample1_i <= '0;
      det_sample1_q <= '0;
    end else begin
      bmu_sample0_i <= r0_i[11:2];
      bmu_sample0_q <= r0_q[11:2];
      bmu_sample1_i <= r1_i[11:2];
      bmu_sample1_q <= r1_q[11:2];
      bmu_index5    <= index5;
      bmu_repeat    <= repeated;
      // Read unwritten words as 0
      det_sample0_i <= filled ? held_sample[11:0] : 12'd0;
      det_sample0_q <= filled ? held_sample[23:12] : 12'd0;
      det_sample1_i <= filled ? read_data[11:0] : 12'd0;
      det_sample1_q <= filled ? read_data[27:16] : 12'd0;
    end
  end

  // Estimate the magnitude of both BMU samples, from the registers that hold them
  logic [9:0] magnitude0;
  logic [9:0] magnitude1;

  sample_magnitude u_magnitude0 (
    .sample_i  (bmu_sample0_i),
    .sample_q  (bmu_sample0_q),
    .magnitude (magnitude0)
  );

  sample_magnitude u_magnitude1 (
    .sample_i  (bmu_sample1_i),
    .sample_q  (bmu_sample1_q),
    .magnitude (magnitude1)
  );

  assign bmu_magnitude = {1'b0, magnitude0} + {1'b0, magnitude1};

endmodule
