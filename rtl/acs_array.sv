// Add-compare-select array
module acs_array
  import toadflax_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic [1:0]                                 slot_cycle,
  input  logic                                       slot_run,
  input  logic [ACS_UNITS-1:0][3:0][BRANCH_BITS-1:0] branch_metric,
  input  logic [1:0]                                 acs_class,
  input  logic                                       acs_index5,
  input  logic                                       acs_valid,
  output logic [STATES-1:0][3:0]                     survivors_current,
  output logic [STATES-1:0][3:0]                     survivors_previous,
  output logic [63:0]                                decision_word,
  output logic                                       decision_index5,
  output logic                                       decision_valid,
  output logic [1:0][3:0]                            set_position,
  output logic [4:0]                                 early_state,
  output logic [METRIC_BITS-1:0]                     best_metric,
  output logic [4:0]                                 best_state,
  output logic [1:0]                                 lag_flag
);

  // The current bank takes each class as it is decided. At the end of the pass the
  // previous bank loads all 32 states at once, so the units only ever read the
  // previous bank and need no bank select in the recursion.
  logic [METRIC_BITS-1:0] metric_current [STATES];
  logic [1:0]             survivor1_current [STATES];
  logic [1:0]             survivor2_current [STATES];
  logic [METRIC_BITS-1:0] metric_previous [STATES];
  logic [1:0]             survivor1_previous [STATES];
  logic [1:0]             survivor2_previous [STATES];

  // Packed views for the units and the best-state select
  logic [STATES-1:0][METRIC_BITS-1:0] metric_view;
  logic [STATES-1:0][1:0]             survivor1_view;

  for (genvar state = 0; state < STATES; state++) begin : g_view
    assign metric_view[state] = metric_previous[state];
    assign survivor1_view[state] = survivor1_previous[state];
  end

  // Units
  logic [ACS_UNITS-1:0][METRIC_BITS-1:0] unit_metric;
  logic [ACS_UNITS-1:0][1:0]             unit_decision;
  logic [ACS_UNITS-1:0][1:0]             unit_survivor2;

  for (genvar unit = 0; unit < ACS_UNITS; unit++) begin : g_unit
    acs_unit #(
      .UNIT (unit)
    ) u_unit (
      .metric_previous   (metric_view),
      .survivor_previous (survivor1_view),
      .branch_metric     (branch_metric[unit]),
      .acs_class         (acs_class),
      .index5            (acs_index5),
      .metric            (unit_metric[unit]),
      .decision          (unit_decision[unit]),
      .survivor2         (unit_survivor2[unit])
    );
  end

  // Gate the bank writes
  logic       pass_write;
  logic       pass_end;
  logic [3:0] class_clk;
  logic       previous_clk;

  assign pass_write = slot_run && acs_valid;
  assign pass_end = pass_write && (slot_cycle == 2'd3);

  for (genvar class_number = 0; class_number < 4; class_number++) begin : g_class
    logic class_enable;

    assign class_enable = pass_write && (acs_class == 2'(class_number));

    clock_gate u_class_gate (
      .clk         (clk),
      .enable      (class_enable),
      .test_enable (scan_en),
      .gated_clk   (class_clk[class_number])
    );

    for (genvar unit = 0; unit < ACS_UNITS; unit++) begin : g_state
      localparam int STATE = 4 * unit + class_number;
      logic [METRIC_BITS-1:0] metric_store;
      logic [1:0]             survivor1_store;
      logic [1:0]             survivor2_store;

      always_ff @(posedge class_clk[class_number] or negedge rst_n) begin
        if (!rst_n) begin
          metric_store    <= '0;
          survivor1_store <= 2'd0;
          survivor2_store <= 2'd0;
        end else begin
          metric_store    <= unit_metric[unit];
          survivor1_store <= unit_decision[unit];
          survivor2_store <= unit_survivor2[unit];
        end
      end

      assign metric_current[STATE] = metric_store;
      assign survivor1_current[STATE] = survivor1_store;
      assign survivor2_current[STATE] = survivor2_store;
    end
  end

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (pass_end),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  // Load the previous bank, taking the last class straight from the units
  for (genvar state = 0; state < STATES; state++) begin : g_previous
    localparam int UNIT = state / 4;
    logic last;

    assign last = (acs_class == 2'(state % 4));

    always_ff @(posedge previous_clk or negedge rst_n) begin
      if (!rst_n) begin
        metric_previous[state]    <= '0;
        survivor1_previous[state] <= 2'd0;
        survivor2_previous[state] <= 2'd0;
      end else if (last) begin
        metric_previous[state]    <= unit_metric[UNIT];
        survivor1_previous[state] <= unit_decision[UNIT];
        survivor2_previous[state] <= unit_survivor2[UNIT];
      end else begin
        metric_previous[state]    <= metric_current[state];
        survivor1_previous[state] <= survivor1_current[state];
        survivor2_previous[state] <= survivor2_current[state];
      end
    end
  end

  // Track the symbol in the previous bank
  logic parity;

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_index5 <= 1'b0;
      decision_valid  <= 1'b0;
      parity          <= 1'b0;
    end else begin
      decision_index5 <= acs_index5;
      decision_valid  <= 1'b1;
      parity          <= parity ^ acs_index5;
    end
  end

  for (genvar state = 0; state < STATES; state++) begin : g_word
    assign decision_word[2 * state +: 2] = survivor1_previous[state];
    assign survivors_current[state] = {survivor1_current[state], survivor2_current[state]};
    assign survivors_previous[state] = {survivor1_previous[state], survivor2_previous[state]};
  end

  // Select the best states
  acs_best u_best (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot_cycle   (slot_cycle),
    .slot_run     (slot_run),
    .symbol_valid (decision_valid),
    .parity       (parity),
    .metric       (metric_view),
    .set_position (set_position),
    .early_state  (early_state),
    .best_metric  (best_metric),
    .best_state   (best_state),
    .lag_flag     (lag_flag)
  );

endmodule
