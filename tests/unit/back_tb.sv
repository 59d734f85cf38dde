// Back end and register file testbench
`timescale 1ns / 1ps

module back_tb;

  localparam int MAX_SYMBOLS = 32768;
  localparam int MAX_WORDS = MAX_SYMBOLS / 8;
  localparam int HOLD_LIMIT = 248;

  // Register offsets
  localparam logic [11:0] ID                = 12'h000;
  localparam logic [11:0] CTRL              = 12'h004;
  localparam logic [11:0] CARRIER_GAIN      = 12'h008;
  localparam logic [11:0] TIMING_GAIN       = 12'h00C;
  localparam logic [11:0] INDEX_THRESHOLD   = 12'h010;
  localparam logic [11:0] IRQ_ENABLE        = 12'h014;
  localparam logic [11:0] IRQ_STATUS        = 12'h018;
  localparam logic [11:0] STATUS            = 12'h020;
  localparam logic [11:0] SYMBOL_COUNT      = 12'h024;
  localparam logic [11:0] BEST_METRIC       = 12'h028;
  localparam logic [11:0] CARRIER_FREQ      = 12'h02C;
  localparam logic [11:0] TIMING_FREQ       = 12'h030;
  localparam logic [11:0] INDEX_CORRECTIONS = 12'h034;
  localparam logic [11:0] BLOCK_COUNT       = 12'h038;
  localparam logic [11:0] STALL_COUNT       = 12'h03C;

  localparam logic [31:0] CTRL_RESET         = 32'h0000_0007;
  localparam logic [31:0] CARRIER_GAIN_RESET = {20'd0, toadflax_tables_pkg::DEFAULT_CARRIER_KI, 4'd0, toadflax_tables_pkg::DEFAULT_CARRIER_KP};
  localparam logic [31:0] TIMING_GAIN_RESET  = {20'd0, toadflax_tables_pkg::DEFAULT_TIMING_KI, 4'd0, toadflax_tables_pkg::DEFAULT_TIMING_KP};
  localparam logic [31:0] THRESHOLD_RESET    = {8'd0, toadflax_tables_pkg::DEFAULT_INDEX_THRESHOLD};

  // Clocks and resets
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic core_rst_n;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  localparam real CORE_PERIOD_NS = 12.82;
  localparam real APB_PERIOD_NS = 40.0;

  always #(CORE_PERIOD_NS / 2.0) clk = !clk;
  always #(APB_PERIOD_NS / 2.0) apb_clk = !apb_clk;

  // Sequencer
  logic [1:0]  slot_cycle;
  logic        slot_run;
  logic        slot_idle;
  logic        input_ready;
  logic        output_hold;
  logic        idle_request;
  logic        stall_event;
  logic [31:0] stall_count;
  logic        input_wait;

  // Trellis stand-in
  logic [63:0] decision_word;
  logic        decision_index5;
  logic [4:0]  best_state;
  logic [15:0] best_metric;

  // Back end
  logic        word_valid;
  logic [15:0] word_data;
  logic [9:0]  word_address;
  logic        block_done;
  logic        block_space;
  logic [31:0] symbol_count;
  logic [15:0] block_count;
  logic [15:0] bit_data;
  logic        bit_valid;
  logic        bit_ready;

  // Memories
  logic        decision_request;
  logic        decision_write;
  logic [7:0]  decision_address;
  logic [63:0] decision_write_data;
  logic [63:0] decision_read_data;
  logic        out_request;
  logic        out_write;
  logic [9:0]  out_address;
  logic [15:0] out_write_data;
  logic [15:0] out_read_data;

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  // Control copy and core status
  logic        carrier_enable;
  logic        timing_enable;
  logic        index_enable;
  logic [3:0]  carrier_kp;
  logic [3:0]  carrier_ki;
  logic [3:0]  timing_kp;
  logic [3:0]  timing_ki;
  logic [23:0] index_threshold;
  logic [23:0] carrier_freq;
  logic [23:0] timing_freq;
  logic [15:0] index_corrections;
  logic        index_event;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  symbol_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .input_ready  (input_ready),
    .output_hold  (output_hold),
    .idle_request (idle_request),
    .slot_cycle   (slot_cycle),
    .slot_run     (slot_run),
    .slot_idle    (slot_idle),
    .stall_event  (stall_event),
    .input_wait   (input_wait),
    .stall_count  (stall_count)
  );

  traceback u_traceback (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .slot_cycle          (slot_cycle),
    .slot_run            (slot_run),
    .decision_word       (decision_word),
    .decision_index5     (decision_index5),
    .best_state          (best_state),
    .block_space         (block_space),
    .output_hold         (output_hold),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_address        (word_address),
    .block_done          (block_done),
    .symbol_count        (symbol_count),
    .block_count         (block_count),
    .decision_request    (decision_request),
    .decision_write      (decision_write),
    .decision_address    (decision_address),
    .decision_write_data (decision_write_data),
    .decision_read_data  (decision_read_data)
  );

  out_fifo u_out_fifo (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_address   (word_address),
    .block_done     (block_done),
    .block_space    (block_space),
    .bit_data       (bit_data),
    .bit_valid      (bit_valid),
    .bit_ready      (bit_ready),
    .out_request    (out_request),
    .out_write      (out_write),
    .out_address    (out_address),
    .out_write_data (out_write_data),
    .out_read_data  (out_read_data)
  );

  apb_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .carrier_enable    (carrier_enable),
    .timing_enable     (timing_enable),
    .index_enable      (index_enable),
    .carrier_kp        (carrier_kp),
    .carrier_ki        (carrier_ki),
    .timing_kp         (timing_kp),
    .timing_ki         (timing_ki),
    .index_threshold   (index_threshold),
    .output_hold       (output_hold),
    .input_wait        (input_wait),
    .stall_event       (stall_event),
    .stall_count       (stall_count),
    .symbol_count      (symbol_count),
    .block_count       (block_count),
    .best_metric       (best_metric),
    .best_state        (best_state),
    .carrier_freq      (carrier_freq),
    .timing_freq       (timing_freq),
    .index_corrections (index_corrections),
    .index_event       (index_event)
  );

  sram_32x256 u_decision_mem_lo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .request    (decision_request),
    .write      (decision_write),
    .address    (decision_address),
    .write_data (decision_write_data[31:0]),
    .read_data  (decision_read_data[31:0])
  );

  sram_32x256 u_decision_mem_hi (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .request    (decision_request),
    .write      (decision_write),
    .address    (decision_address),
    .write_data (decision_write_data[63:32]),
    .read_data  (decision_read_data[63:32])
  );

  sram_8x1024 u_out_mem_lo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .request    (out_request),
    .write      (out_write),
    .address    (out_address),
    .write_data (out_write_data[7:0]),
    .read_data  (out_read_data[7:0])
  );

  sram_8x1024 u_out_mem_hi (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .request    (out_request),
    .write      (out_write),
    .address    (out_address),
    .write_data (out_write_data[15:8]),
    .read_data  (out_read_data[15:8])
  );

  // Stimulus tables
  logic [63:0] trace_decision [MAX_SYMBOLS];
  logic        trace_index5 [MAX_SYMBOLS];
  logic [4:0]  trace_best [MAX_SYMBOLS];
  logic [15:0] expected_word [MAX_WORDS];
  int          trace_symbols;
  int          expected_words;
  int          errors = 0;

  task automatic fail(input string message);
    $display("FAIL at %0.1f ns: %s", $realtime, message);
    errors++;
    $fatal(1, "stopping at the first mismatch");
  endtask

  // Open a trace file or stop
  function automatic int open_trace(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1, "missing trace");
    end
    return fd;
  endfunction

  // Load the model's decisions, indices, best states and words
  task automatic load_model(input string directory);
    int fd;
    int count;
    string line;
    logic [63:0] f [9];

    fd = open_trace({directory, "/decision.hex"});
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      void'($sscanf(line, "%h %h", f[0], f[1]));
      if (f[0] != 64'(count)) fail($sformatf("decision.hex line for symbol %0d out of order", count));
      trace_decision[count] = f[1];
      count++;
    end
    $fclose(fd);
    trace_symbols = count;

    fd = open_trace({directory, "/symbol.hex"});
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      void'($sscanf(line, "%h %h", f[0], f[1]));
      trace_index5[count] = f[1][0];
      count++;
    end
    $fclose(fd);
    if (count != trace_symbols) fail("symbol.hex and decision.hex differ in length");

    fd = open_trace({directory, "/best.hex"});
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      void'($sscanf(line, "%h %h %h %h %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8]));
      trace_best[count] = f[7][4:0];
      count++;
    end
    $fclose(fd);
    if (count != trace_symbols) fail("best.hex and decision.hex differ in length");

    fd = open_trace({directory, "/out.hex"});
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      void'($sscanf(line, "%h", f[0]));
      expected_word[count] = f[0][15:0];
      count++;
    end
    $fclose(fd);
    expected_words = count;
    $display("loaded %0d symbols and %0d output words from %s", trace_symbols, expected_words, directory);
  endtask

  // Random decisions, index repeats and best states
  task automatic make_synthetic(input int symbols);
    trace_symbols = symbols;
    for (int j = 0; j < symbols; j++) begin
      trace_decision[j] = {$urandom, $urandom};
      trace_best[j] = 5'($urandom);
      if (j == 0) begin
        trace_index5[j] = 1'b0;
      end else if ($urandom_range(0, 99) < 3) begin
        trace_index5[j] = trace_index5[j-1];
      end else begin
        trace_index5[j] = !trace_index5[j-1];
      end
    end
    expected_words = 0;
    $display("made %0d synthetic symbols", symbols);
  endtask

  // Reference traceback
  task automatic reference_words(input int symbols, input bit store, output int words);
    int blocks;
    int state;
    int last;
    int d;
    int m;
    logic [1:0] codes [64];
    logic [15:0] word;
    blocks = (symbols >= 160) ? (symbols - 160) / 64 + 1 : 0;
    for (int b = 0; b < blocks; b++) begin
      last = 64 * b + 159;
      state = int'(trace_best[last]);
      for (int j = last; j >= 64 * b; j--) begin
        d = int'(trace_decision[j][2*state +: 2]);
        m = trace_index5[j] ? 5 : 4;
        if (j < 64 * b + 64) codes[j - 64 * b] = 2'(d);
        state = (state - m * (2 * d - 3)) & 31;
      end
      for (int w = 0; w < 8; w++) begin
        for (int i = 0; i < 8; i++) begin
          word[2*i +: 2] = {codes[8*w+i][1], codes[8*w+i][1] ^ codes[8*w+i][0]};
        end
        if (store) begin
          expected_word[8*b+w] = word;
        end else if (expected_word[8*b+w] !== word) begin
          fail($sformatf("reference traceback word %0d is %04h, model has %04h", 8 * b + w, word, expected_word[8*b+w]));
        end
      end
    end
    words = 8 * blocks;
  endtask

  // Stream controls
  int  stream_limit = 0;
  int  input_percent = 100;
  int  idle_percent = 0;
  int  ready_percent = 100;
  bit  ready_hold_low = 1'b0;
  bit  input_ok;
  int  slots_ended;
  int  words_received;
  int  words_due;
  int  hold_cycles;
  bit  hold_seen;
  longint core_cycle = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Draw the input and idle pattern once a slot
  always @(posedge clk) begin
    if (slot_cycle == 2'd2) begin
      input_ok     <= ($urandom_range(0, 99) < input_percent);
      idle_request <= ($urandom_range(0, 99) < idle_percent);
    end
  end

  assign input_ready = input_ok && (stream_limit > 0) && (slots_ended + int'(slot_run) < stream_limit + 3);

  // Load per-symbol values at the end of every running slot
  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slots_ended     <= 0;
      decision_word   <= '0;
      decision_index5 <= 1'b0;
      best_state      <= '0;
    end else if (slot_run && slot_cycle == 2'd3) begin
      slots_ended <= slots_ended + 1;
      if (slots_ended >= 2 && slots_ended - 2 < trace_symbols) begin
        decision_word   <= trace_decision[slots_ended-2];
        decision_index5 <= trace_index5[slots_ended-2];
      end
      if (slots_ended >= 3 && slots_ended - 3 < trace_symbols) begin
        best_state <= trace_best[slots_ended-3];
      end
    end
  end

  // Check every decision write and the hold rule
  always @(posedge clk) begin
    if (core_rst_n && decision_request && decision_write) begin
      if (decision_address != symbol_count[7:0]) fail("decision write address");
      if (decision_write_data != trace_decision[symbol_count]) fail($sformatf("decision word of symbol %0d", symbol_count));
      if (int'(symbol_count) - 64 * int'(block_count) >= HOLD_LIMIT) begin
        fail($sformatf("symbol %0d written while block %0d is unfinished", symbol_count, block_count));
      end
    end
  end

  // Bit port pattern
  always @(posedge clk) begin
    bit_ready <= !ready_hold_low && ($urandom_range(0, 99) < ready_percent);
  end

  // Compare every word taken at the bit port
  logic        stalled_valid = 1'b0;
  logic [15:0] stalled_data;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      words_received <= 0;
      stalled_valid  <= 1'b0;
    end else begin
      if (stalled_valid && (!bit_valid || bit_data != stalled_data)) begin
        fail("bit port changed while not ready");
      end
      stalled_valid <= bit_valid && !bit_ready;
      stalled_data  <= bit_data;
      if (bit_valid && bit_ready) begin
        if (words_received >= words_due) begin
          fail($sformatf("extra word %04h after %0d words", bit_data, words_received));
        end else if (bit_data != expected_word[words_received]) begin
          fail($sformatf("word %0d is %04h, expected %04h", words_received, bit_data, expected_word[words_received]));
        end
        words_received <= words_received + 1;
      end
    end
  end

  always @(negedge clk) begin
    if (!core_rst_n && bit_valid) fail("bit_valid high in core reset");
  end

  // Hold monitor
  always @(posedge clk) begin
    if (core_rst_n && output_hold) begin
      hold_cycles <= hold_cycles + 1;
      hold_seen   <= 1'b1;
    end
  end

  // Status sources that change every cycle
  logic [31:0] fast_count = '0;
  bit          carrier_held [int];
  bit          timing_held [int];
  bit          best_held [int];

  always @(posedge clk) begin
    fast_count <= fast_count + 32'd1;
  end

  assign carrier_freq = 24'(fast_count * 32'h009E_3779);
  assign timing_freq  = fast_count[23:0];
  assign best_metric  = fast_count[15:0] ^ 16'h5A5A;

  always @(negedge clk) begin
    carrier_held[int'(carrier_freq)] = 1'b1;
    timing_held[int'(timing_freq)] = 1'b1;
    best_held[int'({best_state, best_metric})] = 1'b1;
  end

  // Index events
  int index_event_count = 0;
  int index_event_request = 0;

  always @(posedge clk) begin
    index_event <= 1'b0;
    if (index_event_request != index_event_count) begin
      index_event       <= 1'b1;
      index_event_count <= index_event_count + 1;
    end
  end

  assign index_corrections = 16'(index_event_count);

  // Set and clear landing in one APB cycle
  int set_clear_hits = 0;

  always @(posedge apb_clk) begin
    if (u_regs.irq_set[0] && u_regs.irq_clear[0]) begin
      set_clear_hits <= set_clear_hits + 1;
      @(negedge apb_clk);
      if (!u_regs.irq_status[0]) fail("IRQ_STATUS bit cleared by a write in the cycle it was set");
    end
  end

  // Crossing data must be stable for the bound on its path before the far side loads it
  realtime snapshot_change = 0.0;
  int      snapshot_copies = 0;

  logic [166:0] snapshot_seen;
  realtime      core_edge;
  realtime      apb_edge;

  // Note the edge before each change, sampling at the falling edge
  always @(posedge clk) core_edge = $realtime;
  always @(posedge apb_clk) apb_edge = $realtime;

  always @(negedge clk) begin
    if (u_regs.u_status_crossing.snapshot != snapshot_seen) snapshot_change = core_edge;
    snapshot_seen = u_regs.u_status_crossing.snapshot;
  end

  // Mark each change of the control registers with the core edges seen so far
  localparam int CONTROL_EARLIEST_EDGE = 3;

  longint  control_source_cycle = 0;
  realtime control_source_time = 0.0;
  bit      control_source_reset = 1'b1;
  int      control_loads = 0;
  int      control_earliest = 1000;

  always @(u_regs.control_source) begin
    control_source_cycle = core_cycle;
    control_source_time = $realtime;
    control_source_reset = !u_regs.apb_domain_rst_n;
  end

  // A copy moves only on rising edges of the clock that reads it. A change is judged 1 ps later,
  // because the process that records the edge may run after the change in the same time step.
  bit clear_checks_on = 1'b0;

  task automatic expect_on_edge(input string name, input realtime moved, input realtime last_edge,
                                input string clock);
    if (clear_checks_on && last_edge != moved) begin
      fail($sformatf("%s moved between clock edges at %0.3f ns, last %s edge at %0.3f ns",
                     name, moved, clock, last_edge));
    end
  endtask

  always @(u_regs.control_target) begin
    realtime moved;
    moved = $realtime;
    #1ps;
    expect_on_edge("control_target", moved, core_edge, "core clock");
  end

  always @(u_regs.status_copy) begin
    realtime moved;
    moved = $realtime;
    #1ps;
    expect_on_edge("status_copy", moved, apb_edge, "apb_clk");
  end

  // Define NO_CORE_CLEAR for register files without the clear, such as the fault copies
`ifndef NO_CORE_CLEAR
  always @(u_regs.core_clear) begin
    realtime moved;
    moved = $realtime;
    #1ps;
    expect_on_edge("core_clear", moved, apb_edge, "apb_clk");
  end
