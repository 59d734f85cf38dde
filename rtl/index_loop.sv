// Index alignment loop
module index_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slot_cycle,
  input  logic        slot_run,

  input  logic [15:0] best_metric,
  input  logic [10:0] bmu_magnitude,
  input  logic        index_enable,
  input  logic [23:0] index_threshold,

  output logic        index_repeat,
  output logic [15:0] index_corrections,
  output logic        index_event
);

  logic cycle1;
  logic cycle3;

  assign cycle1 = (slot_cycle == 2'd1);
  assign cycle3 = (slot_cycle == 2'd3);

  // Skip the slots before the first metric
  logic [2:0] metric_wait;
  logic       metric_valid;
  logic [5:0] position;
  logic       window_end;

  assign window_end = metric_valid && (position == 6'd63);

  // Judge the window
  logic signed [23:0] window;
  logic [16:0]        magnitude_sum;
  logic               below;
  logic [1:0]         holdoff;
  logic               correct;

  assign correct = window_end && (holdoff == 2'd0) && index_enable && below;

  // Scale the threshold with the window's magnitude sum, which averages 16 times
  // WINDOW_SCALE at the nominal amplitude. The sums take their last symbol at the end of
  // cycle 1, so the comparison registered at the end of cycle 2 is ready for cycle 3.
  localparam logic signed [11:0] WINDOW_SCALE = 12'sd2016;

  logic signed [37:0] scaled_window;
  logic signed [37:0] scaled_threshold;

  assign scaled_window = $signed(window) * WINDOW_SCALE;
  assign scaled_threshold = $signed(index_threshold) * $signed({1'b0, magnitude_sum[16:4]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      below <= 1'b0;
    end else begin
      below <= scaled_window < scaled_threshold;
    end
  end

  logic control_enable;
  logic control_clk;

  assign control_enable = slot_run & cycle3;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Delay each symbol's magnitude to the slot of its metric growth. The delay needs no
  // reset: the four slots of metric_wait load all three stages before the window first
  // reads the last one.
  logic [10:0] magnitude_delay [3];

  always_ff @(posedge control_clk) begin
    magnitude_delay[0] <= bmu_magnitude;
    magnitude_delay[1] <= magnitude_delay[0];
    magnitude_delay[2] <= magnitude_delay[1];
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_wait       <= '0;
      metric_valid      <= 1'b0;
      position          <= '0;
      holdoff           <= 2'd1;
      index_corrections <= '0;
      index_repeat      <= 1'b0;
    end else begin
      index_repeat <= correct;
      if (!metric_valid) begin
        metric_wait  <= metric_wait + 3'd1;
        metric_valid <= (metric_wait == 3'd3);
      end else begin
        position <= position + 6'd1;
      end
      if (window_end) begin
        if (holdoff != 2'd0) begin
          holdoff <= holdoff - 2'd1;
        end else if (correct) begin
          holdoff           <= 2'd2;
          index_corrections <= index_corrections + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_event <= 1'b0;
    end else begin
      index_event <= control_enable & correct;
    end
  end

  // Sum the metric growth over the window
  logic [15:0]        previous_best;
  logic [15:0]        growth;
  logic               window_enable;
  logic               window_clk;

  assign growth = best_metric - previous_best;
  assign window_enable = slot_run & metric_valid & (cycle1 | (cycle3 & window_end));

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window        <= '0;
      magnitude_sum <= '0;
      previous_best <= '0;
    end else if (cycle3) begin
      window        <= '0;
      magnitude_sum <= '0;
    end else begin
      window        <= window + 24'($signed(growth));
      magnitude_sum <= magnitude_sum + 17'(magnitude_delay[2]);
      previous_best <= best_metric;
    end
  end

endmodule
