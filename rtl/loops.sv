// Tracking loops
module loops (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slot_cycle,
  input  logic        slot_run,

  input  logic [1:0]  track_code,
  input  logic [5:0]  track_cos,
  input  logic [5:0]  track_sin,
  input  logic        track_index5,
  input  logic        track_valid,
  input  logic [15:0] best_metric,
  input  logic [10:0] bmu_magnitude,

  // Take only r >>> 2
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] det_sample0_i,
  input  logic [11:0] det_sample0_q,
  input  logic [11:0] det_sample1_i,
  input  logic [11:0] det_sample1_q,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        carrier_enable,
  input  logic        timing_enable,
  input  logic        index_enable,
  input  logic [3:0]  carrier_kp,
  input  logic [3:0]  carrier_ki,
  input  logic [3:0]  timing_kp,
  input  logic [3:0]  timing_ki,
  input  logic [23:0] index_threshold,

  output logic [15:0] carrier_step,
  output logic [13:0] timing_step,
  output logic        index_repeat,
  output logic [23:0] carrier_freq,
  output logic [23:0] timing_freq,
  output logic [15:0] index_corrections,
  output logic        index_event
);

  // Gate the stage clocks
  logic buffer_enable;
  logic history_enable;
  logic project_enable;
  logic error_enable;
  logic term_enable;
  logic update_enable;
  logic buffer_clk;
  logic history_clk;
  logic project_clk;
  logic error_clk;
  logic term_clk;
  logic update_clk;

  assign buffer_enable  = slot_run & (slot_cycle == 2'd3);
  assign history_enable = buffer_enable & track_valid;
  assign project_enable = slot_run & (slot_cycle == 2'd0);
  assign error_enable   = slot_run & (slot_cycle == 2'd1);
  assign term_enable    = slot_run & (slot_cycle == 2'd2);
  assign update_enable  = buffer_enable & track_valid;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  clock_gate u_project_gate (
    .clk         (clk),
    .enable      (project_enable),
    .test_enable (scan_en),
    .gated_clk   (project_clk)
  );

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_enable),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (term_enable),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // Delay the read-back samples to their decision, two slots later
  logic signed [9:0] early0_i;
  logic signed [9:0] early0_q;
  logic signed [9:0] early1_i;
  logic signed [9:0] early1_q;
  logic signed [9:0] sample0_i;
  logic signed [9:0] sample0_q;
  logic signed [9:0] sample1_i;
  logic signed [9:0] sample1_q;

  always_ff @(posedge buffer_clk) begin
    early0_i  <= det_sample0_i[11:2];
    early0_q  <= det_sample0_q[11:2];
    early1_i  <= det_sample1_i[11:2];
    early1_q  <= det_sample1_q[11:2];
    sample0_i <= early0_i;
    sample0_q <= early0_q;
    sample1_i <= early1_i;
    sample1_q <= early1_q;
  end

  // Remember the previous two decisions
  logic [1:0] code1;
  logic [1:0] code2;

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      code1 <= '0;
      code2 <= '0;
    end else begin
      code1 <= track_code;
      code2 <= code1;
    end
  end

  // Detect the errors
  logic signed [12:0] carrier_error;
  logic signed [13:0] timing_error;

  loop_detector u_detector (
    .project_clk   (project_clk),
    .error_clk     (error_clk),
    .sample0_i     (sample0_i),
    .sample0_q     (sample0_q),
    .sample1_i     (sample1_i),
    .sample1_q     (sample1_q),
    .code0         (track_code),
    .code1         (code1),
    .code2         (code2),
    .phase_cos     (track_cos),
    .phase_sin     (track_sin),
    .index5        (track_index5),
    .carrier_error (carrier_error),
    .timing_error  (timing_error)
  );

  // Filter the errors
  loop_filter u_filter (
    .rst_n          (rst_n),
    .term_clk       (term_clk),
    .update_clk     (update_clk),
    .carrier_error  (carrier_error),
    .timing_error   (timing_error),
    .carrier_enable (carrier_enable),
    .timing_enable  (timing_enable),
    .carrier_kp     (carrier_kp),
    .carrier_ki     (carrier_ki),
    .timing_kp      (timing_kp),
    .timing_ki      (timing_ki),
    .carrier_step   (carrier_step),
    .timing_step    (timing_step),
    .carrier_freq   (carrier_freq),
    .timing_freq    (timing_freq)
  );

  // Judge the index alignment
  index_loop u_index (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .slot_cycle        (slot_cycle),
    .slot_run          (slot_run),
    .best_metric       (best_metric),
    .bmu_magnitude     (bmu_magnitude),
    .index_enable      (index_enable),
    .index_threshold   (index_threshold),
    .index_repeat      (index_repeat),
    .index_corrections (index_corrections),
    .index_event       (index_event)
  );

endmodule