`endif

  // Receiving edges since the other domain's reset last fell and rose
  int apb_edges_since_core_fall = 1000;
  int apb_edges_since_core_rise = 1000;
  int core_edges_since_apb_fall = 1000;
  int core_edges_since_apb_rise = 1000;

  always @(negedge rst_n) apb_edges_since_core_fall = 0;
  always @(posedge rst_n) apb_edges_since_core_rise = 0;
  always @(negedge apb_rst_n) core_edges_since_apb_fall = 0;
  always @(posedge apb_rst_n) core_edges_since_apb_rise = 0;

  // Core reset seen from the APB side: cleared by the fourth edge, released within five
  always @(posedge apb_clk) begin
    bit status_read;
    bit core_held;
    bit released;

    apb_edges_since_core_fall++;
    apb_edges_since_core_rise++;
    status_read = apb_psel && !apb_penable && !apb_pwrite && apb_pready === 1'b1
                  && apb_paddr >= STATUS && apb_paddr <= STALL_COUNT && apb_paddr[1:0] == 2'b00;
    core_held = !rst_n;
    released = rst_n && apb_edges_since_core_rise < apb_edges_since_core_fall;
    #1;
    if (clear_checks_on) begin
      if (apb_edges_since_core_fall == 4 && u_regs.status_copy != '0) begin
        fail("status copy not cleared at the fourth apb_clk edge after rst_n fell");
      end
      if (status_read && !apb_pslverr
          && (apb_edges_since_core_fall == 4 || (apb_edges_since_core_fall > 4 && core_held))) begin
        fail($sformatf("status read %03h at apb_clk edge %0d after rst_n fell without pslverr",
                       apb_paddr, apb_edges_since_core_fall));
      end
      if (status_read && apb_pslverr && released && apb_edges_since_core_rise >= 6) begin
        fail($sformatf("status read %03h at apb_clk edge %0d after rst_n rose with pslverr",
                       apb_paddr, apb_edges_since_core_rise));
      end
`ifndef NO_CORE_CLEAR
      if (released && apb_edges_since_core_rise == 5 && u_regs.core_clear) begin
        fail("core_clear still on at the fifth apb_clk edge after rst_n rose");
      end
