--- a/tb/toadflax_tb.sv
+++ b/tb/toadflax_tb.sv
@@ -36,7 +36,7 @@
   localparam logic [11:0] ADDRESS_BLOCK_COUNT = 12'h038;
   localparam logic [11:0] ADDRESS_STALL_COUNT = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5446_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5446_0101;
   localparam logic [31:0] CTRL_DEFAULT = 32'h0000_0007;
   localparam logic [31:0] CARRIER_GAIN_DEFAULT =
     {20'd0, DEFAULT_CARRIER_KI, 4'd0, DEFAULT_CARRIER_KP};
@@ -44,6 +44,15 @@
     {20'd0, DEFAULT_TIMING_KI, 4'd0, DEFAULT_TIMING_KP};
   localparam logic [31:0] INDEX_THRESHOLD_DEFAULT = {8'd0, DEFAULT_INDEX_THRESHOLD};
 
+  // STATUS fields
+  localparam logic [31:0] STATUS_HOLD = 32'h0000_0001;
+  localparam logic [31:0] STATUS_INPUT_WAIT = 32'h0000_0002;
+  localparam logic [31:0] STATUS_BOTH = 32'h0000_0003;
+
+  // Output ring and the decision depth at which the output hold rises
+  localparam int RING_WORDS = 1024;
+  localparam int HOLD_DEPTH = 248;
+
   // Words 4k and 4k + 1 of case bit_order: +3 then seven -3, and -3 -1 +1 +3 +3 +1 -1 -3
   localparam logic [15:0] DIRECTED_WORDS [2] = '{16'h0002, 16'h1EB4};
   localparam int DIRECTED_FROM = 16;
@@ -135,6 +144,7 @@
   string test_name = "workload";
   string case_name = "";
   string case_folder = "tests/cases";
+  string case_request = "";
   int errors = 0;
   int corrupt_expected = 0;
   longint unsigned cycle = 0;
@@ -153,6 +163,7 @@
   bit source_restart = 1'b0;
   bit source_fire = 1'b0;
   int source_gap_percent = 0;
+  int source_limit = MAX_SAMPLES;
   logic [31:0] source_random = 32'h2545_f491;
   int sent = 0;
   longint unsigned tready_low_run = 0;
@@ -165,6 +176,7 @@
   bit compare_on = 1'b1;
   int compare_limit = MAX_WORDS;
   int sink_gap_percent = 0;
+  int sink_limit = MAX_WORDS;
   logic [31:0] sink_random = 32'h9e37_79b9;
   logic [15:0] sink_data = '0;
   int received = 0;
@@ -227,7 +239,7 @@
       bit gap;
       source_random = shuffle(source_random);
       gap = (source_gap_percent > 0) && ((source_random % 100) < source_gap_percent);
-      if (source_on && sent < sample_count && !gap) begin
+      if (source_on && sent < sample_count && sent < source_limit && !gap) begin
         s_axis_tvalid = 1'b1;
         s_axis_tdata = sample_words[sent][31:0];
       end else begin
@@ -257,7 +269,7 @@
     end
 
     sink_random = shuffle(sink_random);
-    if (!sink_armed || sink_hold) begin
+    if (!sink_armed || sink_hold || received >= sink_limit) begin
       bit_ready = 1'b0;
     end else if (sink_gap_percent > 0) begin
       bit_ready = (sink_random % 100) >= sink_gap_percent;
@@ -627,6 +639,11 @@
                      symbols));
     end
     apb_expect(ADDRESS_BLOCK_COUNT, received / 8);
+    apb_read(ADDRESS_STATUS, value);
+    if (value !== STATUS_INPUT_WAIT) begin
+      fail($sformatf("STATUS %08h once the input has run out, expected %08h", value,
+                     STATUS_INPUT_WAIT));
+    end
     note($sformatf("final status: %0d symbols, %0d blocks", symbols, received / 8));
   endtask
 
@@ -1387,16 +1404,395 @@
                    DIRECTED_WORDS[1]));
   endtask
 
