// Trellis unit testbench
module trellis_tb;
  import toadflax_pkg::*;

  localparam int MAX_SYMBOLS = 8192;
  localparam int CYCLE_LIMIT = 40 * MAX_SYMBOLS;

  // Clock and reset
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Model traces
  int unsigned symbol_count;
  logic        trace_index5 [MAX_SYMBOLS];
  logic        trace_repeat [MAX_SYMBOLS];
  logic [9:0]  trace_sample [MAX_SYMBOLS][4];
  logic [12:0] trace_corr [MAX_SYMBOLS][128];
  logic [1:0]  trace_lag [MAX_SYMBOLS];
  logic [13:0] trace_branch [MAX_SYMBOLS][128];
  logic [15:0] trace_metric [MAX_SYMBOLS][32];
  logic [63:0] trace_survivor1 [MAX_SYMBOLS];
  logic [63:0] trace_survivor2 [MAX_SYMBOLS];
  logic [63:0] trace_decision [MAX_SYMBOLS];
  logic [15:0] trace_exchange [MAX_SYMBOLS][32];
  logic [31:0] trace_best [MAX_SYMBOLS][8];
  logic [31:0] trace_track [MAX_SYMBOLS][4];
  string       trace_dir;
  int          stall_percent;

  function automatic int open_trace(input string name);
    int fd;
    string header;
    fd = $fopen({trace_dir, "/", name}, "r");
    if (fd == 0) begin
      $fatal(1, "trellis_tb: cannot open %s/%s", trace_dir, name);
    end
    void'($fgets(header, fd));
    return fd;
  endfunction

  function automatic logic [63:0] field(input int fd, input string name, input int row);
    logic [63:0] value;
    if ($fscanf(fd, "%h", value) != 1) begin
      $fatal(1, "trellis_tb: %s ends early at row %0d", name, row);
    end
    return value;
  endfunction

  task automatic read_traces();
    int fd;
    logic [63:0] value;
    int rows;

    // Count symbols and read the index sequence
    fd = open_trace("symbol.hex");
    rows = 0;
    while ($fscanf(fd, "%h", value) == 1) begin
      trace_index5[rows] = 1'(field(fd, "symbol.hex", rows));
      trace_repeat[rows] = 1'(field(fd, "symbol.hex", rows));
      void'(field(fd, "symbol.hex", rows));
      void'(field(fd, "symbol.hex", rows));
      rows++;
    end
    $fclose(fd);
    symbol_count = rows;
    if (symbol_count < 16 || symbol_count > MAX_SYMBOLS - 8) begin
      $fatal(1, "trellis_tb: %0d symbols in %s is out of range", symbol_count, trace_dir);
    end

    // Read the per-symbol traces
    fd = open_trace("bmu_samples.hex");
    for (int j = 0; j < symbol_count; j++) begin
      void'(field(fd, "bmu_samples.hex", j));
      void'(field(fd, "bmu_samples.hex", j));
      for (int k = 0; k < 4; k++) begin
        trace_sample[j][k] = 10'(field(fd, "bmu_samples.hex", j));
      end
    end
    $fclose(fd);

    fd = open_trace("corr.hex");
    for (int j = 0; j < symbol_count; j++) begin
      void'(field(fd, "corr.hex", j));
      for (int k = 0; k < 128; k++) begin
        trace_corr[j][k] = 13'(field(fd, "corr.hex", j));
      end
    end
    $fclose(fd);

    fd = open_trace("branch.hex");
    for (int j = 0; j < symbol_count; j++) begin
      void'(field(fd, "branch.hex", j));
      trace_lag[j] = 2'(field(fd, "branch.hex", j));
      for (int k = 0; k < 128; k++) begin
        trace_branch[j][k] = 14'(field(fd, "branch.hex", j));
      end
    end
    $fclose(fd);

    fd = open_trace("metric.hex");
    for (int j = 0; j < symbol_count; j++) begin
      void'(field(fd, "metric.hex", j));
      for (int s = 0; s < 32; s++) begin
        trace_metric[j][s] = 16'(field(fd, "metric.hex", j));
      end
    end
    $fclose(fd);

    fd = open_trace("survivor.hex");
    for (int j = 0; j < symbol_count; j++) begin
      void'(field(fd, "survivor.hex", j));
      trace_survivor1[j] = field(fd, "survivor.hex", j);
      trace_survivor2[j] = field(fd, "survivor.hex", j);
    end
    $fclose(fd);

    fd = open_trace("decision.hex");
    for (int j = 0; j < symbol_count; j++) begin
      void'(field(fd, "decision.hex", j));
      trace_decision[j] = field(fd, "decision.hex", j);
    end
    $fclose(fd);

    fd = open_trace("regex.hex");
    for (int j = 0; j < symbol_count; j++) begin
      void'(field(fd, "regex.hex", j));
      for (int s = 0; s < 32; s++) begin
        trace_exchange[j][s] = 16'(field(fd, "regex.hex", j));
      end
    end
    $fclose(fd);

    fd = open_trace("best.hex");
    for (int j = 0; j < symbol_count; j++) begin
      void'(field(fd, "best.hex", j));
      for (int k = 0; k < 8; k++) begin
        trace_best[j][k] = 32'(field(fd, "best.hex", j));
      end
    end
    $fclose(fd);

    fd = open_trace("track.hex");
    for (int j = 7; j < symbol_count; j++) begin
      void'(field(fd, "track.hex", j));
      for (int k = 0; k < 4; k++) begin
        trace_track[j][k] = 32'(field(fd, "track.hex", j));
      end
    end
    $fclose(fd);
  endtask

  // Slot sequencer with random input starvation
  logic [1:0]  slot_cycle;
  logic        slot_run;
  logic        slot_idle;
  logic        input_ready;
  logic        idle_request;
  logic        stall_event;
  logic [31:0] stall_count;

  symbol_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .input_ready  (input_ready),
    .output_hold  (1'b0),
    .idle_request (idle_request),
    .slot_cycle   (slot_cycle),
    .slot_run     (slot_run),
    .slot_idle    (slot_idle),
    .stall_event  (stall_event),
    .stall_count  (stall_count)
  );

  // Front end stand-in: load symbol k at the end of running slot k
  logic [BMU_SAMPLE_BITS-1:0] bmu_sample0_i;
  logic [BMU_SAMPLE_BITS-1:0] bmu_sample0_q;
  logic [BMU_SAMPLE_BITS-1:0] bmu_sample1_i;
  logic [BMU_SAMPLE_BITS-1:0] bmu_sample1_q;
  logic                       bmu_index5;
  logic                       bmu_repeat;
  int unsigned                symbols_loaded;

  // Load the samples as the front end does, at the end of cycle 3. The fault build loads them a
  // cycle late, inside the correlators' two cycles, which the unit's assertion must catch.
