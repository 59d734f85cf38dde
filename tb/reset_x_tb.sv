`timescale 1ns / 1ps
// Reset and unknown-state testbench
module reset_x_tb;

  localparam real CORE_PERIOD_NS = 12.82;
  localparam real APB_PERIOD_NS = 40.0;
  localparam int MAX_SAMPLES = 1 << 13;
  localparam int REPORT_LIMIT = 10;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_SYMBOL_COUNT = 12'h024;
  localparam logic [11:0] ADDRESS_BEST_METRIC = 12'h028;
  localparam logic [11:0] ADDRESS_STALL_COUNT = 12'h03C;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h100;

  // Clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // Inputs start unknown, like everything else
  logic        rst_n;
  logic        apb_rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [15:0] bit_data;
  logic        bit_valid;
  logic        bit_ready;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  toadflax_demod dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .bit_data      (bit_data),
    .bit_valid     (bit_valid),
    .bit_ready     (bit_ready),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Check state
  bit checking = 1'b0;
  int failures = 0;
  int core_checks = 0;
  int apb_checks = 0;
  int words = 0;
  int reads = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("RESETX FAIL at %0t: %s", $realtime, message);
    end else if (failures == REPORT_LIMIT + 1) begin
      $display("RESETX further failures are counted, not shown");
    end
  endtask

  function automatic bit known(logic [31:0] value);
    return !$isunknown(value);
  endfunction

  // Core outputs, once a cycle
  always @(negedge clk) begin
    #2;
    if (checking) begin
      core_checks++;
      if (rst_n === 1'b0) begin
        if (s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready is %b in the core reset", s_axis_tready));
        end
        if (bit_valid !== 1'b0) begin
          fail($sformatf("bit_valid is %b in the core reset", bit_valid));
        end
      end else begin
        if (!known(s_axis_tready)) begin
          fail($sformatf("s_axis_tready is %b", s_axis_tready));
        end
        if (!known(bit_valid)) begin
          fail($sformatf("bit_valid is %b", bit_valid));
        end else if (bit_valid && !known(bit_data)) begin
          fail($sformatf("bit_data is %h while bit_valid is high", bit_data));
        end
      end
    end
  end

  // APB outputs, once a cycle
  always @(negedge apb_clk) begin
    #2;
    if (checking) begin
      apb_checks++;
      if (apb_rst_n === 1'b0) begin
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || irq !== 1'b0) begin
          fail($sformatf("apb_pready %b, apb_pslverr %b, irq %b in the APB reset", apb_pready,
                         apb_pslverr, irq));
        end
      end else begin
        if (!known(apb_pready)) begin
          fail($sformatf("apb_pready is %b", apb_pready));
        end
        if (!known(apb_pslverr)) begin
          fail($sformatf("apb_pslverr is %b", apb_pslverr));
        end
        if (!known(irq)) begin
          fail($sformatf("irq is %b", irq));
        end
      end
    end
  end

  // Sample stream from a case, driven on the falling edge
  logic [31:0] samples [MAX_SAMPLES];
  int sample_count = 0;
  int sample_index = 0;
  bit streaming = 1'b0;
  bit accepting = 1'b0;
  int ready_cycle = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (accepting) begin
        sample_index++;
      end
      s_axis_tvalid = streaming && sample_index < sample_count;
      s_axis_tdata = s_axis_tvalid ? samples[sample_index] : 32'd0;

      // Hold the sink back one cycle in five
      ready_cycle++;
      bit_ready = ready_cycle % 5 != 0;
      #1;
      accepting = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
      if (bit_valid === 1'b1 && bit_ready) begin
        words++;
      end
    end
  end

  // APB access, completed on the first edge with apb_pready
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    for (int wait_cycle = 0; wait_cycle < 16; wait_cycle++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    if (apb_pready !== 1'b1) begin
      fail($sformatf("access to 0x%03h never completed", address));
    end else if (!write && !known(apb_prdata)) begin
      fail($sformatf("read of 0x%03h returned %h", address, apb_prdata));
    end
    reads += !write;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic register_traffic();
    apb_access(1'b0, ADDRESS_ID, 32'd0);
    apb_access(1'b1, ADDRESS_IRQ_ENABLE, 32'h3);
    apb_access(1'b0, ADDRESS_CTRL, 32'd0);
    apb_access(1'b0, ADDRESS_STATUS, 32'd0);
    apb_access(1'b0, ADDRESS_SYMBOL_COUNT, 32'd0);
    apb_access(1'b0, ADDRESS_BEST_METRIC, 32'd0);
    apb_access(1'b0, ADDRESS_STALL_COUNT, 32'd0);
    apb_access(1'b0, ADDRESS_IRQ_STATUS, 32'd0);
    apb_access(1'b0, ADDRESS_UNMAPPED, 32'd0);
    apb_access(1'b1, ADDRESS_ID, 32'hFFFF_FFFF);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    string sample_file;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("samples=%s", sample_file)) begin
      $fatal(1, "RESETX FAIL: no +samples= file given");
    end
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      samples[i] = 32'hxxxx_xxxx;
    end
    $readmemh(sample_file, samples);
    while (sample_count < MAX_SAMPLES && known(samples[sample_count])) begin
      sample_count++;
    end
    if (sample_count == 0) begin
      $fatal(1, "RESETX FAIL: no samples in %s", sample_file);
    end

    // Assert both resets out of the unknown start
    #25;
    $display("RESETX asserting both resets at %0t", $realtime);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    bit_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    #1;
    checking = 1'b1;
    core_cycles(16);

    // Release both away from the clock edges, then idle
    #3;
    rst_n = 1'b1;
    #17;
    apb_rst_n = 1'b1;
    $display("RESETX released both resets at %0t", $realtime);
    core_cycles(200);

    // Traffic on both ports
    $display("RESETX traffic from %0t, %0d samples", $realtime, sample_count);
    streaming = 1'b1;
    register_traffic();
    core_cycles(2500);
    register_traffic();

    // Core reset alone in mid-traffic
    $display("RESETX core reset alone at %0t", $realtime);
    @(negedge clk);
    rst_n = 1'b0;
    fork
      core_cycles(10);
      apb_access(1'b0, ADDRESS_SYMBOL_COUNT, 32'd0);
    join
    #3;
    rst_n = 1'b1;
    core_cycles(600);

    // APB reset alone in mid-traffic
    $display("RESETX APB reset alone at %0t", $realtime);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #7;
    apb_rst_n = 1'b1;
    register_traffic();
    core_cycles(600);

    // Idle to the end
    streaming = 1'b0;
    core_cycles(300);
    $display("RESETX %0d core and %0d APB cycles checked, %0d reads, %0d bit words, %0d samples taken",
             core_checks, apb_checks, reads, words, sample_index);
    if (words == 0) begin
      fail("no bit word came out, so bit_data went unchecked");
    end
    if (failures == 0) begin
      $display("RESETX PASS");
    end else begin
      $display("RESETX FAIL: %0d checks failed", failures);
      $fatal(1, "unknown or wrong control outputs");
    end
    $finish;
  end

endmodule
