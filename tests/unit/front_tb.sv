// Front end and tracking loops testbench
module front_tb;

  import toadflax_tables_pkg::*;

  localparam int MAX_SYMBOLS = 8192;
  localparam int LATENCY_BOUND = 56;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = ~clk;

  // Sample port
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;

  // Sequencer
  logic [1:0]  slot_cycle;
  logic        slot_run;
  logic        slot_idle;
  logic        input_ready;
  logic        output_hold;
  logic        idle_request;
  logic        stall_event;
  logic [31:0] stall_count;

  // Between the units
  logic [15:0] carrier_step;
  logic [13:0] timing_step;
  logic        index_repeat;
  logic [9:0]  bmu_sample0_i;
  logic [9:0]  bmu_sample0_q;
  logic [9:0]  bmu_sample1_i;
  logic [9:0]  bmu_sample1_q;
  logic        bmu_index5;
  logic        bmu_repeat;
  logic [10:0] bmu_magnitude;
  logic [11:0] det_sample0_i;
  logic [11:0] det_sample0_q;
  logic [11:0] det_sample1_i;
  logic [11:0] det_sample1_q;

  // Trellis side, replayed from the model
  logic [1:0]  track_code;
  logic [4:0]  track_phase;
  logic        track_index5;
  logic        track_valid;
  logic [15:0] best_metric;

  // Control
  logic        carrier_enable;
  logic        timing_enable;
  logic        index_enable;
  logic [3:0]  carrier_kp;
  logic [3:0]  carrier_ki;
  logic [3:0]  timing_kp;
  logic [3:0]  timing_ki;
  logic [23:0] index_threshold;

  // Loop status
  logic [23:0] carrier_freq;
  logic [23:0] timing_freq;
  logic [15:0] index_corrections;
  logic        index_event;

  // Sample memories
  logic        sample_a_request;
  logic        sample_a_write;
  logic [8:0]  sample_a_address;
  logic [31:0] sample_a_write_data;
  logic [31:0] sample_a_read_data;
  logic        sample_b_request;
  logic        sample_b_write;
  logic [8:0]  sample_b_address;
  logic [31:0] sample_b_write_data;
  logic [31:0] sample_b_read_data;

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
    .stall_count  (stall_count)
  );

  input_stage u_input (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .slot_cycle          (slot_cycle),
    .slot_run            (slot_run),
    .input_ready         (input_ready),
    .carrier_step        (carrier_step),
    .timing_step         (timing_step),
    .index_repeat        (index_repeat),
    .bmu_sample0_i       (bmu_sample0_i),
    .bmu_sample0_q       (bmu_sample0_q),
    .bmu_sample1_i       (bmu_sample1_i),
    .bmu_sample1_q       (bmu_sample1_q),
    .bmu_index5          (bmu_index5),
    .bmu_repeat          (bmu_repeat),
    .bmu_magnitude       (bmu_magnitude),
    .det_sample0_i       (det_sample0_i),
    .det_sample0_q       (det_sample0_q),
    .det_sample1_i       (det_sample1_i),
    .det_sample1_q       (det_sample1_q),
    .sample_a_request    (sample_a_request),
    .sample_a_write      (sample_a_write),
    .sample_a_address    (sample_a_address),
    .sample_a_write_data (sample_a_write_data),
    .sample_a_read_data  (sample_a_read_data),
    .sample_b_request    (sample_b_request),
    .sample_b_write      (sample_b_write),
    .sample_b_address    (sample_b_address),
    .sample_b_write_data (sample_b_write_data),
    .sample_b_read_data  (sample_b_read_data)
  );

  loops u_loops (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .slot_cycle        (slot_cycle),
    .slot_run          (slot_run),
    .track_code        (track_code),
    .track_cos         (PROJ_C[track_phase]),
    .track_sin         (PROJ_S[track_phase]),
    .track_index5      (track_index5),
    .track_valid       (track_valid),
    .best_metric       (best_metric),
    .bmu_magnitude     (bmu_magnitude),
    .det_sample0_i     (det_sample0_i),
    .det_sample0_q     (det_sample0_q),
    .det_sample1_i     (det_sample1_i),
    .det_sample1_q     (det_sample1_q),
    .carrier_enable    (carrier_enable),
    .timing_enable     (timing_enable),
    .index_enable      (index_enable),
    .carrier_kp        (carrier_kp),
    .carrier_ki        (carrier_ki),
    .timing_kp         (timing_kp),
    .timing_ki         (timing_ki),
    .index_threshold   (index_threshold),
    .carrier_step      (carrier_step),
    .timing_step       (timing_step),
    .index_repeat      (index_repeat),
    .carrier_freq      (carrier_freq),
    .timing_freq       (timing_freq),
    .index_corrections (index_corrections),
    .index_event       (index_event)
  );

  sram_32x512 u_sample_mem_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .request    (sample_a_request),
    .write      (sample_a_write),
    .address    (sample_a_address),
    .write_data (sample_a_write_data),
    .read_data  (sample_a_read_data)
  );

  sram_32x512 u_sample_mem_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .request    (sample_b_request),
    .write      (sample_b_write),
    .address    (sample_b_address),
    .write_data (sample_b_write_data),
    .read_data  (sample_b_read_data)
  );

  // Model traces and input
  int symbols_expected;
  int samples_total;
  logic [31:0] samples [4 * MAX_SYMBOLS];

  logic        sym_index5 [MAX_SYMBOLS];
  logic        sym_repeat [MAX_SYMBOLS];
  logic [15:0] sym_omega [MAX_SYMBOLS];
  logic [13:0] sym_delta [MAX_SYMBOLS];

  logic [15:0] out_mu [2 * MAX_SYMBOLS];
  logic [11:0] out_y_i [2 * MAX_SYMBOLS];
  logic [11:0] out_y_q [2 * MAX_SYMBOLS];
  logic [15:0] out_theta [2 * MAX_SYMBOLS];
  logic [11:0] out_r_i [2 * MAX_SYMBOLS];
  logic [11:0] out_r_q [2 * MAX_SYMBOLS];

  logic [9:0]  bmu_u [MAX_SYMBOLS][4];

  logic [8:0]  mem_write_address [MAX_SYMBOLS];
  logic [31:0] mem_data [MAX_SYMBOLS][2];
  logic [8:0]  mem_read_address [MAX_SYMBOLS];
  logic [31:0] mem_read [MAX_SYMBOLS][2];

  logic [15:0] idx_best [MAX_SYMBOLS];
  logic [23:0] idx_window [MAX_SYMBOLS];
  logic [16:0] idx_magnitude [MAX_SYMBOLS];
  logic [1:0]  idx_holdoff [MAX_SYMBOLS];
  logic        idx_correction [MAX_SYMBOLS];
  logic [15:0] idx_corrections [MAX_SYMBOLS];

  logic        trk_valid [MAX_SYMBOLS];
  logic [1:0]  trk_code [MAX_SYMBOLS];
  logic [4:0]  trk_phase [MAX_SYMBOLS];
  logic        trk_index5 [MAX_SYMBOLS];

  logic        det_valid [MAX_SYMBOLS];
  logic [11:0] det_e0 [MAX_SYMBOLS];
  logic [11:0] det_e1 [MAX_SYMBOLS];
  logic [12:0] det_ec [MAX_SYMBOLS];
  logic [13:0] det_et [MAX_SYMBOLS];
  logic [23:0] det_freq [MAX_SYMBOLS];
  logic [23:0] det_period [MAX_SYMBOLS];
  logic [15:0] det_omega [MAX_SYMBOLS];
  logic [13:0] det_delta [MAX_SYMBOLS];

  string trace_dir;
  string input_path;

  task automatic load_traces();
    int fd;
    int status;
    int j;
    logic [31:0] f [16];

    // Read the input samples
    fd = $fopen(input_path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", input_path);
    end
    samples_total = 0;
    while (!$feof(fd) && samples_total < 4 * MAX_SYMBOLS) begin
      status = $fscanf(fd, "%h\n", f[0]);
      if (status != 1) begin
        break;
      end
      samples[samples_total] = f[0];
      samples_total++;
    end
    $fclose(fd);

    // Read the symbol indices and steps
    fd = open_trace("symbol.hex");
    symbols_expected = 0;
    while (!$feof(fd)) begin
      status = $fscanf(fd, "%h %h %h %h %h\n", f[0], f[1], f[2], f[3], f[4]);
      if (status != 5) begin
        break;
      end
      j = int'(f[0]);
      sym_index5[j] = f[1][0];
      sym_repeat[j] = f[2][0];
      sym_omega[j] = f[3][15:0];
      sym_delta[j] = f[4][13:0];
      symbols_expected = j + 1;
    end
    $fclose(fd);

    // Read the interpolator outputs
    fd = open_trace("interp.hex");
    while (!$feof(fd)) begin
      status = $fscanf(fd, "%h %h %h %h %h %h %h %h\n", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7]);
      if (status != 8) begin
        break;
      end
      j = int'(f[0]);
      out_mu[j] = f[2][15:0];
      out_y_i[j] = f[3][11:0];
      out_y_q[j] = f[4][11:0];
      out_theta[j] = f[5][15:0];
      out_r_i[j] = f[6][11:0];
      out_r_q[j] = f[7][11:0];
    end
    $fclose(fd);

    // Read the BMU samples
    fd = open_trace("bmu_samples.hex");
    while (!$feof(fd)) begin
      status = $fscanf(fd, "%h %h %h %h %h %h\n", f[0], f[1], f[2], f[3], f[4], f[5]);
      if (status != 6) begin
        break;
      end
      j = int'(f[0]);
      bmu_u[j][0] = f[2][9:0];
      bmu_u[j][1] = f[3][9:0];
      bmu_u[j][2] = f[4][9:0];
      bmu_u[j][3] = f[5][9:0];
    end
    $fclose(fd);

    // Read the sample memory accesses
    fd = open_trace("sample_mem.hex");
    while (!$feof(fd)) begin
      status = $fscanf(fd, "%h %h %h %h %h %h %h %h\n", f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7]);
      if (status != 8) begin
        break;
      end
      j = int'(f[0]);
      mem_write_address[j] = f[2][8:0];
      mem_data[j][0] = f[3];
      mem_data[j][1] = f[4];
      mem_read_address[j] = f[5][8:0];
      mem_read[j][0] = f[6];
      mem_read[j][1] = f[7];
    end
    $fclose(fd);

    // Read the index loop state
    fd = open_trace("index.hex");
    while (!$feof(fd)) begin
      status = $fscanf(fd, "%h %h %h %h %h %h %h\n", f[0], f[1], f[2], f[3], f[4], f[5], f[6]);
      if (status != 7) begin
        break;
      end
      j = int'(f[0]);
      idx_best[j] = f[1][15:0];
      idx_window[j] = f[2][23:0];
      idx_magnitude[j] = f[3][16:0];
      idx_holdoff[j] = f[4][1:0];
      idx_correction[j] = f[5][0];
      idx_corrections[j] = f[6][15:0];
    end
    $fclose(fd);

    // Read the tracking decisions
    for (int n = 0; n < MAX_SYMBOLS; n++) begin
      trk_valid[n] = 1'b0;
      det_valid[n] = 1'b0;
    end
    fd = open_trace("track.hex");
    while (!$feof(fd)) begin
      status = $fscanf(fd, "%h %h %h %h %h\n", f[0], f[1], f[2], f[3], f[4]);
      if (status != 5) begin
        break;
      end
      j = int'(f[1]);
      trk_valid[j] = 1'b1;
      trk_code[j] = f[2][1:0];
      trk_phase[j] = f[3][4:0];
      trk_index5[j] = f[4][0];
    end
    $fclose(fd);

    // Read the detector and loop filters
    fd = open_trace("detector.hex");
    while (!$feof(fd)) begin
      status = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7],
                       f[8], f[9], f[10], f[11], f[12], f[13], f[14], f[15]);
      if (status != 16) begin
        break;
      end
      j = int'(f[0]);
      det_valid[j] = 1'b1;
      det_e0[j] = f[8][11:0];
      det_e1[j] = f[9][11:0];
      det_ec[j] = f[10][12:0];
      det_et[j] = f[11][13:0];
      det_freq[j] = f[12][23:0];
      det_period[j] = f[13][23:0];
      det_omega[j] = f[14][15:0];
      det_delta[j] = f[15][13:0];
    end
    $fclose(fd);
  endtask

  function automatic int open_trace(input string name);
    int fd;
    string header;
    fd = $fopen({trace_dir, "/", name}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open trace %s/%s", trace_dir, name);
    end
    // Skip the column line
    if ($fgets(header, fd) == 0 || header.substr(0, 1) != "//") begin
      $fatal(1, "trace %s/%s has no column line", trace_dir, name);
    end
    return fd;
  endfunction

  // Read the test settings
  int seed;
  int gap_percent;
  int hold_percent;
  int idle_percent;

  initial begin
    int value;
    if (!$value$plusargs("traces=%s", trace_dir)) begin
      $fatal(1, "missing +traces=DIR");
    end
    if (!$value$plusargs("input=%s", input_path)) begin
      $fatal(1, "missing +input=FILE");
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    gap_percent = 10;
    void'($value$plusargs("gaps=%d", gap_percent));
    hold_percent = 8;
    void'($value$plusargs("holds=%d", hold_percent));
    idle_percent = 3;
    void'($value$plusargs("idles=%d", idle_percent));
    value = 7;
    void'($value$plusargs("ctrl=%d", value));
    carrier_enable = value[0];
    timing_enable = value[1];
    index_enable = value[2];
    value = int'(DEFAULT_CARRIER_KP);
    void'($value$plusargs("kp=%d", value));
    carrier_kp = 4'(value);
    value = int'(DEFAULT_CARRIER_KI);
    void'($value$plusargs("ki=%d", value));
    carrier_ki = 4'(value);
    value = int'(DEFAULT_TIMING_KP);
    void'($value$plusargs("tkp=%d", value));
    timing_kp = 4'(value);
    value = int'(DEFAULT_TIMING_KI);
    void'($value$plusargs("tki=%d", value));
    timing_ki = 4'(value);
    value = int'(DEFAULT_INDEX_THRESHOLD);
    void'($value$plusargs("threshold=%d", value));
    index_threshold = 24'(value);
    value = $urandom(seed);
    load_traces();
    $display("front_tb: %0d samples, %0d model symbols, gaps %0d%%, holds %0d%%, idles %0d%%",
             samples_total, symbols_expected, gap_percent, hold_percent, idle_percent);
  end

  // Pulse the reset
  initial begin
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
  end

  // Send the samples with random gaps
  int sent;

  initial begin
    sent = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (s_axis_tvalid && s_axis_tready) begin
        sent = sent + 1;
      end
      // Hold a sample until it is taken
      if (!s_axis_tvalid || s_axis_tready) begin
        if (sent < samples_total) begin
          s_axis_tvalid <= ($urandom % 100) >= gap_percent;
          s_axis_tdata <= samples[sent];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end else begin
      assert (!s_axis_tready) else $fatal(1, "s_axis_tready high in reset");
    end
  end

  // Request holds and idle slots
  int hold_left;

  initial begin
    hold_left = 0;
    output_hold = 1'b0;
    idle_request = 1'b0;
  end

  always @(posedge clk) begin
    if (slot_cycle == 2'd2) begin
      if (hold_left > 0) begin
        hold_left = hold_left - 1;
      end else if (($urandom % 100) < hold_percent) begin
        hold_left = 1 + ($urandom % 4);
      end
      output_hold <= (hold_left > 0);
      idle_request <= ($urandom % 100) < idle_percent;
    end
  end

  // Track edges and slots
  int   cycle_number;
  int   slot_number;
  int   lost_slots;
  int   starved_slots;
  logic edge_run;
  logic [1:0] edge_cycle;
  int   y0_edge [MAX_SYMBOLS];
  int   y0_lost [MAX_SYMBOLS];
  int   r1_edge [MAX_SYMBOLS];
  int   r1_lost [MAX_SYMBOLS];
  int   latency_min;
  int   latency_max;
  int   latency_spans;
  int   latency_stalled;
  int   last_progress;
  int   corrections_seen;
  int   repeats_seen;
  int   updates;
  int   carrier_rails;
  int   timing_rails;
  int   step_limits;

  initial begin
    cycle_number = 0;
    slot_number = 0;
    lost_slots = 0;
    starved_slots = 0;
    latency_min = 1000000;
    latency_max = 0;
    latency_spans = 0;
    latency_stalled = 0;
    last_progress = 0;
    corrections_seen = 0;
    updates = 0;
    carrier_rails = 0;
    timing_rails = 0;
    step_limits = 0;
    repeats_seen = 0;
    track_code = '0;
    track_phase = '0;
    track_index5 = 1'b0;
    track_valid = 1'b0;
    best_metric = '0;
  end

  always @(posedge clk) begin
    cycle_number <= cycle_number + 1;
    edge_run <= slot_run;
    edge_cycle <= slot_cycle;
  end

  task automatic fail(input string what, input int symbol, input logic [31:0] got,
                      input logic [31:0] want);
    $display("front_tb: MISMATCH %s of symbol %0d: got %h, model %h (cycle %0d)",
             what, symbol, got, want, cycle_number);
    $fatal(1, "front_tb failed");
  endtask

  task automatic expect_equal(input string what, input int symbol, input logic [31:0] got,
                              input logic [31:0] want);
    if (got !== want) begin
      fail(what, symbol, got, want);
    end
  endtask

  // Check registers after each edge of a running slot
  always @(negedge clk) begin
    if (rst_n && edge_run) begin
      int s;
      int n;
      s = slot_number;
      n = s - 11;
      case (edge_cycle)
        2'd0: begin
          if (s < symbols_expected) begin
            expect_equal("y0 I", s, 32'($unsigned(u_input.y_i)), 32'(out_y_i[2 * s]));
            expect_equal("y0 Q", s, 32'($unsigned(u_input.y_q)), 32'(out_y_q[2 * s]));
            y0_edge[s] = cycle_number;
            y0_lost[s] = lost_slots;
          end
          if (s + 1 < symbols_expected) begin
            expect_equal("timing step", s + 1, 32'(timing_step), 32'(sym_delta[s + 1]));
            expect_equal("mu", s + 1, 32'($unsigned(u_input.mu)), 32'(out_mu[2 * s + 3]));
          end
        end
        2'd1: begin
          if (s < symbols_expected) begin
            expect_equal("y1 I", s, 32'($unsigned(u_input.y_i)), 32'(out_y_i[2 * s + 1]));
            expect_equal("y1 Q", s, 32'($unsigned(u_input.y_q)), 32'(out_y_q[2 * s + 1]));
            expect_equal("r0 I", s, 32'($unsigned(u_input.r0_i)), 32'(out_r_i[2 * s]));
            expect_equal("r0 Q", s, 32'($unsigned(u_input.r0_q)), 32'(out_r_q[2 * s]));
          end
          if (s + 1 < symbols_expected) begin
            expect_equal("carrier step", s + 1, 32'(carrier_step), 32'(sym_omega[s + 1]));
            expect_equal("theta", s + 1, 32'($unsigned(u_input.angle0)), 32'(out_theta[2 * s + 2][15:8]));
            expect_equal("theta", s + 1, 32'($unsigned(u_input.angle1)), 32'(out_theta[2 * s + 3][15:8]));
          end
          if (n >= 0 && det_valid[n]) begin
            expect_equal("e0", n, 32'($unsigned(u_loops.u_detector.error0)), 32'(det_e0[n]));
            expect_equal("e1", n, 32'($unsigned(u_loops.u_detector.error1)), 32'(det_e1[n]));
            expect_equal("e_c", n, 32'($unsigned(u_loops.u_detector.carrier_error)), 32'(det_ec[n]));
            expect_equal("e_t", n, 32'($unsigned(u_loops.u_detector.timing_error)), 32'(det_et[n]));
          end
          if (s >= 4) begin
            expect_equal("index window", s - 4, 32'($unsigned(u_loops.u_index.window)),
                         32'(idx_window[s - 4]));
            expect_equal("index magnitude", s - 4, 32'(u_loops.u_index.magnitude_sum),
                         32'(idx_magnitude[s - 4]));
          end
        end
        2'd2: begin
          if (s < symbols_expected) begin
            expect_equal("r1 I", s, 32'($unsigned(u_input.r1_i)), 32'(out_r_i[2 * s + 1]));
            expect_equal("r1 Q", s, 32'($unsigned(u_input.r1_q)), 32'(out_r_q[2 * s + 1]));
            r1_edge[s] = cycle_number;
            r1_lost[s] = lost_slots;
            if (s >= 13 && det_valid[s - 13]) begin
              measure_latency(s - 13);
            end
          end
        end
        default: begin
          check_slot_end(s);
          slot_number = s + 1;
          last_progress = cycle_number;
          drive_trellis(s);
        end
      endcase
    end else if (rst_n && edge_cycle == 2'd3 && slot_number > 0) begin
      lost_slots = lost_slots + 1;
      if (sent + 8 < samples_total) begin
        starved_slots = starved_slots + 1;
      end
    end
    if (rst_n && !(edge_run && edge_cycle == 2'd3)) begin
      expect_equal("index event outside a slot end", slot_number, 32'(index_event), 0);
    end
    check_ports();
  end

  // Check the memory port within a running slot
  task automatic check_ports();
    if (rst_n && slot_run && slot_number < symbols_expected) begin
      int s;
      logic index5;
      logic [8:0] address;
      logic [31:0] data;
      s = slot_number;
      index5 = sym_index5[s];
      expect_equal("memory a request", s, 32'(sample_a_request), 32'(!index5));
      expect_equal("memory b request", s, 32'(sample_b_request), 32'(index5));
      address = index5 ? sample_b_address : sample_a_address;
      data = index5 ? sample_b_write_data : sample_a_write_data;
      expect_equal("memory write", s, 32'(index5 ? sample_b_write : sample_a_write),
                   32'(slot_cycle[1]));
      if (slot_cycle[1]) begin
        expect_equal("write address", s, 32'(address),
                     32'(mem_write_address[s] + 9'(slot_cycle[0])));
        expect_equal("write data", s, data, mem_data[s][slot_cycle[0]]);
      end else begin
        expect_equal("read address", s, 32'(address),
                     32'(mem_read_address[s] + 9'(slot_cycle[0])));
      end
    end
    if (rst_n && !slot_run) begin
      expect_equal("idle memory request", slot_number, 32'(sample_a_request | sample_b_request), 0);
    end
  endtask

  task automatic check_slot_end(input int s);
    int n;
    n = s - 11;
    if (s < symbols_expected) begin
      expect_equal("bmu u0I", s, 32'(bmu_sample0_i), 32'(bmu_u[s][0]));
      expect_equal("bmu u0Q", s, 32'(bmu_sample0_q), 32'(bmu_u[s][1]));
      expect_equal("bmu u1I", s, 32'(bmu_sample1_i), 32'(bmu_u[s][2]));
      expect_equal("bmu u1Q", s, 32'(bmu_sample1_q), 32'(bmu_u[s][3]));
      expect_equal("bmu index5", s, 32'(bmu_index5), 32'(sym_index5[s]));
      expect_equal("bmu repeat", s, 32'(bmu_repeat), 32'(sym_repeat[s]));
      expect_equal("det sample0 I", s, 32'(det_sample0_i), 32'(mem_read[s][0][11:0]));
      expect_equal("det sample0 Q", s, 32'(det_sample0_q), 32'(mem_read[s][0][27:16]));
      expect_equal("det sample1 I", s, 32'(det_sample1_i), 32'(mem_read[s][1][11:0]));
      expect_equal("det sample1 Q", s, 32'(det_sample1_q), 32'(mem_read[s][1][27:16]));
      if (bmu_repeat) begin
        repeats_seen++;
      end
    end
    if (n >= 0 && det_valid[n]) begin
      expect_equal("F", n, 32'(carrier_freq), 32'(det_freq[n]));
      expect_equal("T", n, 32'(timing_freq), 32'(det_period[n]));
      expect_equal("omega", n, 32'(carrier_step), 32'(det_omega[n]));
      expect_equal("delta", n, 32'(timing_step), 32'(det_delta[n]));
      if (carrier_freq == 24'h7fffff || carrier_freq == 24'h800000) begin
        carrier_rails++;
      end
      if (timing_freq == 24'h7fffff || timing_freq == 24'h800000) begin
        timing_rails++;
      end
      if (timing_step == 14'h1fff || timing_step == 14'h2000) begin
        step_limits++;
      end
      updates++;
    end
    if (s >= 4 && s - 4 < symbols_expected) begin
      expect_equal("index repeat", s - 4, 32'(index_repeat), 32'(idx_correction[s - 4]));
      expect_equal("index corrections", s - 4, 32'(index_corrections),
                   32'(idx_corrections[s - 4]));
      expect_equal("index holdoff", s - 4, 32'($unsigned(u_loops.u_index.holdoff)), 32'(idx_holdoff[s - 4]));
      expect_equal("index event", s - 4, 32'(index_event), 32'(idx_correction[s - 4]));
      if (index_repeat) begin
        corrections_seen++;
        $display("front_tb: index correction at window end %0d, cycle %0d", s - 4, cycle_number);
      end
    end else begin
      expect_equal("index repeat", s, 32'(index_repeat), 0);
    end
    if ((s + 1) % 200 == 0) begin
      $display("front_tb: %0d symbols match, %0d slots lost, F %h, T %h", s + 1, lost_slots,
               carrier_freq, timing_freq);
    end
  endtask

  // Replay the trellis outputs that the loops take
  task automatic drive_trellis(input int s);
    int n;
    n = s - 10;
    track_valid = (n >= 0) && trk_valid[n];
    if (track_valid) begin
      track_code = trk_code[n];
      track_phase = trk_phase[n];
      track_index5 = trk_index5[n];
    end
    if (s - 3 >= 0 && s - 3 < symbols_expected) begin
      best_metric = idx_best[s - 3];
    end
  endtask

  // Measure the carrier loop latency
  task automatic measure_latency(input int n);
    int latency;
    int lost;
    latency = r1_edge[n + 13] - y0_edge[n];
    lost = r1_lost[n + 13] - y0_lost[n];
    if (lost == 0) begin
      latency_spans++;
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      assert (latency <= LATENCY_BOUND)
        else $fatal(1, "carrier loop latency %0d cycles at symbol %0d", latency, n);
    end else begin
      latency_stalled++;
      assert (latency - 4 * lost <= LATENCY_BOUND)
        else $fatal(1, "carrier loop latency %0d cycles less %0d lost slots at symbol %0d",
                    latency, lost, n);
    end
  endtask

  // Finish once the input has run dry
  always @(posedge clk) begin
    if (rst_n && cycle_number - last_progress > 400 && sent >= samples_total) begin
      if (slot_number < symbols_expected - 3) begin
        $display("front_tb: FAIL stopped at symbol %0d of %0d", slot_number, symbols_expected);
        $fatal(1, "front_tb failed");
      end
      if (latency_spans == 0) begin
        $fatal(1, "front_tb: no stall-free loop latency span measured");
      end
      $display("front_tb: carrier loop latency %0d to %0d cycles over %0d stall-free spans (bound %0d), %0d spans with stalls",
               latency_min, latency_max, latency_spans, LATENCY_BOUND, latency_stalled);
      $display("front_tb: %0d index corrections, %0d repeated symbols, %0d slots lost (%0d before the input ran out), stall count %0d",
               corrections_seen, repeats_seen, lost_slots, starved_slots, stall_count);
      $display("front_tb: %0d loop updates, F saturated in %0d, T saturated in %0d, delta at a limit in %0d",
               updates, carrier_rails, timing_rails, step_limits);
      if ($test$plusargs("steady") && starved_slots != 0) begin
        $fatal(1, "front_tb: %0d slots lost with steady input", starved_slots);
      end
      $display("front_tb: PASS %0d symbols of %0d match the model", slot_number, symbols_expected);
      $finish;
    end
    if (cycle_number > 40 * 4 * MAX_SYMBOLS) begin
      $fatal(1, "front_tb: timeout");
    end
  end

endmodule
