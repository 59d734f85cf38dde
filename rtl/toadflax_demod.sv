// Toadflax-DEMOD top level
module toadflax_demod
  import toadflax_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [15:0] bit_data,
  output logic        bit_valid,
  input  logic        bit_ready,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Core reset
  logic core_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Slot control
  logic [1:0] slot_cycle;
  logic       slot_run;
  logic       slot_idle;
  logic       input_ready;
  logic       output_hold;
  logic       idle_request;
  logic       stall_event;
  logic       input_wait;
  logic [31:0] stall_count;

  // Front end to trellis
  logic [BMU_SAMPLE_BITS-1:0] bmu_sample0_i;
  logic [BMU_SAMPLE_BITS-1:0] bmu_sample0_q;
  logic [BMU_SAMPLE_BITS-1:0] bmu_sample1_i;
  logic [BMU_SAMPLE_BITS-1:0] bmu_sample1_q;
  logic                       bmu_index5;
  logic                       bmu_repeat;
  logic [10:0]                bmu_magnitude;

  // Front end to loops
  logic [SAMPLE_BITS-1:0] det_sample0_i;
  logic [SAMPLE_BITS-1:0] det_sample0_q;
  logic [SAMPLE_BITS-1:0] det_sample1_i;
  logic [SAMPLE_BITS-1:0] det_sample1_q;

  // Loops to front end
  logic [15:0] carrier_step;
  logic [13:0] timing_step;
  logic        index_repeat;

  // Trellis outputs
  logic [63:0]            decision_word;
  logic                   decision_index5;
  logic [METRIC_BITS-1:0] best_metric;
  logic [4:0]             best_state;
  logic [1:0]             track_code;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]             track_phase;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]             track_cos;
  logic [5:0]             track_sin;
  logic                   track_index5;
  logic                   track_valid;

  // Traceback to output buffer
  logic        word_valid;
  logic [15:0] word_data;
  logic [9:0]  word_address;
  logic        block_done;
  logic        block_space;

  // Control copy in the core domain
  logic                 carrier_enable;
  logic                 timing_enable;
  logic                 index_enable;
  logic [3:0]           carrier_kp;
  logic [3:0]           carrier_ki;
  logic [3:0]           timing_kp;
  logic [3:0]           timing_ki;
  logic [LOOP_BITS-1:0] index_threshold;

  // Status from the core
  logic [31:0]          symbol_count;
  logic [15:0]          block_count;
  logic [LOOP_BITS-1:0] carrier_freq;
  logic [LOOP_BITS-1:0] timing_freq;
  logic [15:0]          index_corrections;
  logic                 index_event;

  // Sample memory ports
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

  // Decision memory ports
  logic        decision_request;
  logic        decision_write;
  logic [7:0]  decision_address;
  logic [63:0] decision_write_data;
  logic [63:0] decision_read_data;

  // Output memory ports
  logic        out_request;
  logic        out_write;
  logic [9:0]  out_address;
  logic [15:0] out_write_data;
  logic [15:0] out_read_data;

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

  input_stage u_input (
    .clk                 (clk),
    .rst_n               (core_rst_n),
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

  // BEGIN trellis
  logic [ACS_UNITS-1:0][3:0][BRANCH_BITS-1:0] branch_metric;
  logic [1:0]                                 acs_class;
  logic                                       acs_index5;
  logic                                       acs_valid;
  logic [STATES-1:0][3:0]                     survivors_current;
  logic [STATES-1:0][3:0]                     survivors_previous;
  logic [1:0]                                 lag_flag;
  logic                                       decision_valid;
  logic [1:0][3:0]                            set_position;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]                                 early_state;
  /* verilator lint_on UNUSEDSIGNAL */

  bmu u_bmu (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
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
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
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
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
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
  // END trellis

  loops u_loops (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slot_cycle      (slot_cycle),
    .slot_run        (slot_run),
    .track_code      (track_code),
    .track_cos       (track_cos),
    .track_sin       (track_sin),
    .track_index5    (track_index5),
    .track_valid     (track_valid),
    .best_metric     (best_metric),
    .bmu_magnitude   (bmu_magnitude),
    .det_sample0_i   (det_sample0_i),
    .det_sample0_q   (det_sample0_q),
    .det_sample1_i   (det_sample1_i),
    .det_sample1_q   (det_sample1_q),
    .carrier_enable  (carrier_enable),
    .timing_enable   (timing_enable),
    .index_enable    (index_enable),
    .carrier_kp      (carrier_kp),
    .carrier_ki      (carrier_ki),
    .timing_kp       (timing_kp),
    .timing_ki       (timing_ki),
    .index_threshold (index_threshold),
    .carrier_step    (carrier_step),
    .timing_step     (timing_step),
    .index_repeat    (index_repeat),
    .carrier_freq    (carrier_freq),
    .timing_freq     (timing_freq),
    .index_corrections (index_corrections),
    .index_event     (index_event)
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
    .stall_event       (stall_event),
    .input_wait        (input_wait),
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

  // Memories
  sram_32x512 u_sample_mem_a (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .request    (sample_a_request),
    .write      (sample_a_write),
    .address    (sample_a_address),
    .write_data (sample_a_write_data),
    .read_data  (sample_a_read_data)
  );

  sram_32x512 u_sample_mem_b (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .request    (sample_b_request),
    .write      (sample_b_write),
    .address    (sample_b_address),
    .write_data (sample_b_write_data),
    .read_data  (sample_b_read_data)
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

endmodule
