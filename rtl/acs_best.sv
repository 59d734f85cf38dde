// Best-state select
module acs_best
  import toadflax_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [1:0]                         slot_cycle,
  input  logic                               slot_run,
  input  logic                               symbol_valid,
  input  logic                               parity,
  input  logic [STATES-1:0][METRIC_BITS-1:0] metric,
  output logic [1:0][3:0]                    set_position,
  output logic [4:0]                         early_state,
  output logic [METRIC_BITS-1:0]             best_metric,
  output logic [4:0]                         best_state,
  output logic [1:0]                         lag_flag
);

  localparam int SET_STATES = STATES / 2;
  localparam int ENTRY_BITS = METRIC_BITS + 4;

  // Wrapped compare
  function automatic logic beats(input logic [METRIC_BITS-1:0] x,
                                 input logic [METRIC_BITS-1:0] y);
    logic [METRIC_BITS-1:0] difference;
    difference = x - y;
    return !difference[METRIC_BITS-1] && (difference != '0);
  endfunction

  // One tree level, entries hold {metric, position in the set}
  function automatic logic [ENTRY_BITS-1:0] pick(input logic [ENTRY_BITS-1:0] left,
                                                 input logic [ENTRY_BITS-1:0] right);
    if (beats(right[ENTRY_BITS-1:4], left[ENTRY_BITS-1:4])) begin
      return right;
    end
    return left;
  endfunction

  // Gate one stage a cycle
  logic first_enable;
  logic second_enable;
  logic final_enable;
  logic output_enable;
  logic first_clk;
  logic second_clk;
  logic final_clk;
  logic output_clk;

  assign first_enable = slot_run && symbol_valid && (slot_cycle == 2'd0);
  assign second_enable = slot_run && symbol_valid && (slot_cycle == 2'd1);
  assign final_enable = slot_run && symbol_valid && (slot_cycle == 2'd2);
  assign output_enable = slot_run && symbol_valid && (slot_cycle == 2'd3);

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

  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (final_enable),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // Reduce each set to four in cycle 0 and to one in cycle 1
  logic [1:0][3:0][ENTRY_BITS-1:0] quarter;
  logic [1:0][3:0][ENTRY_BITS-1:0] quarter_next;
  logic [1:0][ENTRY_BITS-1:0]      set_best;
  logic [1:0][ENTRY_BITS-1:0]      set_best_next;

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic [SET_STATES-1:0][ENTRY_BITS-1:0] leaf;
    logic [7:0][ENTRY_BITS-1:0]            half;
    logic [1:0][ENTRY_BITS-1:0]            pair;

    for (genvar position = 0; position < SET_STATES; position++) begin : g_leaf
      assign leaf[position] = {metric[2 * position + set], 4'(position)};
    end

    for (genvar k = 0; k < 8; k++) begin : g_half
      assign half[k] = pick(leaf[2 * k], leaf[2 * k + 1]);
    end

    for (genvar k = 0; k < 4; k++) begin : g_quarter
      assign quarter_next[set][k] = pick(half[2 * k], half[2 * k + 1]);
    end

    for (genvar k = 0; k < 2; k++) begin : g_pair
      assign pair[k] = pick(quarter[set][2 * k], quarter[set][2 * k + 1]);
    end

    assign set_best_next[set] = pick(pair[0], pair[1]);
  end

  always_ff @(posedge first_clk) begin
    quarter <= quarter_next;
  end

  always_ff @(posedge second_clk) begin
    set_best <= set_best_next;
  end

  // Leader of each set
  assign set_position[0] = set_best[0][3:0];
  assign set_position[1] = set_best[1][3:0];

  // Label the sets by parity and compare them
  logic [ENTRY_BITS-1:0]  label0;
  logic [ENTRY_BITS-1:0]  label1;
  logic [METRIC_BITS-1:0] metric0;
  logic [METRIC_BITS-1:0] metric1;
  logic [4:0]             state0;
  logic [4:0]             state1;
  logic signed [METRIC_BITS-1:0] gap;
  logic [1:0]             lag_next;

  assign label0 = parity ? set_best[1] : set_best[0];
  assign label1 = parity ? set_best[0] : set_best[1];
  assign metric0 = label0[ENTRY_BITS-1:4];
  assign metric1 = label1[ENTRY_BITS-1:4];
  assign state0 = {label0[3:0], parity};
  assign state1 = {label1[3:0], ~parity};
  assign gap = metric0 - metric1;

  always_comb begin
    if (gap > METRIC_BITS'(LAG_THRESHOLD)) begin
      lag_next = 2'd2;
    end else if (gap < -METRIC_BITS'(LAG_THRESHOLD)) begin
      lag_next = 2'd1;
    end else begin
      lag_next = 2'd0;
    end
  end

  // Hold the result for the tracking decision
  logic [METRIC_BITS-1:0] early_metric;
  logic [1:0]             early_lag;

  always_ff @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
      early_state  <= 5'd0;
      early_metric <= '0;
      early_lag    <= 2'd0;
    end else begin
      early_lag <= lag_next;
      if (beats(metric1, metric0)) begin
        early_state  <= state1;
        early_metric <= metric1;
      end else begin
        early_state  <= state0;
        early_metric <= metric0;
      end
    end
  end

  // Publish at the end of the slot
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= '0;
      best_state  <= 5'd0;
      lag_flag    <= 2'd0;
    end else begin
      best_metric <= early_metric;
      best_state  <= early_state;
      lag_flag    <= early_lag;
    end
  end

endmodule
