// Sequencer testbench
`timescale 1ns / 1ps

module sequencer_tb;

  localparam real PERIOD_NS = 12.82;

  // Clock and stimulus
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic input_ready = 1'b0;
  logic output_hold = 1'b0;
  logic idle_request = 1'b0;

  always #(PERIOD_NS / 2.0) clk = !clk;

  logic [1:0]  slot_cycle;
  logic        slot_run;
  logic        slot_idle;
  logic        stall_event;
  logic        input_wait;
  logic [31:0] stall_count;

  symbol_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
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

  // Reference state
  string phase = "power-up";
  int errors = 0;
  int decisions = 0;
  bit started = 1'b0;
  bit run_next = 1'b0;
  int counted = 0;
  int waits = 0;
  int coincidences = 0;
  int held_ready = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[%9.3f us] sequencer_tb: FAIL %s (%s, decision %0d)", $realtime / 1000.0, message,
               phase, decisions);
    end
  endtask

  // Check every edge: input_wait loads only at the decision in cycle 3, and is 0 in reset
  always @(posedge clk) begin
    logic decision;
    logic ready;
    logic hold;
    logic idle;
    logic held_wait;
    logic expected;

    decision = rst_n && slot_cycle == 2'd3;
    ready = input_ready;
    hold = output_hold;
    idle = idle_request;
    held_wait = input_wait;
    #1;
    if (!rst_n) begin
      if (input_wait !== 1'b0 || stall_count !== 32'd0) begin
        fail($sformatf("input_wait %b and STALL_COUNT %0d in reset", input_wait, stall_count));
      end
    end else if (decision) begin
      decisions++;
      expected = started && !ready;
      if (input_wait !== expected) begin
        if (input_wait === 1'b1 && !started) begin
          fail("input_wait set before the first symbol");
        end else if (input_wait === 1'b1 && hold) begin
          fail("input_wait set by the output hold with the input stage ready");
        end else if (input_wait === 1'b1) begin
          fail("input_wait set with the input stage ready");
        end else if (hold) begin
          fail($sformatf("input_wait is %b with the input stage not ready under the output hold",
                         input_wait));
        end else begin
          fail($sformatf("input_wait is %b with the input stage not ready", input_wait));
        end
      end

      // Count lost slots, waits and coincidences
      if (started && !(ready && !hold) && !idle) begin
        counted++;
      end
      if (expected) begin
        waits++;
      end
      if (expected && hold) begin
        coincidences++;
      end
      if (started && ready && hold) begin
        held_ready++;
      end
      run_next = ready && !hold && !idle;
      if (run_next) begin
        started = 1'b1;
      end
    end else if (input_wait !== held_wait) begin
      fail($sformatf("input_wait moved from %b to %b in cycle %0d", held_wait, input_wait,
                     slot_cycle == 2'd0 ? 3 : slot_cycle - 1));
    end
  end

  // Check that a slot decided to run does run
  always @(negedge clk) begin
    if (rst_n && slot_cycle == 2'd0 && run_next && slot_run !== 1'b1) begin
      fail("a slot decided with the input ready and no hold did not run");
    end
  end

  // Check the reset as it asserts, before any clock edge
  always @(negedge rst_n) begin
    #1;
    if (input_wait !== 1'b0) begin
      fail($sformatf("input_wait is %b as rst_n asserts", input_wait));
    end
  end

  // Drive one slot: input_ready and output_hold as seen at the decision, with other
  // values in the cycles before it when noise is set
  task automatic drive_slot(input bit ready, input bit hold, input bit idle = 1'b0,
                            input bit noise = 1'b0);
    while (slot_cycle != 2'd0) begin
      @(negedge clk);
    end
    for (int c = 0; c < 3; c++) begin
      input_ready = noise ? 1'($urandom_range(0, 1)) : ready;
      output_hold = noise ? 1'($urandom_range(0, 1)) : hold;
      idle_request = noise ? 1'($urandom_range(0, 1)) : idle;
      @(negedge clk);
    end
    input_ready = ready;
    output_hold = hold;
    idle_request = idle;
    @(negedge clk);
  endtask

  // Reset in mid-slot, with the reference cleared
  task automatic core_reset(input int cycles);
    @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    started = 1'b0;
    run_next = 1'b0;
    counted = 0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Compare STALL_COUNT once the last decided slot has passed
  task automatic check_count(input string what);
    repeat (3) drive_slot(1'b1, 1'b0);
    if (stall_count !== 32'(counted)) begin
      fail($sformatf("%s: STALL_COUNT %0d, %0d slots lost", what, stall_count, counted));
    end
  endtask

  task automatic expect_wait(input bit expected, input string what);
    if (input_wait !== expected) begin
      fail($sformatf("%s: input_wait is %b, expected %b", what, input_wait, expected));
    end
  endtask

  initial begin
    int slots;
    int seed_waits;
    int seed_coincidences;

    if (!$value$plusargs("slots=%d", slots)) begin
      slots = 4000;
    end

    // Reset from an unknown state
    #2;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    $display("sequencer_tb: reset done");

    // Hold off the first symbol: input not ready, or ready under the hold
    phase = "before the first symbol";
    for (int slot = 0; slot < 400; slot++) begin
      if ($urandom_range(0, 3) == 0) begin
        drive_slot(1'b1, 1'b1, 1'b0, 1'b1);
      end else begin
        drive_slot(1'b0, 1'($urandom_range(0, 1)), 1'b0, 1'b1);
      end
    end
    expect_wait(1'b0, phase);
    check_count(phase);
    $display("sequencer_tb: %0d decisions before the first symbol, input_wait stayed 0",
             decisions);

    // Drive the coincidence and each input alone
    phase = "directed";
    drive_slot(1'b1, 1'b0);
    drive_slot(1'b1, 1'b0);
    drive_slot(1'b0, 1'b1);
    expect_wait(1'b1, "input not ready with the hold at the same decision");
    drive_slot(1'b0, 1'b1);
    expect_wait(1'b1, "both again");
    drive_slot(1'b1, 1'b1);
    expect_wait(1'b0, "input ready under the hold");
    drive_slot(1'b0, 1'b0);
    expect_wait(1'b1, "input not ready without the hold");
    drive_slot(1'b0, 1'b1);
    expect_wait(1'b1, "hold added");
    drive_slot(1'b0, 1'b0);
    expect_wait(1'b1, "hold gone, input still not ready");
    drive_slot(1'b1, 1'b0);
    expect_wait(1'b0, "input ready again");
    check_count(phase);
    $display("sequencer_tb: directed slots done, STALL_COUNT %0d", stall_count);

    // Reset with input_wait set, then starve: nothing may count
    phase = "reset with input_wait set";
    drive_slot(1'b0, 1'b0);
    expect_wait(1'b1, "before the reset");
    core_reset(3);
    phase = "before the first symbol after a reset";
    for (int slot = 0; slot < 200; slot++) begin
      drive_slot(1'b0, 1'($urandom_range(0, 1)), 1'b0, 1'b1);
    end
    expect_wait(1'b0, phase);
    check_count(phase);
    drive_slot(1'b0, 1'b0);
    expect_wait(1'b1, "first starved slot after the restart");
    check_count("restart");
    $display("sequencer_tb: reset cleared input_wait and the start, STALL_COUNT %0d",
             stall_count);

    // Drive random slots with idle requests, holds and noise
    phase = "random";
    seed_waits = waits;
    seed_coincidences = coincidences;
    for (int slot = 0; slot < slots; slot++) begin
      bit ready;
      bit hold;
      ready = $urandom_range(0, 99) < 60;
      hold = $urandom_range(0, 99) < 30;
      drive_slot(ready, hold, 1'($urandom_range(0, 99) < 10), 1'($urandom_range(0, 1)));
      if (slot % 1000 == 999) begin
        $display("sequencer_tb: %0d random slots, %0d with input_wait set, %0d of them held",
                 slot + 1, waits - seed_waits, coincidences - seed_coincidences);
      end
    end
    if (coincidences - seed_coincidences < 10 || held_ready < 10) begin
      fail($sformatf("only %0d coincidences and %0d held slots with the input ready", coincidences,
                     held_ready));
    end

    // Reset in random traffic and count again
    phase = "reset after random slots";
    core_reset(1);
    repeat (50) drive_slot(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)));
    check_count(phase);

    $display("sequencer_tb: %0d decisions, %0d with input_wait set, %0d with the hold as well",
             decisions, waits, coincidences);
    if (errors == 0) begin
      $display("sequencer_tb: PASS");
    end else begin
      $display("sequencer_tb: FAIL %0d errors", errors);
      $fatal(1, "sequencer_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 200_000);
    $display("sequencer_tb: FAIL watchdog");
    $fatal(1, "sequencer_tb watchdog");
  end

endmodule
