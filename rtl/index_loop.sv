// Index alignment loop
module index_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slot_cycle,
  input  logic        slot_run,

  input  logic [15:0] best_metric,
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
  logic [1:0]         holdoff;
  logic               correct;

  assign correct = window_end && (holdoff == 2'd0) && index_enable &&
                   (window < $signed(index_threshold));

  logic control_enable;
  logic control_clk;

  assign control_enable = slot_run & cycle3;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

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
      previous_best <= '0;
    end else if (cycle3) begin
      window <= '0;
    end else begin
      window        <= window + 24'($signed(growth));
      previous_best <= best_metric;
    end
  end

endmodule