+
+  // Poll a register until it reads the expected value
+  task automatic wait_register(input logic [11:0] address, input logic [31:0] expected,
+                               input int apb_cycles, input string what);
+    logic [31:0] value;
+    realtime start;
+
+    start = $realtime;
+    apb_read(address, value);
+    while (value !== expected && $realtime - start < apb_cycles * apb_period_ns) begin
+      apb_idle(1);
+      apb_read(address, value);
+    end
+    if (value !== expected) begin
+      fail($sformatf("%s: register %03h still %08h after %0d APB cycles, expected %08h", what,
+                     address, value, apb_cycles, expected));
+    end
+  endtask
+
+  // Check that STALL_COUNT counts every slot while none runs
+  task automatic check_stall_rate(input int slots, input string what);
+    logic [31:0] first;
+    logic [31:0] last;
+    realtime start;
+    longint lost;
+    longint elapsed;
+
+    apb_read(ADDRESS_STALL_COUNT, first);
+    start = $realtime;
+    repeat (4 * slots) @(negedge clk);
+    apb_read(ADDRESS_STALL_COUNT, last);
+    elapsed = longint'(($realtime - start) / (4.0 * period_ns));
+    lost = longint'(last) - longint'(first);
+    if (first == 32'd0 || lost < elapsed - 8 || lost > elapsed + 8) begin
+      fail($sformatf("%s: STALL_COUNT went from %0d to %0d over %0d slots", what, first, last,
+                     elapsed));
+    end
+  endtask
+
+  task automatic expect_no_symbol(input string what);
+    logic [31:0] value;
+    apb_read(ADDRESS_STATUS, value);
+    if (value !== 32'd0) begin
+      fail($sformatf("%s: STATUS %08h before the first symbol", what, value));
+    end
+    apb_read(ADDRESS_STALL_COUNT, value);
+    if (value !== 32'd0) begin
+      fail($sformatf("%s: STALL_COUNT %0d before the first symbol", what, value));
+    end
+    apb_expect(ADDRESS_SYMBOL_COUNT, 32'd0);
+  endtask
+
+  // Stop the source and see the core wait: STATUS 0x2, STALL_COUNT rising, no decision
+  task automatic starve_input(input string what);
+    logic [31:0] symbols;
+    logic [31:0] value;
+
+    source_on = 1'b0;
+    note($sformatf("%s: source stopped after %0d samples", what, sent));
+    wait_register(ADDRESS_STATUS, STATUS_INPUT_WAIT, 40, what);
+    apb_read(ADDRESS_SYMBOL_COUNT, symbols);
+    check_stall_rate(100, what);
+    apb_expect(ADDRESS_SYMBOL_COUNT, symbols);
+    apb_read(ADDRESS_STATUS, value);
+    if (value !== STATUS_INPUT_WAIT) begin
+      fail($sformatf("%s: STATUS %08h while starved, expected %08h", what, value,
+                     STATUS_INPUT_WAIT));
+    end
+    apb_read(ADDRESS_IRQ_STATUS, value);
+    if (value[1] !== 1'b0) begin
+      fail($sformatf("%s: input starvation flagged as an output stall", what));
+    end
+  endtask
+
+  // Restart the source and see STATUS clear with no further slot lost
+  task automatic resume_input(input string what);
+    logic [31:0] stalls;
+
+    source_on = 1'b1;
+    wait_register(ADDRESS_STATUS, 32'd0, 40, what);
+    apb_read(ADDRESS_STALL_COUNT, stalls);
+    repeat (400) @(negedge clk);
+    apb_expect(ADDRESS_STATUS, 32'd0);
+    apb_expect(ADDRESS_STALL_COUNT, stalls);
+    note($sformatf("%s: running again, %0d slots lost so far", what, stalls));
+  endtask
+
+  // The input starved after the first symbol, and resumed when resume is set
+  task automatic run_input_starved(input bit resume);
+    load_case(case_request == "" ? "clean" : case_request);
+    reset_both();
+    start_traffic();
+    wait_words(16);
+    apb_expect(ADDRESS_STATUS, 32'd0);
+    apb_expect(ADDRESS_STALL_COUNT, 32'd0);
+
+    // Stop at samples of either parity, in and between symbols
+    for (int stop = 0; stop < 3; stop++) begin
+      wait_samples(sent + 37 + stop);
+      starve_input($sformatf("stop %0d", stop));
+      if (!resume) begin
+        return;
+      end
+      resume_input($sformatf("stop %0d", stop));
+    end
+
+    // Finish the case, which the pauses must not change
+    finish_case();
+    check_final_status();
+  endtask
+
+  // The identifier, in reset and out of it
+  task automatic run_identifier();
+    logic [31:0] value;
+
+    reset_both();
+    apb_read(ADDRESS_ID, value);
+    if (value !== ID_VALUE) begin
+      fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
+    end
+    apb_write(ADDRESS_ID, 32'h5446_0100, 1'b1);
+    apb_expect(ADDRESS_ID, ID_VALUE);
+
+    // Read it in a core reset alone
+    rst_n = 1'b0;
+    apb_idle(6);
+    apb_expect(ADDRESS_ID, ID_VALUE);
+    apb_read(ADDRESS_STATUS, value, 1'b1);
+    rst_n = 1'b1;
+    apb_idle(6);
+
+    // Read it after an APB reset
+    apb_rst_n = 1'b0;
+    apb_idle(3);
+    apb_rst_n = 1'b1;
+    apb_idle(3);
+    apb_read(ADDRESS_ID, value);
+    if (value !== ID_VALUE) begin
+      fail($sformatf("ID reads %08h after the APB reset, expected %08h", value, ID_VALUE));
+    end
+    note($sformatf("ID reads %08h, metal revision %0d", value, value[7:0]));
+  endtask
+
+  // Core reset with the source off, released on a falling apb_clk edge
+  task automatic quiet_core_reset(input int apb_cycles);
+    source_on = 1'b0;
+    rst_n = 1'b0;
+    apb_idle(apb_cycles);
+    rst_n = 1'b1;
+    apb_free_time = $realtime;
+    source_restart = 1'b1;
+    sink_restart = 1'b1;
+    clear_symbol_history();
+  endtask
+
+  // Slots before the first symbol are not lost, from power-up and after a core reset
+  task automatic run_no_input();
+    load_case(case_request == "" ? "clean" : case_request);
+
+    note("no samples after the first reset");
+    reset_both();
+    repeat (2000) @(negedge clk);
+    expect_no_symbol("no samples after the first reset");
+
+    // Give six samples, one short of a slot
+    note("six samples after the first reset");
+    source_limit = 6;
+    start_traffic();
+    repeat (2000) @(negedge clk);
+    if (sent != 6) begin
+      fail($sformatf("%0d samples taken, 6 offered", sent));
+    end
+    expect_no_symbol("six samples after the first reset");
+
+    // Run, starve, then reset the core and give it nothing
+    source_limit = MAX_SAMPLES;
+    wait_words(16);
+    starve_input("before the core reset");
+    note("core reset with the input starved, no samples after it");
+    quiet_core_reset(8);
+    repeat (2000) @(negedge clk);
+    expect_no_symbol("no samples after the core reset");
+
+    note("six samples after the core reset");
+    source_limit = 6;
+    source_on = 1'b1;
+    repeat (2000) @(negedge clk);
+    expect_no_symbol("six samples after the core reset");
+
+    // Check the restarted case against the model
+    source_limit = MAX_SAMPLES;
+    wait_words(24);
+    apb_expect(ADDRESS_STATUS, 32'd0);
+    apb_expect(ADDRESS_STALL_COUNT, 32'd0);
+    note($sformatf("%0d words match the model after the reset", received));
+  endtask
+
+  // Read STATUS back to back across a core reset. Reads before the APB side sees the reset
+  // return the last copy and reads during it answer pslverr. The first read after the clear
+  // must already read 0, since it may come before the core's first new snapshot.
+  task automatic read_status_across_reset(input logic [31:0] last_copy, input string what);
+    logic [31:0] value;
+    bit error;
+    int copies;
+    int errors_seen;
+
+    copies = 0;
+    errors_seen = 0;
+    forever begin
+      apb_transfer(1'b0, ADDRESS_STATUS, 32'd0, value, error);
+      if (error) begin
+        errors_seen++;
+      end else if (errors_seen == 0) begin
+        copies++;
+        if (value !== last_copy) begin
+          fail($sformatf("%s: STATUS %08h before the clear, last copy %08h", what, value,
+                         last_copy));
+        end
+      end else begin
+        break;
+      end
+      if (copies + errors_seen > 12) begin
+        fail($sformatf("%s: %0d copies and %0d pslverr answers, and no clean read", what, copies,
+                       errors_seen));
+        return;
+      end
+    end
+    if (errors_seen == 0) begin
+      fail($sformatf("%s: no read answered pslverr", what));
+    end else if (value !== 32'd0) begin
+      fail($sformatf("%s: STATUS %08h in the first read after the clear, expected 0", what,
+                     value));
+    end
+    note($sformatf("%s: %0d copies, %0d pslverr answers, then STATUS %08h", what, copies,
+                   errors_seen, value));
+  endtask
+
+  // Core reset while STATUS reads 0x2
+  task automatic run_starved_reset();
+    load_case(case_request == "" ? "clean" : case_request);
+    reset_both();
+    start_traffic();
+
+    // Reset for eight APB cycles, release at a falling edge and read at once
+    wait_words(16);
+    starve_input("before a long core reset");
+    source_on = 1'b0;
+    rst_n = 1'b0;
+    apb_idle(8);
+    @(negedge apb_clk);
+    rst_n = 1'b1;
+    apb_free_time = $realtime;
+    source_restart = 1'b1;
+    sink_restart = 1'b1;
+    read_status_across_reset(32'd0, "long core reset");
+    repeat (400) @(negedge clk);
+    expect_no_symbol("after the long core reset");
+
+    // Pulse rst_n for 10 ns and read one APB cycle later than before
+    start_traffic();
+    wait_words(16);
+    starve_input("before a core reset pulse");
+    apb_idle(1);
+    #7;
+    pulse_core_reset(10.0);
+    read_status_across_reset(STATUS_INPUT_WAIT, "core reset pulse");
+    repeat (400) @(negedge clk);
+    expect_no_symbol("after the core reset pulse");
+
+    // Check the restarted case against the model
+    start_traffic();
+    wait_words(24);
+    apb_expect(ADDRESS_STATUS, 32'd0);
+    note($sformatf("%0d words match the model after the resets", received));
+  endtask
+
+  // Symbols written when the output hold rises, with bit_ready low after a number of words
+  function automatic int hold_symbols(input int words);
+    return BLOCK_SYMBOLS * ((words + RING_WORDS - 8) / 8 + 1) + HOLD_DEPTH;
+  endfunction
+
+  // Let the core run to a stop and check where it stopped and what STATUS says
+  task automatic expect_stop(input int symbols, input logic [31:0] status, input string what);
+    logic [31:0] value;
+    logic [31:0] previous;
+    longint unsigned moved;
+
+    // Poll until the count reaches its stop or has stood still for 200 slots
+    moved = cycle;
+    apb_read(ADDRESS_SYMBOL_COUNT, value);
+    while (value < symbols && cycle - moved < 800) begin
+      previous = value;
+      apb_idle(4);
+      apb_read(ADDRESS_SYMBOL_COUNT, value);
+      if (value != previous) begin
+        moved = cycle;
+      end
+    end
+    repeat (160) @(negedge clk);
+    apb_read(ADDRESS_SYMBOL_COUNT, value);
+    if (value != symbols) begin
+      fail($sformatf("%s: SYMBOL_COUNT stopped at %0d, expected %0d", what, value, symbols));
+    end
+    apb_read(ADDRESS_STATUS, value);
+    if (value !== status) begin
+      fail($sformatf("%s: STATUS %08h, expected %08h", what, value, status));
+    end
+    note($sformatf("%s: stopped at %0d symbols with STATUS %08h, %0d samples, %0d words", what,
+                   symbols, value, sent, received));
+  endtask
+
+  // The output hold rising with the input starved in the same slot decision. The model
+  // gives the first and last sample count at which a stop leaves STATUS at 0x3, for the
+  // holds after hold_words, hold_words + 8 and hold_words + 16 words.
+  task automatic run_hold_window(input int hold_words, input int window_open [3],
+                                 input int window_close [3]);
+    int words;
+
+    if (hold_words <= 0 || window_open[0] <= 0) begin
+      fail("hold_window needs +hold_words and +stop_windows from the model");
+      return;
+    end
+    load_case(case_request == "" ? "workload" : case_request);
+    reset_both();
+    words = hold_words;
+    sink_limit = words;
+    source_limit = window_open[0] - 1;
+    start_traffic();
+
+    // Stop one sample short of the window: the input stops first and no hold rises
+    expect_stop(hold_symbols(words) - 1, STATUS_INPUT_WAIT, "one sample before the window");
+
+    // Stop at the first sample of the window: both bits, and they stay set
+    source_limit = window_open[0];
+    expect_stop(hold_symbols(words), STATUS_BOTH, "window opening");
+    check_stall_rate(50, "window opening");
+    apb_expect(ADDRESS_STATUS, STATUS_BOTH);
+
+    // Return bit_ready first for one block: the hold ends and the core waits for samples
+    words += 8;
+    sink_limit = words;
+    wait_words(words);
+    wait_register(ADDRESS_STATUS, STATUS_INPUT_WAIT, 300, "bit_ready back for one block");
+
+    // Stop at the last sample of the next window: both bits again
+    source_limit = window_close[1];
+    expect_stop(hold_symbols(words), STATUS_BOTH, "window closing");
+
+    // Return the samples first: the input stage is ready and the hold stays
+    source_limit = window_close[2] + 1;
+    wait_register(ADDRESS_STATUS, STATUS_HOLD, 40, "samples back under the hold");
+
+    // Stop one sample past the next window: the hold rises with the input ready
+    words += 8;
+    sink_limit = words;
+    expect_stop(hold_symbols(words), STATUS_HOLD, "one sample after the window");
+
+    // Return both and keep matching the model
+    source_limit = MAX_SAMPLES;
+    sink_limit = MAX_WORDS;
+    wait_register(ADDRESS_STATUS, 32'd0, 400, "both back");
+    wait_words(words + 64);
+    apb_expect(ADDRESS_STATUS, 32'd0);
+    note($sformatf("%0d words match the model after the holds", received));
+  endtask
+
   // Main sequence
   initial begin
     int seed;
+    string windows;
+    int hold_words;
+    int window_open [3];
+    int window_close [3];
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_name));
+    case_request = case_name;
     void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("corrupt_expected=%d", corrupt_expected));
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
+    hold_words = 0;
+    window_open = '{0, 0, 0};
+    window_close = '{0, 0, 0};
+    void'($value$plusargs("hold_words=%d", hold_words));
+    if ($value$plusargs("stop_windows=%s", windows)) begin
+      void'($sscanf(windows, "%d:%d,%d:%d,%d:%d", window_open[0], window_close[0],
+                    window_open[1], window_close[1], window_open[2], window_close[2]));
+    end
     note($sformatf("test %s, core clock period %0.3f ns", test_name, period_ns));
 
     // Let the reset synchronizers settle high first, so the first reset gives them a falling edge
@@ -1443,6 +1839,39 @@
         watchdog_cycles = 20_000;
         run_bit_order();
       end
+      "identifier": begin
+        watchdog_cycles = 20_000;
+        run_identifier();
+      end
+      "no_input": begin
+        watchdog_cycles = 40_000;
+        run_no_input();
+      end
+      "input_starved": begin
+        watchdog_cycles = 20_000;
+        run_input_starved(1'b0);
+      end
+      "input_resumed": begin
+        watchdog_cycles = 40_000;
+        run_input_starved(1'b1);
+      end
+      "starved_reset": begin
+        watchdog_cycles = 40_000;
+        run_starved_reset();
+      end
+      "hold_window": begin
+        watchdog_cycles = 80_000;
+        run_hold_window(hold_words, window_open, window_close);
+      end
+      "input_wait": begin
+        // Every run of release 1.3 in one, for sign-off's limit on the number of runs
+        watchdog_cycles = 200_000;
+        run_identifier();
+        run_no_input();
+        run_input_starved(1'b1);
+        run_starved_reset();
+        run_hold_window(hold_words, window_open, window_close);
+      end
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -3,10 +3,16 @@
 set -u
 
 cd "$(dirname "$0")/.."
-build=build/bench
 period_ns=12.82
+
+# Set BENCH_DIR for another build folder and BENCH_CASES for cases kept elsewhere
+build=${BENCH_DIR:-build/bench}
+cases=${BENCH_CASES:-tests/cases}
 mkdir -p "$build"
 
+# Stop windows of STATUS 0x3 on case workload, from the model's --hold-words 16,24,32
+windows="+hold_words=16 +stop_windows=17147:17148,17275:17276,17403:17404"
+
 # Runs, as they stand in the sign-off configuration
 runs=(
   "+test=workload"
@@ -20,12 +26,23 @@
   "+test=random_gaps +seed=2 +case=clean"
   "+test=reset_pulse"
   "+test=bit_order"
+  "+test=input_wait $windows"
+)
+
+# Parts of input_wait, which run alone only when named
+parts=(
+  "+test=identifier"
+  "+test=no_input"
+  "+test=input_starved"
+  "+test=input_resumed"
+  "+test=starved_reset"
+  "+test=hold_window $windows"
 )
 
 # Pick runs by name, as in: tb/run_bench.sh workload core_reset
 if [ $# -gt 0 ]; then
   selected=()
-  for run in "${runs[@]}"; do
+  for run in "${runs[@]}" "${parts[@]}"; do
     for want in "$@"; do
       case "$run" in
         "+test=$want"*) selected+=("$run") ;;
@@ -56,7 +73,7 @@
   start=$(date +%s.%N)
   # Drop the SRAM models' access messages, which sign-off turns off
   # shellcheck disable=SC2086
-  "$build/obj/toadflax_tb" $run "+period_ns=$period_ns" 2>&1 \
+  "$build/obj/toadflax_tb" $run "+cases=$cases" "+period_ns=$period_ns" 2>&1 \
     | grep -v -e ' Reading .*addr' -e ' Writing .*addr' > "$log"
   status=${PIPESTATUS[0]}
   seconds=$(echo "$(date +%s.%N) - $start" | bc)
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -106,12 +106,72 @@
                                             4k + 1 from word 16 on must also equal 0x0002 and 0x1EB4,
                                             constants of the testbench, so the bit order is not
                                             checked through the model's own packing alone.
+``+test=input_wait``                        The parts below in one run, with the stop windows of
+                                            case ``workload`` as the model gives them. Sign-off takes
+                                            twelve runs at most, so they share one.
 ==========================================  ==========================================================
 
 Every case that runs to its end also reads the status registers once the input has run
 out. SYMBOL_COUNT must be within 8 symbols of the symbols that the model ran, BEST_METRIC,
 CARRIER_FREQ, TIMING_FREQ and INDEX_CORRECTIONS must be values that the model held near
-that symbol, and BLOCK_COUNT must equal the blocks received.
+that symbol, BLOCK_COUNT must equal the blocks received, and STATUS must read 0x2.
+
+Input wait and identifier
+-------------------------
+
+The parts of ``input_wait`` run alone when you name them to ``tb/run_bench.sh``.
+
+=====================  ===============================================================
+Part                   Checks
+=====================  ===============================================================
+``identifier``         ID reads 0x54460101 after both resets, in a core reset alone
+                       and after an APB reset, and a write to it fails and changes
+                       nothing.
+``no_input``           Case ``clean``. STATUS, STALL_COUNT and SYMBOL_COUNT stay 0 for
+                       500 slots with no samples and again with six (one short of a
+                       slot), after the first reset and after a core reset that comes
+                       while the input is starved. The restarted case then matches the
+                       model.
+``input_starved``      Case ``clean``. The source stops after 16 words. STATUS reads
+                       0x2, STALL_COUNT rises by one a slot (within 8 over 100 slots),
+                       SYMBOL_COUNT stands still and IRQ_STATUS[1] stays 0.
+``input_resumed``      The same three times, at stops of either sample parity, each
+                       followed by the samples' return. STATUS reads 0 again, no
+                       further slot is lost, and the whole case matches the model.
+``starved_reset``      A core reset while STATUS reads 0x2, once for eight APB cycles
+                       and once as a 10 ns pulse. STATUS is read back to back from the
+                       release. Reads before the APB side sees the reset return 0x2,
+                       reads during the clear answer ``apb_pslverr``, and the first
+                       read after the clear must read 0, because it can come before
+                       the core's first new snapshot. No slot is then lost until the
+                       samples return.
+``hold_window``        Case ``workload`` with ``bit_ready`` low after 16 words and the
+                       source stopped at the sample counts below.
+=====================  ===============================================================
+
+With W words taken, a multiple of 8, the output hold rises when the decision words
+written reach 64 b + 248, where b = (W + 1016) / 8 + 1 is the first block that the full
+ring keeps out. The model gives, for each W, the first and the last sample count at
+which a stopped input leaves STATUS at 0x3. ``hold_window`` stops the input at the edges
+of these windows:
+
+=====================================  =====  ============  ======
+Stop                                   W      SYMBOL_COUNT  STATUS
+=====================================  =====  ============  ======
+first sample of the window, less one   16     8567          0x2
+first sample of the window             16     8568          0x3
+last sample of the window              24     8632          0x3
+last sample of the window, plus one    32     8696          0x1
+=====================================  =====  ============  ======
+
+Between these stops ``bit_ready`` returns first for one block, after which STATUS must
+read 0x2 once the hold ends, and then the samples return first, after which STATUS must
+read 0x1. Both bits must stay set for 50 slots after the second stop. At the end both
+return, STATUS reads 0 and 64 more words match the model. The windows stand in the
+``input_wait`` run of ``design.json`` and in ``tb/run_bench.sh``. After a change to the
+model or to case ``workload``, renew them from::
+
+    python3 model/toadflax_model.py --input tests/cases/workload.in --hold-words 16,24,32
 
 Status reads
 ------------
@@ -145,7 +205,8 @@
 
 The script builds with Verilator under ``build/bench/`` and writes each run's log
 there. It prints each run's result, time and figures, and ends with a line such as
-``11 passed, 0 failed``. It exits non-zero on any failure.
+``12 passed, 0 failed``. It exits non-zero on any failure. ``BENCH_DIR`` sets another
+build folder and ``BENCH_CASES`` another folder of cases.
 
 The files of the build are listed in ``tb/bench.f``. The RTL and the SRAM models from
 the PDK are found by module name, and the clock gate cell takes the behavioural model in
@@ -205,3 +266,12 @@
 The testbench cannot see the path metrics, so the spread of the 32 metrics over the long
 locked run is checked only through the output words and BEST_METRIC reads against the
 model.
+
+Near the holds of ``hold_window`` every symbol takes two samples. The windows therefore
+cannot tell the schedule of the specification (slot j takes the samples of symbol j + 1
+and writes the decision word of symbol j - 3) from one in which both happen a slot
+later. The coincidence is reached on one case and at one sample rate only.
+
+``starved_reset`` proves the clear of STATUS[1] only if its first clean read comes
+before the core's first snapshot after the reset. The testbench cannot see which came
+first, so it reads at two phases against the end of the clear.
