`timescale 1ns / 1ps
// Scan shift testbench
module scan_shift_tb;

  // Chains 0 to 7 shift on clk, chain 8 on apb_clk
  localparam int CHAINS = 9;
  localparam int APB_CHAIN = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int WALKING_BITS = 64;
  localparam int PATTERN_MARGIN = 32;
  localparam int MIN_MATCH = 64;
  localparam real PERIOD_NS = 40.0;
  localparam real APB_OFFSET_NS = 10.0;

  // Clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(APB_OFFSET_NS);
    forever begin
      #(PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  // Device under test, in shift mode with the resets released
  logic        rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        s_axis_tready;
  logic [15:0] bit_data;
  logic        bit_valid;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  toadflax_demod dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .bit_data      (bit_data),
    .bit_valid     (bit_valid),
    .bit_ready     (1'b0),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain lengths and polarities from the netlist
  int  lengths [CHAINS];
  bit  inverted [CHAINS];
  int  pattern_bits [CHAINS];
  int  seed = 1;
  logic pattern [CHAINS][MAX_CYCLES + 1];
  logic captured [CHAINS][MAX_CYCLES + 1];
  int  failures = 0;

  function automatic string clock_name(int chain);
    if (chain == APB_CHAIN) begin
      return "apb_clk";
    end
    return "core_clk";
  endfunction

  function automatic string port_name(bit apb);
    if (apb) begin
      return "apb_clk";
    end
    return "clk";
  endfunction

  // Read the chain list from plusargs
  task automatic read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain])) begin
        $display("SCAN FAIL chain %0d: no +length_%0d given", chain, chain);
        failures++;
        lengths[chain] = 1;
      end
      flag = 0;
      void'($value$plusargs($sformatf("invert_%0d=%%d", chain), flag));
      inverted[chain] = flag != 0;
      pattern_bits[chain] = lengths[chain] + PATTERN_MARGIN;
      if (2 * lengths[chain] + PATTERN_MARGIN > MAX_CYCLES) begin
        $display("SCAN FAIL chain %0d: length %0d is beyond the testbench's %0d cycles",
                 chain, lengths[chain], MAX_CYCLES);
        $fatal(1, "chain too long");
      end
    end
    void'($value$plusargs("seed=%d", seed));
  endtask

  // Walking one, walking zero, then random bits
  task automatic make_patterns();
    int unused;
    unused = $urandom(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 1; position <= MAX_CYCLES; position++) begin
        int index;
        index = position - 1;
        if (position > pattern_bits[chain]) begin
          pattern[chain][position] = 1'b0;
        end else if (index < WALKING_BITS) begin
          pattern[chain][position] = (index % 8) == ((index / 8) % 8);
        end else if (index < 2 * WALKING_BITS) begin
          pattern[chain][position] = (index % 8) != ((index / 8) % 8);
        end else begin
          pattern[chain][position] = $urandom_range(1, 0) == 1;
        end
      end
    end
  endtask

  // Shift one domain's chains, one bit a cycle, and record scan_out after each edge
  task automatic shift_domain(input bit apb);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == APB_CHAIN) == apb && lengths[chain] + pattern_bits[chain] > cycles) begin
        cycles = lengths[chain] + pattern_bits[chain];
      end
    end
    $display("SCAN shifting %0d cycles on %s", cycles, port_name(apb));

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == APB_CHAIN) == apb) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      if (apb) begin
        @(posedge apb_clk);
        @(negedge apb_clk);
      end else begin
        @(posedge clk);
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == APB_CHAIN) == apb) begin
          captured[chain][cycle] = scan_out[chain];
        end
      end
      if (cycle % 200 == 0) begin
        $display("SCAN %s cycle %0d of %0d", port_name(apb), cycle, cycles);
      end
    end
  endtask

  // Latency at which the pattern comes out whole, or 0 when it never does
  function automatic int find_latency(int chain, int cycles);
    for (int latency = 1; latency <= cycles - MIN_MATCH + 1; latency++) begin
      bit matched;
      matched = 1'b1;
      for (int cycle = latency; cycle <= cycles && cycle - latency + 1 <= pattern_bits[chain]; cycle++) begin
        if (captured[chain][cycle] !== (pattern[chain][cycle - latency + 1] ^ inverted[chain])) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        return latency;
      end
    end
    return 0;
  endfunction

  // Compare every chain's output with its pattern, delayed by the chain's length
  task automatic check_chain(int chain);
    int length;
    int wrong;
    int unknown;
    int first_wrong;
    int latency;
    logic expected;
    length = lengths[chain];
    wrong = 0;
    unknown = 0;
    first_wrong = 0;
    for (int cycle = length; cycle < length + pattern_bits[chain]; cycle++) begin
      expected = pattern[chain][cycle - length + 1] ^ inverted[chain];
      if (captured[chain][cycle] !== expected) begin
        wrong++;
        if (captured[chain][cycle] !== 1'b0 && captured[chain][cycle] !== 1'b1) begin
          unknown++;
        end
        if (first_wrong == 0) begin
          first_wrong = cycle;
        end
      end
    end

    if (wrong == 0) begin
      $display("SCAN chain %0d %s length %0d bits %0d PASS", chain, clock_name(chain), length,
               pattern_bits[chain]);
    end else begin
      failures++;
      latency = find_latency(chain, length + pattern_bits[chain]);
      $display("SCAN chain %0d %s length %0d bits %0d FAIL: %0d wrong (%0d unknown), first at cycle %0d",
               chain, clock_name(chain), length, pattern_bits[chain], wrong, unknown, first_wrong);
      if (latency > 0) begin
        $display("SCAN chain %0d: the pattern comes out after %0d cycles instead of %0d",
                 chain, latency, length);
      end else begin
        $display("SCAN chain %0d: the pattern never comes out whole", chain);
      end
    end
  endtask

  initial begin
    read_chains();
    make_patterns();

    // Run both domains side by side
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