`endif
    end
  end

  // APB reset seen from the core: defaults by the fourth edge, released within five
  always @(posedge clk) begin
    bit released;

    core_edges_since_apb_fall++;
    core_edges_since_apb_rise++;
    released = apb_rst_n && core_edges_since_apb_rise < core_edges_since_apb_fall;
    #1;
    if (clear_checks_on) begin
      if (core_edges_since_apb_fall == 4 && core_control() != control_defaults()) begin
        fail($sformatf("control_target %011h at the fourth core edge after apb_rst_n fell, defaults %011h",
                       core_control(), control_defaults()));
      end
`ifndef NO_CORE_CLEAR
      if (released && core_edges_since_apb_rise == 5 && u_regs.control_clear) begin
        fail("control_clear still on at the fifth core edge after apb_rst_n rose");
      end
`endif
    end
  end

  always @(posedge apb_clk) begin
    if (u_regs.u_status_crossing.copy && apb_rst_n) begin
      snapshot_copies <= snapshot_copies + 1;
      if ($realtime - snapshot_change < 40.0) begin
        fail($sformatf("status copy loaded within 40 ns of a snapshot change at %0.3f ns", snapshot_change));
      end
    end
  end

  // The toggle takes two core edges through its synchronizer and the copy loads on the next,
  // so a new source value may reach the copy on the third core edge after it at the earliest.
  // Values set by an APB reset are left to the reset checks, which allow a mix for a few cycles.
  always @(posedge clk) begin
    bit          loading;
    logic [42:0] copy_before_edge;
    int          edges;

    loading = u_regs.u_control_crossing.load;
    copy_before_edge = u_regs.control_target;
    edges = int'(core_cycle - control_source_cycle) + 1;
    #1ps;
    if (!control_source_reset && (loading || u_regs.control_target != copy_before_edge)) begin
      control_loads++;
      if (edges < control_earliest) control_earliest = edges;
      if (edges < CONTROL_EARLIEST_EDGE) begin
        fail($sformatf("control copy loaded on core edge %0d after its source changed at %0.3f ns, edge %0d at the earliest",
                       edges, control_source_time, CONTROL_EARLIEST_EDGE));
      end
      if (u_regs.control_target != u_regs.control_source) begin
        fail($sformatf("control copy took %011h while its source held %011h", u_regs.control_target, u_regs.control_source));
      end
    end
  end

  // APB transfers, issued back to back from a rising edge plus 1 ns
  logic [31:0] read_data;
  bit          read_error;
  time         write_edge;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    @(negedge apb_clk);
    if (apb_pready !== 1'b1) fail($sformatf("pready low in the access phase at %03h", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    write_edge = $time;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(posedge apb_clk);
    #1;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input bit error);
    apb_transfer(1'b0, address, '0, read_data, read_error);
    if (read_error != error) fail($sformatf("read %03h pslverr %0d, expected %0d", address, read_error, error));
    if (!error && read_data !== value) fail($sformatf("read %03h gave %08h, expected %08h", address, read_data, value));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input bit error);
    apb_transfer(1'b1, address, value, read_data, read_error);
    if (read_error != error) fail($sformatf("write %03h pslverr %0d, expected %0d", address, read_error, error));
  endtask

  // Control values
  function automatic logic [42:0] core_control();
    return {index_enable, timing_enable, carrier_enable, carrier_kp, carrier_ki, timing_kp, timing_ki, index_threshold};
  endfunction

  function automatic logic [42:0] control_of(input logic [31:0] ctrl, input logic [31:0] carrier,
                                             input logic [31:0] timing, input logic [31:0] threshold);
    return {ctrl[2:0], carrier[3:0], carrier[11:8], timing[3:0], timing[11:8], threshold[23:0]};
  endfunction

  function automatic logic [42:0] control_defaults();
    return control_of(CTRL_RESET, CARRIER_GAIN_RESET, TIMING_GAIN_RESET, THRESHOLD_RESET);
  endfunction

  logic [31:0] programmed_ctrl;
  logic [31:0] programmed_carrier;
  logic [31:0] programmed_timing;
  logic [31:0] programmed_threshold;

  // Write one control register and time its arrival in the core
  task automatic control_write(input logic [11:0] address, input logic [31:0] value);
    logic [42:0] target;
    int cycles;
    expect_write(address, value, 1'b0);
    case (address)
      CTRL:            programmed_ctrl = value & 32'h7;
      CARRIER_GAIN:    programmed_carrier = value & 32'hF0F;
      TIMING_GAIN:     programmed_timing = value & 32'hF0F;
      default:         programmed_threshold = value & 32'hFF_FFFF;
    endcase
    target = control_of(programmed_ctrl, programmed_carrier, programmed_timing, programmed_threshold);
    cycles = 0;
    while (core_control() != target && cycles < 20) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    if (core_control() != target) fail($sformatf("control write to %03h never reached the core", address));
    if (cycles > 6) fail($sformatf("control write to %03h took %0d core cycles", address, cycles));
    #1;
  endtask

  task automatic control_burst(input int writes, input int seed);
    for (int i = 0; i < writes; i++) begin
      case ((seed + i) % 4)
        0:       control_write(CTRL, 32'($urandom_range(0, 7)));
        1:       control_write(CARRIER_GAIN, $urandom & 32'hF0F);
        2:       control_write(TIMING_GAIN, $urandom & 32'hF0F);
        default: control_write(INDEX_THRESHOLD, $urandom & 32'hFF_FFFF);
      endcase
    end
    @(posedge apb_clk);
    #1;
  endtask

  task automatic expect_programmed(input string when);
    logic [42:0] target;
    target = control_of(programmed_ctrl, programmed_carrier, programmed_timing, programmed_threshold);
    if (core_control() != target) fail($sformatf("core control copy %011h, expected %011h %s", core_control(), target, when));
    expect_read(CTRL, programmed_ctrl, 1'b0);
    expect_read(CARRIER_GAIN, programmed_carrier, 1'b0);
    expect_read(TIMING_GAIN, programmed_timing, 1'b0);
    expect_read(INDEX_THRESHOLD, programmed_threshold, 1'b0);
  endtask

  task automatic reset_programmed();
    programmed_ctrl      = CTRL_RESET;
    programmed_carrier   = CARRIER_GAIN_RESET;
    programmed_timing    = TIMING_GAIN_RESET;
    programmed_threshold = THRESHOLD_RESET;
  endtask

  // Status reads, each value checked against what the core held
  logic [31:0] last_symbol_count = '0;
  int          status_reads = 0;

  task automatic status_round();
    apb_transfer(1'b0, CARRIER_FREQ, '0, read_data, read_error);
    if (read_error) fail("CARRIER_FREQ pslverr");
    if (!carrier_held.exists(int'(read_data[23:0]))) fail($sformatf("CARRIER_FREQ %06h was never held", read_data[23:0]));
    if (read_data[31:24] != {8{read_data[23]}}) fail("CARRIER_FREQ sign extension");
    apb_transfer(1'b0, SYMBOL_COUNT, '0, read_data, read_error);
    if (read_error) fail("SYMBOL_COUNT pslverr");
    if (read_data < last_symbol_count || read_data > symbol_count) begin
      fail($sformatf("SYMBOL_COUNT %0d after %0d, core at %0d", read_data, last_symbol_count, symbol_count));
    end
    last_symbol_count = read_data;
    apb_transfer(1'b0, TIMING_FREQ, '0, read_data, read_error);
    if (!timing_held.exists(int'(read_data[23:0]))) fail($sformatf("TIMING_FREQ %06h was never held", read_data[23:0]));
    apb_transfer(1'b0, BEST_METRIC, '0, read_data, read_error);
    if (read_data[31:21] != 0 || !best_held.exists(int'(read_data[20:0]))) fail($sformatf("BEST_METRIC %08h was never held", read_data));
    status_reads += 4;
  endtask

  task automatic wait_words(input int count);
    while (words_received < count) status_round();
  endtask

  // Start a stream of the loaded trace from symbol 0
  task automatic stream_setup(input int symbols);
    stream_limit = symbols;
    words_due = (symbols >= 160) ? 8 * ((symbols - 160) / 64 + 1) : 0;
  endtask

  task automatic core_reset_pulse();
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #3;
    rst_n = 1'b1;
    last_symbol_count = '0;
  endtask

  task automatic apb_reset_pulse();
    @(posedge apb_clk);
    #5;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    if (core_control() != control_defaults()) begin
      fail("core control copy not at defaults 4 core cycles into an APB reset");
    end
    if (apb_pready) fail("pready high in APB reset");
    repeat (3) @(posedge apb_clk);
    #5;
    apb_rst_n = 1'b1;
    repeat (3) @(posedge apb_clk);
    #1;
    reset_programmed();
  endtask

  string trace_directory;
  logic [31:0] copy_before;
  int    copies_before;
  int    reference_count;
  int    held_start;
  int    stall_before;
  int    hits_before;

  initial begin
    bit_ready = 1'b0;
    idle_request = 1'b0;
    input_ok = 1'b0;
    hold_cycles = 0;
    hold_seen = 1'b0;
    words_due = 0;
    reset_programmed();
    carrier_held[0] = 1'b1;
    timing_held[0] = 1'b1;
    best_held[0] = 1'b1;

    if ($test$plusargs("synthetic")) begin
      make_synthetic(12000);
      reference_words(trace_symbols, 1'b1, expected_words);
    end else begin
      if (!$value$plusargs("traces=%s", trace_directory)) begin
        $display("FAIL give +traces=DIR or +synthetic");
        $fatal(1, "no stimulus");
      end
      load_model(trace_directory);
      reference_words(trace_symbols, 1'b0, reference_count);
      if (reference_count != expected_words) fail("model word count differs from the reference");
      $display("reference traceback agrees with the model on %0d words", expected_words);
    end

    // Both domains in reset before any clock edge
    #1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #100;
    if (apb_pready !== 1'b0) fail("pready high in APB reset");
    if (bit_valid !== 1'b0) fail("bit_valid high in core reset");

    // APB out of reset, core still in reset
    apb_rst_n = 1'b1;
    apb_idle(4);
    $display("checking the register map with the core in reset");
    expect_read(ID, 32'h5446_0101, 1'b0);
    expect_read(CTRL, CTRL_RESET, 1'b0);
    expect_read(CARRIER_GAIN, CARRIER_GAIN_RESET, 1'b0);
    expect_read(TIMING_GAIN, TIMING_GAIN_RESET, 1'b0);
    expect_read(INDEX_THRESHOLD, THRESHOLD_RESET, 1'b0);
    expect_read(IRQ_ENABLE, '0, 1'b0);
    expect_read(IRQ_STATUS, '0, 1'b0);
    for (int a = 12'h020; a <= 12'h03C; a += 4) begin
      expect_read(12'(a), '0, 1'b1);
      expect_write(12'(a), 32'hFFFF_FFFF, 1'b1);
    end
    expect_read(12'h01C, '0, 1'b1);
    expect_read(12'h040, '0, 1'b1);
    expect_read(12'hFFC, '0, 1'b1);
    expect_read(12'h006, '0, 1'b1);
    expect_write(12'h01C, 32'h1, 1'b1);
    expect_write(12'h800, 32'h1, 1'b1);
    expect_write(ID, 32'h0, 1'b1);
    expect_read(ID, 32'h5446_0101, 1'b0);
    if (core_control() != control_of(CTRL_RESET, CARRIER_GAIN_RESET, TIMING_GAIN_RESET, THRESHOLD_RESET)) begin
      fail($sformatf("core control copy %011h not at defaults %011h", core_control(), control_of(CTRL_RESET, CARRIER_GAIN_RESET, TIMING_GAIN_RESET, THRESHOLD_RESET)));
    end

    // Control reaches the core while the core is in reset
    control_burst(3, 0);
    expect_programmed("after writes with the core in reset");

    // Release the core
    rst_n = 1'b1;
    apb_idle(6);
    for (int a = 12'h020; a <= 12'h03C; a += 4) begin
      apb_transfer(1'b0, 12'(a), '0, read_data, read_error);
      if (read_error) fail($sformatf("status %03h pslverr after the core reset", a));
      if ((a == 12'h020 || a == 12'h024 || a == 12'h038 || a == 12'h03C) && read_data != 0) begin
        fail($sformatf("status %03h reads %08h after the core reset", a, read_data));
      end
    end
    expect_write(STATUS, 32'h1, 1'b1);
    expect_write(IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    expect_read(IRQ_ENABLE, 32'h3, 1'b0);
    expect_write(IRQ_ENABLE, 32'h0, 1'b0);
    $display("register map and reset values match");

    // Judge every clear from here on, since the copies start from unknown values
    clear_checks_on = 1'b1;

    // Full rate: no slot may be lost
    $display("streaming at full rate");
    stream_setup(trace_symbols);
    input_percent = 100;
    ready_percent = 100;
    wait_words(400);
    if (hold_seen) fail("output hold at full rate");
    if (stall_count != 0) fail($sformatf("%0d slots lost at full rate", stall_count));
    $display("%0d words at full rate, no stalled slot, %0d status reads", words_received, status_reads);

    // Interrupts from index events
    index_event_request++;
    apb_idle(10);
    expect_read(IRQ_STATUS, 32'h1, 1'b0);
    if (irq) fail("irq high while disabled");
    expect_write(IRQ_ENABLE, 32'h1, 1'b0);
    apb_idle(2);
    if (!irq) fail("irq low with an enabled status bit");
    expect_write(IRQ_STATUS, 32'h2, 1'b0);
    expect_read(IRQ_STATUS, 32'h1, 1'b0);
    expect_write(IRQ_STATUS, 32'h1, 1'b0);
    expect_read(IRQ_STATUS, 32'h0, 1'b0);
    apb_idle(1);
    if (irq) fail("irq high after the clear");

    // Sweep an event across a clearing write until both land in one cycle
    hits_before = set_clear_hits;
    for (int offset = 0; offset < 24 && set_clear_hits == hits_before; offset++) begin
      index_event_request++;
      repeat (offset) @(posedge clk);
      apb_idle(1);
      expect_write(IRQ_STATUS, 32'h1, 1'b0);
      apb_idle(8);
      expect_write(IRQ_STATUS, 32'h1, 1'b0);
    end
    if (set_clear_hits == hits_before) fail("no event met a clearing write");
    expect_read(IRQ_STATUS, 32'h0, 1'b0);
    $display("IRQ_STATUS set, W1C and set-over-clear match");

    // Hold the bit port for 36,000 cycles
    $display("holding bit_ready low");
    expect_write(IRQ_ENABLE, 32'h2, 1'b0);
    input_percent = 100;
    idle_percent = 0;
    ready_hold_low = 1'b1;
    hold_cycles = 0;
    stall_before = int'(stall_count);
    held_start = int'(core_cycle);
    while (int'(core_cycle) - held_start < 36000) status_round();
    if (hold_cycles == 0) fail("output hold never engaged");
    if (!output_hold) fail("output hold released while the port is held");
    if (slot_run) fail("slots still running under output hold");
    expect_read(STATUS, 32'h1, 1'b0);
    expect_read(IRQ_STATUS, 32'h2, 1'b0);
    if (!irq) fail("no stall interrupt");
    expect_read(BLOCK_COUNT, 32'(block_count), 1'b0);
    $display("hold engaged for %0d cycles, %0d slots lost, %0d blocks buffered",
             hold_cycles, int'(stall_count) - stall_before, block_count);
    expect_write(IRQ_STATUS, 32'h2, 1'b0);
    expect_write(IRQ_ENABLE, 32'h0, 1'b0);
    apb_idle(1);
    if (irq) fail("irq high after the stall clear");

    // Release, then starve the input, insert idle slots and slow the bit port
    ready_hold_low = 1'b0;
    wait_words(words_received + 400);
    if (output_hold) fail("output hold still on after the release");
    $display("streaming with starvation, idle slots and back pressure");
    ready_percent = 60;
    input_percent = 85;
    idle_percent = 4;
    wait_words(words_due);
    repeat (400) @(posedge clk);
    if (words_received != words_due) fail("extra words at the end of the trace");
    if (output_hold) fail("output hold left on after the trace");
    $display("all %0d words match after the hold, %0d status reads", words_received, status_reads);

    // Control crossing with each reset alone, after odd and even write counts
    $display("checking the control crossing against each reset");
    stream_setup(2000);
    input_percent = 90;
    core_reset_pulse();
    for (int writes = 1; writes <= 4; writes++) begin
      control_burst(writes, writes);
      core_reset_pulse();
      apb_idle(4);
      expect_programmed($sformatf("after %0d writes and a core reset", writes));
      control_burst(writes, writes + 1);
      apb_reset_pulse();
      expect_programmed($sformatf("after %0d writes and an APB reset", writes));
      control_write(CTRL, 32'h5);
      expect_programmed("after a write following an APB reset");
    end

    // A control write followed closely by a core reset
    expect_write(TIMING_GAIN, 32'h0000_0A03, 1'b0);
    programmed_timing = 32'h0000_0A03;
    #20;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    last_symbol_count = '0;
    apb_idle(4);
    expect_programmed("after a write and a core reset 20 ns later");
    $display("control crossing matches with each reset alone");

    // Words restart from symbol 0 after the core reset
    wait_words(words_due);
    repeat (400) @(posedge clk);
    if (words_received != words_due) fail("extra words after the restart");
    $display("all %0d words match after a core reset, %0d status reads", words_received, status_reads);

    // Restart the stream for the resets near the other clock's edges
    $display("checking each reset's clear in the other domain while streaming");
    input_percent = 100;
    idle_percent = 0;
    ready_percent = 100;
    stream_setup(3000);
    core_reset_pulse();
    apb_idle(6);
    wait_words(40);

    // APB reset falling 1 ns before a core clock edge, held for three APB cycles
    control_write(CTRL, 32'h2);
    control_write(INDEX_THRESHOLD, 32'h0012_3456);
    @(posedge clk);
    #(CORE_PERIOD_NS - 1.0);
    apb_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    if (core_control() != control_defaults()) fail("control copy not at defaults 4 core edges after apb_rst_n fell");
    repeat (3) @(posedge apb_clk);
    #7;
    apb_rst_n = 1'b1;
    repeat (3) @(posedge apb_clk);
    #1;
    reset_programmed();
    expect_programmed("after an APB reset 1 ns before a core edge");
    $display("APB reset 1 ns before a core edge: defaults within 4 core edges");

    // Leave an odd count of index events behind, with IRQ_STATUS cleared
    expect_write(IRQ_ENABLE, 32'h3, 1'b0);
    index_event_request += 3;
    apb_idle(10);
    expect_read(IRQ_STATUS, 32'h1, 1'b0);
    expect_write(IRQ_STATUS, 32'h3, 1'b0);
    expect_read(IRQ_STATUS, 32'h0, 1'b0);
    if (u_regs.u_index_event_crossing.source_toggle !== 1'b1) fail("index event count is even before the core reset");
    wait_words(words_received + 8);

    // Core reset falling 1 ns before the setup-phase edge of a status read
    @(posedge apb_clk);
    #1;
    fork
      apb_transfer(1'b0, SYMBOL_COUNT, '0, read_data, read_error);
      begin
        #(APB_PERIOD_NS - 2.0);
        copy_before = u_regs.status_symbol_count;
        rst_n = 1'b0;
      end
    join
    if (read_error || read_data !== copy_before || copy_before == 0) begin
      fail($sformatf("SYMBOL_COUNT read across the rst_n fall gave %0d, pslverr %0d, last copy %0d",
                     read_data, read_error, copy_before));
    end

    // From the fourth edge on the status registers answer pslverr
    apb_idle(1);
    expect_read(SYMBOL_COUNT, '0, 1'b1);
    expect_read(STATUS, '0, 1'b1);
    expect_read(IRQ_STATUS, 32'h0, 1'b0);
    rst_n = 1'b1;
    last_symbol_count = '0;
    copies_before = snapshot_copies;
    apb_idle(5);
    apb_transfer(1'b0, SYMBOL_COUNT, '0, read_data, read_error);
    if (read_error) fail("SYMBOL_COUNT pslverr at the sixth apb_clk edge after rst_n rose");
    expect_read(IRQ_STATUS, 32'h0, 1'b0);
    if (irq) fail("irq after a core reset that followed an odd count of index events");
    wait_words(16);
    if (snapshot_copies == copies_before) fail("no status copy after the core reset");
    $display("core reset 1 ns before a read's setup edge: last copy, then pslverr, then %0d copies",
             snapshot_copies - copies_before);

    // APB reset pulse of 5 ns between two core edges
    control_write(CTRL, 32'h1);
    control_write(TIMING_GAIN, 32'h0000_0507);
    @(posedge clk);
    #3;
    apb_rst_n = 1'b0;
    #5;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    if (core_control() != control_defaults()) fail("control copy not at defaults 4 core edges after a 5 ns APB reset");
    apb_idle(3);
    reset_programmed();
    expect_programmed("after a 5 ns APB reset");
    control_write(CARRIER_GAIN, 32'h0000_0C04);
    expect_programmed("after a write following a 5 ns APB reset");
    $display("5 ns APB reset: defaults within 4 core edges, writes reach the core again");

    // Core reset pulse of 10 ns between two apb_clk edges, after one more index event
    expect_write(IRQ_ENABLE, 32'h3, 1'b0);
    index_event_request++;
    apb_idle(10);
    expect_read(IRQ_STATUS, 32'h1, 1'b0);
    expect_write(IRQ_STATUS, 32'h1, 1'b0);
    if (u_regs.u_index_event_crossing.source_toggle !== 1'b1) fail("index event count is even before the core reset");
    @(posedge apb_clk);
    #3;
    rst_n = 1'b0;
    #10;
    rst_n = 1'b1;
    last_symbol_count = '0;
    copies_before = snapshot_copies;
    apb_idle(3);
    expect_read(SYMBOL_COUNT, '0, 1'b1);
    apb_transfer(1'b0, SYMBOL_COUNT, '0, read_data, read_error);
    if (read_error) fail("SYMBOL_COUNT pslverr at the sixth apb_clk edge after a 10 ns rst_n pulse");
    expect_read(IRQ_STATUS, 32'h0, 1'b0);
    wait_words(16);
    if (snapshot_copies == copies_before) fail("no status copy after the 10 ns core reset");
    expect_read(IRQ_STATUS, 32'h0, 1'b0);
    if (irq) fail("irq after a 10 ns core reset");
    $display("10 ns core reset: pslverr at the fourth apb_clk edge, %0d copies since, IRQ_STATUS 0",
             snapshot_copies - copies_before);

    // Sweep the pulse over an apb_clk period, starting at the first edge that samples the
    // core's acknowledge of a snapshot request. The APB side then still holds that acknowledge
    // while the restarted core answers the same request again.
    for (int delay = 1; delay < 40; delay += 3) begin
      @(posedge u_regs.u_status_crossing.acknowledge);
      @(posedge apb_clk);
      #(delay);
      rst_n = 1'b0;
      #10;
      rst_n = 1'b1;
      last_symbol_count = '0;
      apb_idle(12);
      $display("10 ns core reset %0d ns after the acknowledge reached apb_clk", delay);
    end
    copies_before = snapshot_copies;
    wait_words(16);
    if (snapshot_copies == copies_before) fail("no status copy after the 10 ns core resets");
    expect_read(IRQ_STATUS, 32'h0, 1'b0);

    wait_words(words_due);
    repeat (400) @(posedge clk);
    if (words_received != words_due) fail("extra words after the reset pulses");
    $display("all %0d words match after the reset pulses, %0d status reads", words_received, status_reads);

    if (snapshot_copies < 1000 || control_loads < 20) fail("too few crossing transfers checked");
    $display("%0d status copies met their 40 ns bound", snapshot_copies);
    $display("%0d control loads came on core edge %0d or later after their source changed, edge %0d at the earliest",
             control_loads, CONTROL_EARLIEST_EDGE, control_earliest);
    $display("PASS back end: %0d symbols, %0d words, %0d status reads", trace_symbols, expected_words, status_reads);
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    fail("timeout");
  end

endmodule
