// Branch-metric unit
module bmu
  import toadflax_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic [1:0]                                    slot_cycle,
  input  logic                                          slot_run,
  input  logic                                          slot_idle,
  input  logic [BMU_SAMPLE_BITS-1:0]                    bmu_sample0_i,
  input  logic [BMU_SAMPLE_BITS-1:0]                    bmu_sample0_q,
  input  logic [BMU_SAMPLE_BITS-1:0]                    bmu_sample1_i,
  input  logic [BMU_SAMPLE_BITS-1:0]                    bmu_sample1_q,
  input  logic                                          bmu_index5,
  input  logic                                          bmu_repeat,
  input  logic [STATES-1:0][3:0]                        survivors_current,
  input  logic [STATES-1:0][3:0]                        survivors_previous,
  input  logic [1:0]                                    lag_flag,
  output logic                                          idle_request,
  output logic [ACS_UNITS-1:0][3:0][BRANCH_BITS-1:0]    branch_metric,
  output logic [1:0]                                    acs_class,
  output logic                                          acs_index5,
  output logic                                          acs_valid
);

  // Slot control
  logic load_symbol;
  logic pipe_enable;
  logic started;
  logic repeat_pending;

  assign load_symbol = slot_run && (slot_cycle == 2'd1);
  assign pipe_enable = slot_run || slot_idle;

  // The first running slot interpolates symbol 0, so the select stage holds a symbol
  // only from the second one on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (slot_run && (slot_cycle == 2'd3)) begin
      started <= 1'b1;
    end
  end

  // Hold the idle request until the idle slot starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_pending <= 1'b0;
    end else if (slot_idle) begin
      repeat_pending <= 1'b0;
    end else if (load_symbol && started && bmu_repeat) begin
      repeat_pending <= 1'b1;
    end
  end

  assign idle_request = repeat_pending;

  // Gated clocks
  logic load_clk;
  logic pipe_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_symbol),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // The correlators read the front end's sample registers directly. Those load at the end of
  // cycle 3 of a running slot and hold until the end of cycle 3 of the next running one, and the
  // correlation registers load at the end of cycle 1 of a running slot. Nothing that the
  // correlators read changes at the end of cycle 0, so they have two cycles: the constraints
  // give the path a multicycle of 2, and the assertion below checks the hold in every run.
  logic                              select_index5;
  logic [1:0]                        select_row;
  logic                              select_parity;
  logic                              select_valid;
  logic [1:0]                        select_lag;
  logic [3:0]                        sample_index5;

  // The first running slot interpolates symbol 0 under the reset index
  assign sample_index5 = {4{started ? bmu_index5 : select_index5}};

  // Restart the class rotation at an index repeat
  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_index5 <= 1'b0;
      select_row    <= 2'd3;
      select_parity <= 1'b0;
      select_valid  <= 1'b0;
      select_lag    <= 2'd0;
    end else begin
      select_valid <= started;
      select_lag   <= lag_flag;
      if (started) begin
        select_index5 <= bmu_index5;
        select_parity <= select_parity ^ bmu_index5;
        if (bmu_repeat) begin
          select_row <= {1'b0, bmu_index5};
        end else begin
          select_row <= select_row + 2'd1;
        end
      end
    end
  end

  // Follow the slot cycle with a local counter. The sequencer's count steps every cycle
  // from the same reset, so the copy is exact, and the survivor and class selects no
  // longer wait for a wire from the sequencer.
  logic [1:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 2'd0;
    end else begin
      cycle <= slot_cycle + 2'd1;
    end
  end

  // Pick the class of the select cycle. Cycle c selects position c + 2 of the order, and
  // rows 0 and 3 run classes 1, 3, 0, 2 where rows 1 and 2 run 0, 2, 1, 3.
  logic [1:0] select_class;
  logic       odd_first;
  logic       select_offset;

  assign odd_first = (select_row[0] == select_row[1]);
  assign select_class = {cycle[0], ~cycle[1] ^ odd_first};

  // Offset the branches out of the lagging set
  assign select_offset = (select_lag != 2'd0)
                         && ((select_class[0] ^ select_parity) == select_lag[1]);

  // Survivors read in cycles 2 and 3 are those of the pass in progress
  logic [STATES-1:0][3:0] survivors;

  assign survivors = cycle[1] ? survivors_current : survivors_previous;

  // Correlators, registered with the symbol
  logic [63:0][CORR_BITS-1:0] corr_next_i;
  logic [63:0][CORR_BITS-1:0] corr_next_q;
  logic [63:0][CORR_BITS-1:0] corr_i;
  logic [63:0][CORR_BITS-1:0] corr_q;

  bmu_correlator u_correlator (
    .sample0_i (bmu_sample0_i),
    .sample0_q (bmu_sample0_q),
    .sample1_i (bmu_sample1_i),
    .sample1_q (bmu_sample1_q),
    .index5    (sample_index5),
    .corr_i    (corr_next_i),
    .corr_q    (corr_next_q)
  );

  always_ff @(posedge load_clk) begin
    corr_i <= corr_next_i;
    corr_q <= corr_next_q;
  end

  // The correlators' inputs hold over the first of their two cycles (the multicycle path)
  correlator_inputs_held : assert property (@(posedge clk) disable iff (!rst_n)
    load_symbol |-> $stable({bmu_sample0_i, bmu_sample0_q, bmu_sample1_i, bmu_sample1_q,
                             bmu_index5, started, select_index5}))
    else $error("bmu: a correlator input changed inside its two-cycle path");

  // Pass control down the pipeline
  logic [1:0] project_class;
  logic       project_index5;
  logic       project_offset;
  logic       project_valid;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      project_class  <= 2'd0;
      project_index5 <= 1'b0;
      project_offset <= 1'b0;
      project_valid  <= 1'b0;
      acs_class      <= 2'd0;
      acs_index5     <= 1'b0;
      acs_valid      <= 1'b0;
    end else begin
      project_class  <= select_class;
      project_index5 <= select_index5;
      project_offset <= select_offset;
      project_valid  <= select_valid;
      acs_class      <= project_class;
      acs_index5     <= project_index5;
      acs_valid      <= project_valid;
    end
  end

  // Branches
  for (genvar unit = 0; unit < ACS_UNITS; unit++) begin : g_unit
    for (genvar code = 0; code < 4; code++) begin : g_code
      bmu_branch #(
        .UNIT (unit),
        .CODE (code)
      ) u_branch (
        .pipe_clk       (pipe_clk),
        .survivors      (survivors),
        .corr_i         (corr_i[16 * code +: 16]),
        .corr_q         (corr_q[16 * code +: 16]),
        .select_class   (select_class),
        .select_index5  (select_index5),
        .project_offset (project_offset),
        .branch_metric  (branch_metric[unit][code])
      );
    end
  end

endmodule
