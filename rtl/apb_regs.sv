// APB register file
module apb_regs
  import toadflax_pkg::*;
  import toadflax_tables_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 core_rst_n,
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 irq,

  output logic                 carrier_enable,
  output logic                 timing_enable,
  output logic                 index_enable,
  output logic [3:0]           carrier_kp,
  output logic [3:0]           carrier_ki,
  output logic [3:0]           timing_kp,
  output logic [3:0]           timing_ki,
  output logic [LOOP_BITS-1:0] index_threshold,

  input  logic                 output_hold,
  input  logic                 stall_event,
  input  logic                 input_wait,
  input  logic [31:0]          stall_count,
  input  logic [31:0]          symbol_count,
  input  logic [15:0]          block_count,
  input  logic [METRIC_BITS-1:0] best_metric,
  input  logic [4:0]           best_state,
  input  logic [LOOP_BITS-1:0] carrier_freq,
  input  logic [LOOP_BITS-1:0] timing_freq,
  input  logic [15:0]          index_corrections,
  input  logic                 index_event
);

  localparam logic [31:0] ID_VALUE = 32'h5446_0101;

  localparam int CONTROL_BITS = 3 + 4 * 4 + LOOP_BITS;
  localparam logic [CONTROL_BITS-1:0] CONTROL_DEFAULT = {
    3'b111,
    DEFAULT_CARRIER_KP,
    DEFAULT_CARRIER_KI,
    DEFAULT_TIMING_KP,
    DEFAULT_TIMING_KI,
    DEFAULT_INDEX_THRESHOLD
  };

  localparam int STATUS_BITS = 1 + 1 + 32 + METRIC_BITS + 5 + 2 * LOOP_BITS + 16 + 16 + 32;

  // Register offsets
  localparam logic [11:0] ADDRESS_ID                = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL              = 12'h004;
  localparam logic [11:0] ADDRESS_CARRIER_GAIN      = 12'h008;
  localparam logic [11:0] ADDRESS_TIMING_GAIN       = 12'h00C;
  localparam logic [11:0] ADDRESS_INDEX_THRESHOLD   = 12'h010;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE        = 12'h014;
  localparam logic [11:0] ADDRESS_IRQ_STATUS        = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS            = 12'h020;
  localparam logic [11:0] ADDRESS_SYMBOL_COUNT      = 12'h024;
  localparam logic [11:0] ADDRESS_BEST_METRIC       = 12'h028;
  localparam logic [11:0] ADDRESS_CARRIER_FREQ      = 12'h02C;
  localparam logic [11:0] ADDRESS_TIMING_FREQ       = 12'h030;
  localparam logic [11:0] ADDRESS_INDEX_CORRECTIONS = 12'h034;
  localparam logic [11:0] ADDRESS_BLOCK_COUNT       = 12'h038;
  localparam logic [11:0] ADDRESS_STALL_COUNT       = 12'h03C;

  // Resets
  logic apb_domain_rst_n;
  logic core_clear;
  logic control_clear;

  // Bus phases and decode
  logic        setup_phase;
  logic        capture_phase;
  logic        write_phase;
  logic        status_address;
  logic        writable_address;
  logic        mapped;
  logic        access_error;
  logic [31:0] read_value;
  logic        read_clk;

  // Control registers
  logic [2:0]           ctrl;
  logic [3:0]           carrier_kp_reg;
  logic [3:0]           carrier_ki_reg;
  logic [3:0]           timing_kp_reg;
  logic [3:0]           timing_ki_reg;
  logic [LOOP_BITS-1:0] threshold_reg;
  logic                 ctrl_write;
  logic                 carrier_gain_write;
  logic                 timing_gain_write;
  logic                 threshold_write;
  logic                 ctrl_clk;
  logic                 carrier_gain_clk;
  logic                 timing_gain_clk;
  logic                 threshold_clk;
  logic [CONTROL_BITS-1:0] control_source;
  logic [CONTROL_BITS-1:0] control_target;

  // Interrupt registers
  logic [1:0] irq_enable;
  logic [1:0] irq_status;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;
  logic       irq_enable_write;
  logic       irq_status_write;
  logic       irq_enable_clk;
  logic       irq_status_clk;

  // Status copy
  logic [STATUS_BITS-1:0] status_source;
  logic [STATUS_BITS-1:0] status_copy;
  logic                   status_hold;
  logic                   status_input_wait;
  logic [31:0]            status_symbol_count;
  logic [METRIC_BITS-1:0] status_best_metric;
  logic [4:0]             status_best_state;
  logic [LOOP_BITS-1:0]   status_carrier_freq;
  logic [LOOP_BITS-1:0]   status_timing_freq;
  logic [15:0]            status_index_corrections;
  logic [15:0]            status_block_count;
  logic [31:0]            status_stall_count;

  // Synchronize the own reset
  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_domain_rst_n)
  );

  // Bring each reset into the other domain as a synchronous clear
  reset_clear u_core_clear (
    .clk       (apb_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .clear     (core_clear)
  );

  reset_clear u_control_clear (
    .clk       (clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .clear     (control_clear)
  );

  // Ready out of reset
  always_ff @(posedge apb_clk or negedge apb_domain_rst_n) begin
    if (!apb_domain_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  // Decode the address
  assign setup_phase = apb_psel && !apb_penable;

  // Take the response again while an access waits out the reset release
  assign capture_phase = setup_phase || (apb_psel && apb_penable && !apb_pready);
  assign write_phase = apb_psel && apb_penable && apb_pwrite && apb_pready && !access_error;

  assign status_address  = (apb_paddr >= ADDRESS_STATUS) && (apb_paddr <= ADDRESS_STALL_COUNT) && (apb_paddr[1:0] == 2'b00);
  assign writable_address = (apb_paddr >= ADDRESS_CTRL) && (apb_paddr <= ADDRESS_IRQ_STATUS) && (apb_paddr[1:0] == 2'b00);
  assign mapped          = (apb_paddr == ADDRESS_ID) || writable_address || status_address;

  always_comb begin
    access_error = 1'b0;
    if (!mapped) begin
      access_error = 1'b1;
    end else if (apb_pwrite && !writable_address) begin
      access_error = 1'b1;
    end else if (status_address && core_clear) begin
      access_error = 1'b1;
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    case (apb_paddr)
      ADDRESS_ID:                read_value = ID_VALUE;
      ADDRESS_CTRL:              read_value[2:0] = ctrl;
      ADDRESS_CARRIER_GAIN:      read_value = {20'd0, carrier_ki_reg, 4'd0, carrier_kp_reg};
      ADDRESS_TIMING_GAIN:       read_value = {20'd0, timing_ki_reg, 4'd0, timing_kp_reg};
      ADDRESS_INDEX_THRESHOLD:   read_value[LOOP_BITS-1:0] = threshold_reg;
      ADDRESS_IRQ_ENABLE:        read_value[1:0] = irq_enable;
      ADDRESS_IRQ_STATUS:        read_value[1:0] = irq_status;
      ADDRESS_STATUS:            read_value[1:0] = {status_input_wait, status_hold};
      ADDRESS_SYMBOL_COUNT:      read_value = status_symbol_count;
      ADDRESS_BEST_METRIC:       read_value = {11'd0, status_best_state, status_best_metric};
      ADDRESS_CARRIER_FREQ:      read_value = {{(32-LOOP_BITS){status_carrier_freq[LOOP_BITS-1]}}, status_carrier_freq};
      ADDRESS_TIMING_FREQ:       read_value = {{(32-LOOP_BITS){status_timing_freq[LOOP_BITS-1]}}, status_timing_freq};
      ADDRESS_INDEX_CORRECTIONS: read_value[15:0] = status_index_corrections;
      ADDRESS_BLOCK_COUNT:       read_value[15:0] = status_block_count;
      ADDRESS_STALL_COUNT:       read_value = status_stall_count;
      default:                   read_value = '0;
    endcase
  end

  // Register the response in the setup phase for a zero-wait access
  clock_gate u_read_gate (
    .clk         (apb_clk),
    .enable      (capture_phase || !apb_domain_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge apb_domain_rst_n) begin
    if (!apb_domain_rst_n) begin
      apb_prdata <= '0;
    end else if (access_error || apb_pwrite) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= read_value;
    end
  end

  always_ff @(posedge apb_clk or negedge apb_domain_rst_n) begin
    if (!apb_domain_rst_n) begin
      apb_pslverr <= 1'b0;
    end else begin
      apb_pslverr <= capture_phase && access_error;
    end
  end

  // Write strobes
  assign ctrl_write         = write_phase && (apb_paddr == ADDRESS_CTRL);
  assign carrier_gain_write = write_phase && (apb_paddr == ADDRESS_CARRIER_GAIN);
  assign timing_gain_write  = write_phase && (apb_paddr == ADDRESS_TIMING_GAIN);
  assign threshold_write    = write_phase && (apb_paddr == ADDRESS_INDEX_THRESHOLD);
  assign irq_enable_write   = write_phase && (apb_paddr == ADDRESS_IRQ_ENABLE);
  assign irq_status_write   = write_phase && (apb_paddr == ADDRESS_IRQ_STATUS);

  // Control registers. Every gate of this file also opens in reset, so the reset values
  // load even where a simulation starts with the reset low and sees no edge.
  clock_gate u_ctrl_gate (
    .clk         (apb_clk),
    .enable      (ctrl_write || !apb_domain_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  clock_gate u_carrier_gain_gate (
    .clk         (apb_clk),
    .enable      (carrier_gain_write || !apb_domain_rst_n),
    .test_enable (scan_en),
    .gated_clk   (carrier_gain_clk)
  );

  clock_gate u_timing_gain_gate (
    .clk         (apb_clk),
    .enable      (timing_gain_write || !apb_domain_rst_n),
    .test_enable (scan_en),
    .gated_clk   (timing_gain_clk)
  );

  clock_gate u_threshold_gate (
    .clk         (apb_clk),
    .enable      (threshold_write || !apb_domain_rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge ctrl_clk or negedge apb_domain_rst_n) begin
    if (!apb_domain_rst_n) begin
      ctrl <= 3'b111;
    end else begin
      ctrl <= apb_pwdata[2:0];
    end
  end

  always_ff @(posedge carrier_gain_clk or negedge apb_domain_rst_n) begin
    if (!apb_domain_rst_n) begin
      carrier_kp_reg <= DEFAULT_CARRIER_KP;
      carrier_ki_reg <= DEFAULT_CARRIER_KI;
    end else begin
      carrier_kp_reg <= apb_pwdata[3:0];
      carrier_ki_reg <= apb_pwdata[11:8];
    end
  end

  always_ff @(posedge timing_gain_clk or negedge apb_domain_rst_n) begin
    if (!apb_domain_rst_n) begin
      timing_kp_reg <= DEFAULT_TIMING_KP;
      timing_ki_reg <= DEFAULT_TIMING_KI;
    end else begin
      timing_kp_reg <= apb_pwdata[3:0];
      timing_ki_reg <= apb_pwdata[11:8];
    end
  end

  always_ff @(posedge threshold_clk or negedge apb_domain_rst_n) begin
    if (!apb_domain_rst_n) begin
      threshold_reg <= DEFAULT_INDEX_THRESHOLD;
    end else begin
      threshold_reg <= apb_pwdata[LOOP_BITS-1:0];
    end
  end

  // Carry the control registers into the core
  assign control_source = {ctrl, carrier_kp_reg, carrier_ki_reg, timing_kp_reg, timing_ki_reg, threshold_reg};

  control_crossing #(
    .WIDTH       (CONTROL_BITS),
    .RESET_VALUE (CONTROL_DEFAULT)
  ) u_control_crossing (
    .source_clk   (apb_clk),
    .source_rst_n (apb_domain_rst_n),
    .update       (ctrl_write || carrier_gain_write || timing_gain_write || threshold_write),
    .source_data  (control_source),
    .target_clk   (clk),
    .target_clear (control_clear),
    .scan_en      (scan_en),
    .target_data  (control_target)
  );

  assign {index_enable, timing_enable, carrier_enable, carrier_kp, carrier_ki, timing_kp, timing_ki, index_threshold} = control_target;

  // Interrupt enable
  clock_gate u_irq_enable_gate (
    .clk         (apb_clk),
    .enable      (irq_enable_write || !apb_domain_rst_n),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge apb_domain_rst_n) begin
    if (!apb_domain_rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= apb_pwdata[1:0];
    end
  end

  // Carry core events over as toggles
  event_crossing u_index_event_crossing (
    .source_clk   (clk),
    .source_rst_n (core_rst_n),
    .source_event (index_event),
    .target_clk   (apb_clk),
    .target_clear (core_clear),
    .target_event (irq_set[0])
  );

  event_crossing u_stall_event_crossing (
    .source_clk   (clk),
    .source_rst_n (core_rst_n),
    .source_event (stall_event),
    .target_clk   (apb_clk),
    .target_clear (core_clear),
    .target_event (irq_set[1])
  );

  // Set by events, cleared by writing 1, set wins
  assign irq_clear = irq_status_write ? apb_pwdata[1:0] : 2'b00;

  clock_gate u_irq_status_gate (
    .clk         (apb_clk),
    .enable      ((|irq_set) || irq_status_write || !apb_domain_rst_n),
    .test_enable (scan_en),
    .gated_clk   (irq_status_clk)
  );

  always_ff @(posedge irq_status_clk or negedge apb_domain_rst_n) begin
    if (!apb_domain_rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge apb_clk or negedge apb_domain_rst_n) begin
    if (!apb_domain_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Snapshot the status and copy it into the APB domain
  assign status_source = {
    input_wait,
    output_hold,
    symbol_count,
    best_metric,
    best_state,
    carrier_freq,
    timing_freq,
    index_corrections,
    block_count,
    stall_count
  };

  status_crossing #(
    .WIDTH (STATUS_BITS)
  ) u_status_crossing (
    .source_clk   (clk),
    .source_rst_n (core_rst_n),
    .scan_en      (scan_en),
    .source_data  (status_source),
    .target_clk   (apb_clk),
    .target_clear (core_clear),
    .target_data  (status_copy)
  );

  assign {
    status_input_wait,
    status_hold,
    status_symbol_count,
    status_best_metric,
    status_best_state,
    status_carrier_freq,
    status_timing_freq,
    status_index_corrections,
    status_block_count,
    status_stall_count
  } = status_copy;

endmodule