`ifdef LATE_SAMPLES
  localparam logic [1:0] SAMPLE_LOAD_CYCLE = 2'd0;
`else
  localparam logic [1:0] SAMPLE_LOAD_CYCLE = 2'd3;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bmu_sample0_i  <= '0;
      bmu_sample0_q  <= '0;
      bmu_sample1_i  <= '0;
      bmu_sample1_q  <= '0;
      bmu_index5     <= 1'b0;
      bmu_repeat     <= 1'b0;
      symbols_loaded <= 0;
    end else if (slot_run && slot_cycle == SAMPLE_LOAD_CYCLE) begin
      symbols_loaded <= symbols_loaded + 1;
      if (symbols_loaded < symbol_count) begin
        bmu_sample0_i <= trace_sample[symbols_loaded][0];
        bmu_sample0_q <= trace_sample[symbols_loaded][1];
        bmu_sample1_i <= trace_sample[symbols_loaded][2];
        bmu_sample1_q <= trace_sample[symbols_loaded][3];
        bmu_index5    <= trace_index5[symbols_loaded];
        bmu_repeat    <= trace_repeat[symbols_loaded];
      end else begin
        bmu_sample0_i <= '0;
        bmu_sample0_q <= '0;
        bmu_sample1_i <= '0;
        bmu_sample1_q <= '0;
        bmu_index5    <= ~bmu_index5;
        bmu_repeat    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_ready <= 1'b0;
    end else if (slot_cycle == 2'd2) begin
      input_ready <= ($urandom_range(99) >= stall_percent);
    end
  end

  // Trellis
  logic [ACS_UNITS-1:0][3:0][BRANCH_BITS-1:0] branch_metric;
  logic [1:0]             acs_class;
  logic                   acs_index5;
  logic                   acs_valid;
  logic [STATES-1:0][3:0] survivors_current;
  logic [STATES-1:0][3:0] survivors_previous;
  logic [1:0]             lag_flag;
  logic [63:0]            decision_word;
  logic                   decision_index5;
  logic                   decision_valid;
  logic [1:0][3:0]        set_position;
  logic [4:0]             early_state;
  logic [METRIC_BITS-1:0] best_metric;
  logic [4:0]             best_state;
  logic [1:0]             track_code;
  logic [4:0]             track_phase;
  logic [5:0]             track_cos;
  logic [5:0]             track_sin;
  logic                   track_index5;
  logic                   track_valid;

  bmu u_bmu (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .slot_cycle         (slot_cycle),
    .slot_run           (slot_run),
    .slot_idle          (slot_idle),
    .bmu_sample0_i      (bmu_sample0_i),
    .bmu_sample0_q      (bmu_sample0_q),
    .bmu_sample1_i      (bmu_sample1_i),
    .bmu_sample1_q      (bmu_sample1_q),
    .bmu_index5         (bmu_index5),
    .bmu_repeat         (bmu_repeat),
    .survivors_current  (survivors_current),
    .survivors_previous (survivors_previous),
    .lag_flag           (lag_flag),
    .idle_request       (idle_request),
    .branch_metric      (branch_metric),
    .acs_class          (acs_class),
    .acs_index5         (acs_index5),
    .acs_valid          (acs_valid)
  );

  acs_array u_acs_array (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .slot_cycle         (slot_cycle),
    .slot_run           (slot_run),
    .branch_metric      (branch_metric),
    .acs_class          (acs_class),
    .acs_index5         (acs_index5),
    .acs_valid          (acs_valid),
    .survivors_current  (survivors_current),
    .survivors_previous (survivors_previous),
    .decision_word      (decision_word),
    .decision_index5    (decision_index5),
    .decision_valid     (decision_valid),
    .set_position       (set_position),
    .early_state        (early_state),
    .best_metric        (best_metric),
    .best_state         (best_state),
    .lag_flag           (lag_flag)
  );

  register_exchange u_regex (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .slot_cycle      (slot_cycle),
    .slot_run        (slot_run),
    .decision_word   (decision_word),
    .decision_index5 (decision_index5),
    .decision_valid  (decision_valid),
    .set_position    (set_position),
    .best_set        (early_state[0]),
    .track_code      (track_code),
    .track_phase     (track_phase),
    .track_cos       (track_cos),
    .track_sin       (track_sin),
    .track_index5    (track_index5),
    .track_valid     (track_valid)
  );

  // Running-slot count and idle bookkeeping
  int unsigned slot_number;
  int unsigned idle_slots;
  int unsigned repeats_seen;
  int unsigned cycles;
  logic        idle_since_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_number    <= 0;
      idle_slots     <= 0;
      idle_since_run <= 1'b0;
      cycles         <= 0;
    end else begin
      cycles <= cycles + 1;
      if (slot_run && slot_cycle == 2'd3) begin
        slot_number    <= slot_number + 1;
        idle_since_run <= 1'b0;
      end
      if (slot_idle && slot_cycle == 2'd3) begin
        idle_slots     <= idle_slots + 1;
        idle_since_run <= 1'b1;
      end
    end
  end

  // Compare helpers
  task automatic fail(input string what, input int symbol, input logic [63:0] got,
                      input logic [63:0] expected);
    $fatal(1, "trellis_tb: %s of symbol %0d is %h, model %h (slot %0d cycle %0d, time %0t)",
           what, symbol, got, expected, slot_number, slot_cycle, $time);
  endtask

  task automatic check(input string what, input int symbol, input logic [63:0] got,
                       input logic [63:0] expected);
    if (got !== expected) begin
      fail(what, symbol, got, expected);
    end
  endtask

  // Check every stage against the model in the middle of each cycle
  int unsigned checked_branches;
  int unsigned checked_symbols;
  logic [METRIC_BITS-1:0] held_metric;
  logic [4:0]             held_state;
  logic [6:0]             held_track;
  logic [64:0]            held_decision;

  always @(negedge clk) begin
    if (rst_n && slot_idle) begin
      // An idle slot comes only before a repeated index
      if (slot_cycle == 2'd0 && !(slot_number >= 2 && trace_repeat[slot_number - 2])) begin
        $fatal(1, "trellis_tb: idle slot after running slot %0d without a repeat", slot_number);
      end
    end

    if (rst_n && slot_run) begin
      int symbol;

      // Correlations of the symbol in the select stage
      symbol = int'(slot_number) - 1;
      if (slot_cycle == 2'd2 && symbol >= 0 && symbol < int'(symbol_count)) begin
        for (int code = 0; code < 64; code++) begin
          check($sformatf("zI of code %0d", code), symbol, 64'(u_bmu.corr_i[code]),
                64'(trace_corr[symbol][2 * code]));
          check($sformatf("zQ of code %0d", code), symbol, 64'(u_bmu.corr_q[code]),
                64'(trace_corr[symbol][2 * code + 1]));
        end
      end

      // Path metrics, survivors and decisions of the last pass
      symbol = int'(slot_number) - 3;
      if (slot_cycle == 2'd0 && symbol >= 0 && symbol < int'(symbol_count)) begin
        check("decision valid", symbol, 64'(decision_valid), 64'd1);
        check("decision index", symbol, 64'(decision_index5), 64'(trace_index5[symbol]));
        check("decision word", symbol, decision_word, trace_decision[symbol]);
        for (int s = 0; s < STATES; s++) begin
          check($sformatf("path metric of state %0d", s), symbol,
                64'(u_acs_array.metric_view[s]), 64'(trace_metric[symbol][s]));
          check($sformatf("survivors of state %0d", s), symbol, 64'(survivors_previous[s]),
                64'({trace_survivor1[symbol][2 * s +: 2], trace_survivor2[symbol][2 * s +: 2]}));
        end
      end

      // Branch metrics on the bus
      symbol = int'(slot_number) - 2;
      if (symbol >= 0 && symbol < int'(symbol_count)) begin
        if (slot_cycle == 2'd0 && trace_repeat[symbol] && !idle_since_run) begin
          $fatal(1, "trellis_tb: repeated symbol %0d reached the ACS without an idle slot",
                 symbol);
        end
        check("ACS valid", symbol, 64'(acs_valid), 64'd1);
        check("ACS index", symbol, 64'(acs_index5), 64'(trace_index5[symbol]));
        for (int unit = 0; unit < ACS_UNITS; unit++) begin
          for (int code = 0; code < 4; code++) begin
            check($sformatf("branch metric into state %0d code %0d", 4 * unit + acs_class, code),
                  symbol, 64'(branch_metric[unit][code]),
                  64'(trace_branch[symbol][4 * (4 * unit + acs_class) + code]));
            checked_branches++;
          end
        end
      end

      // Register exchange after its update
      symbol = int'(slot_number) - 3;
      if (slot_cycle == 2'd1 && symbol >= 0 && symbol < int'(symbol_count)) begin
        for (int s = 0; s < STATES; s++) begin
          check($sformatf("exchange word of state %0d", s), symbol,
                64'(u_regex.exchange_view[s]), 64'(trace_exchange[symbol][s]));
        end
      end

      // Best of each set
      if (slot_cycle == 2'd2 && symbol >= 0 && symbol < int'(symbol_count)) begin
        check("label-0 best metric", symbol, 64'(u_acs_array.u_best.metric0),
              64'(trace_best[symbol][1]));
        check("label-0 best state", symbol, 64'(u_acs_array.u_best.state0),
              64'(trace_best[symbol][2]));
        check("label-1 best metric", symbol, 64'(u_acs_array.u_best.metric1),
              64'(trace_best[symbol][3]));
        check("label-1 best state", symbol, 64'(u_acs_array.u_best.state1),
              64'(trace_best[symbol][4]));
      end

      // Published results of the symbol before
      symbol = int'(slot_number) - 4;
      if (slot_cycle == 2'd0 && symbol >= 0 && symbol < int'(symbol_count)) begin
        check("best metric", symbol, 64'(best_metric), 64'(trace_best[symbol][5]));
        check("best state", symbol, 64'(best_state), 64'(trace_best[symbol][6]));
        check("lag flag", symbol, 64'(lag_flag), 64'(trace_best[symbol][7]));
        if (symbol + 3 < int'(symbol_count)) begin
          check("offset flag in use", symbol + 3, 64'(lag_flag), 64'(trace_lag[symbol + 3]));
        end
        check("track valid", symbol, 64'(track_valid), 64'(symbol >= 7));
        if (symbol >= 7) begin
          check("track code", symbol, 64'(track_code), 64'(trace_track[symbol][1]));
          check("track phase", symbol, 64'(track_phase), 64'(trace_track[symbol][2]));
          check("track cosine", symbol, 64'($signed(track_cos)),
                64'(toadflax_tables_pkg::PROJ_C[5'(trace_track[symbol][2])]));
          check("track sine", symbol, 64'($signed(track_sin)),
                64'(toadflax_tables_pkg::PROJ_S[5'(trace_track[symbol][2])]));
          check("track index", symbol, 64'(track_index5), 64'(trace_track[symbol][3]));
        end
        checked_symbols = symbol + 1;
        if (symbol % 256 == 255) begin
          $display("trellis_tb: %0d symbols match, %0d idle slots, %0d stalled slots",
                   checked_symbols, idle_slots, stall_count);
        end
      end
    end
  end

  // Results stay put outside the last cycle of a running slot
  logic may_change;

  always @(posedge clk) begin
    may_change    <= !rst_n || (slot_run && slot_cycle == 2'd3);
    held_metric   <= best_metric;
    held_state    <= best_state;
    held_track    <= {track_code, track_phase};
    held_decision <= {decision_index5, decision_word};
  end

  always @(negedge clk) begin
    if (rst_n && !may_change && cycles > 1) begin
      if (held_metric !== best_metric || held_state !== best_state
          || held_track !== {track_code, track_phase}
          || held_decision !== {decision_index5, decision_word}) begin
        $fatal(1, "trellis_tb: a result changed outside the end of a running slot (time %0t)",
               $time);
      end
    end
  end

  // Run
  initial begin
    if (!$value$plusargs("traces=%s", trace_dir)) begin
      $fatal(1, "trellis_tb: give +traces=DIR");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 20;
    end
    read_traces();
    $display("trellis_tb: %0d symbols from %s, %0d%% stalled slots", symbol_count, trace_dir,
             stall_percent);
    checked_branches = 0;
    checked_symbols = 0;
    // Assert the reset with a real edge so that registers on gated clocks see it
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    while (checked_symbols < symbol_count) begin
      @(posedge clk);
      if (cycles > CYCLE_LIMIT) begin
        $fatal(1, "trellis_tb: stopped after %0d cycles with %0d symbols checked", cycles,
               checked_symbols);
      end
    end
    repeat_count();
    $display("trellis_tb: PASS %0d symbols, %0d branch metrics, %0d idle slots, %0d stalled slots",
             checked_symbols, checked_branches, idle_slots, stall_count);
    $finish;
  end

  // Every repeat must have had exactly one idle slot
  task automatic repeat_count();
    repeats_seen = 0;
    for (int j = 0; j < int'(symbol_count); j++) begin
      if (trace_repeat[j]) begin
        repeats_seen++;
      end
    end
    if (repeats_seen != idle_slots) begin
      $fatal(1, "trellis_tb: %0d repeats but %0d idle slots", repeats_seen, idle_slots);
    end
  endtask

endmodule
