// Register exchange and tracking decision
module register_exchange
  import toadflax_pkg::*;
  import toadflax_tables_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        slot_cycle,
  input  logic              slot_run,
  input  logic [63:0]       decision_word,
  input  logic              decision_index5,
  input  logic              decision_valid,
  input  logic [1:0][3:0]   set_position,
  input  logic              best_set,
  output logic [1:0]        track_code,
  output logic [4:0]        track_phase,
  output logic signed [5:0] track_cos,
  output logic signed [5:0] track_sin,
  output logic              track_index5,
  output logic              track_valid
);

  localparam int DEPTH = 8;
  localparam int WORD_BITS = 2 * DEPTH;

  // Phase step -m a of a code, modulo the state count
  function automatic logic [4:0] step(input logic index5, input logic [1:0] code);
    int m;
    m = index5 ? 5 : 4;
    return 5'(m * (3 - 2 * int'(code)));
  endfunction

  // Update in cycle 0, fetch both set leaders in cycle 2 and decide in cycle 3 of the
  // slot after the pass
  logic update_enable;
  logic fetch_enable;
  logic track_enable;
  logic update_clk;
  logic fetch_clk;
  logic track_clk;

  assign update_enable = slot_run && decision_valid && (slot_cycle == 2'd0);
  assign fetch_enable = slot_run && decision_valid && (slot_cycle == 2'd2);
  assign track_enable = slot_run && decision_valid && (slot_cycle == 2'd3);

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_enable),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (track_enable),
    .test_enable (scan_en),
    .gated_clk   (track_clk)
  );

  // Exchange the survivor words
  logic [WORD_BITS-1:0]             exchange [STATES];
  logic [STATES-1:0][WORD_BITS-1:0] exchange_view;

  for (genvar state = 0; state < STATES; state++) begin : g_state
    logic [1:0]           decision;
    logic [3:0][WORD_BITS-3:0] source4;
    logic [3:0][WORD_BITS-3:0] source5;
    logic [WORD_BITS-3:0]      source;

    assign decision = decision_word[2 * state +: 2];

    for (genvar code = 0; code < 4; code++) begin : g_code
      assign source4[code] = exchange_view[(state + 4 * STATES - 4 * (2 * code - 3)) % STATES][WORD_BITS-3:0];
      assign source5[code] = exchange_view[(state + 4 * STATES - 5 * (2 * code - 3)) % STATES][WORD_BITS-3:0];
    end

    assign source = decision_index5 ? source5[decision] : source4[decision];

    always_ff @(posedge update_clk or negedge rst_n) begin
      if (!rst_n) begin
        exchange[state] <= '0;
      end else begin
        exchange[state] <= {source, decision};
      end
    end

    assign exchange_view[state] = exchange[state];
  end

  // Count symbols and keep their indices
  logic [DEPTH-1:0] history;
  logic [3:0]       symbols;

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      symbols <= 4'd0;
    end else begin
      history <= {history[DEPTH-2:0], decision_index5};
      if (symbols != 4'(DEPTH)) begin
        symbols <= symbols + 4'd1;
      end
    end
  end

  // Fetch the words of both set leaders while the sets are compared, so that the
  // final compare only has to pick a set
  logic [1:0][WORD_BITS-1:0] leader_word;
  logic [1:0][3:0]           leader_position;

  always_ff @(posedge fetch_clk) begin
    leader_word[0]  <= exchange_view[{set_position[0], 1'b0}];
    leader_word[1]  <= exchange_view[{set_position[1], 1'b1}];
    leader_position <= set_position;
  end

  // Trace both leaders back over the window
  logic [1:0][4:0] leader_phase;

  for (genvar set = 0; set < 2; set++) begin : g_trace
    logic [DEPTH-1:0][4:0] steps;
    logic [3:0][4:0]       pair_sum;
    logic [1:0][4:0]       quad_sum;

    for (genvar i = 0; i < DEPTH; i++) begin : g_step
      assign steps[i] = step(history[i], leader_word[set][2 * i +: 2]);
    end

    for (genvar i = 0; i < 4; i++) begin : g_pair
      assign pair_sum[i] = steps[2 * i] + steps[2 * i + 1];
    end

    assign quad_sum[0] = pair_sum[0] + pair_sum[1];
    assign quad_sum[1] = pair_sum[2] + pair_sum[3];
    assign leader_phase[set] = {leader_position[set], 1'(set)} + quad_sum[0] + quad_sum[1];
  end

  // Look up the projection phase here, so that the detector's products follow the
  // registers at once after the long way to the loops
  logic [1:0][5:0] leader_cos;
  logic [1:0][5:0] leader_sin;

  for (genvar set = 0; set < 2; set++) begin : g_lookup
    assign leader_cos[set] = PROJ_C[leader_phase[set]];
    assign leader_sin[set] = PROJ_S[leader_phase[set]];
  end

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_code   <= 2'd0;
      track_phase  <= 5'd0;
      track_cos    <= PROJ_C[0];
      track_sin    <= PROJ_S[0];
      track_index5 <= 1'b0;
      track_valid  <= 1'b0;
    end else begin
      track_code   <= leader_word[best_set][WORD_BITS-1:WORD_BITS-2];
      track_phase  <= leader_phase[best_set];
      track_cos    <= leader_cos[best_set];
      track_sin    <= leader_sin[best_set];
      track_index5 <= history[DEPTH-1];
      track_valid  <= (symbols == 4'(DEPTH));
    end
  end

endmodule
