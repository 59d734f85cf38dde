// Input skid register and sample FIFO
module input_fifo #(
  parameter int DEPTH = 10
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,

  input  logic               pop_enable,
  input  logic [2:0]         pop_count,
  output logic [3:0]         count,
  output logic signed [11:0] window_i [8],
  output logic signed [11:0] window_q [8]
);

  logic        port_valid;
  logic [23:0] port_data;
  logic        accept;
  logic [2:0]  pop;
  logic [3:0]  kept;
  logic [3:0]  count_next;
  logic [23:0] entry [DEPTH];
  logic [23:0] entry_next [DEPTH];
  logic [23:0] previous;
  logic [23:0] previous_next;
  logic        entry_enable;
  logic        entry_clk;
  logic        previous_clk;
  logic        port_clk;

  assign accept = s_axis_tvalid & s_axis_tready;

  // Register the port, so nothing combinational follows the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= {s_axis_tdata[27:16], s_axis_tdata[11:0]};
  end

  // Count the pop and push
  assign pop = pop_enable ? pop_count : 3'd0;
  assign kept = count - {1'b0, pop};
  assign count_next = kept + {3'd0, port_valid};

  // Accept only what is sure to find room two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      count         <= count_next;
      s_axis_tready <= ({1'b0, count_next} + {4'd0, accept}) < 5'(DEPTH);
    end
  end

  // Shift out the popped samples and append the new one
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = entry[i];
      if (port_valid && (4'(i) == kept)) begin
        entry_next[i] = port_data;
      end else begin
        for (int shift = 1; (shift < 8) && (i + shift < DEPTH); shift++) begin
          if (pop == 3'(shift)) begin
            entry_next[i] = entry[i + shift];
          end
        end
      end
    end
  end

  assign entry_enable = port_valid | pop_enable;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= entry_next;
  end

  // Keep the sample before the head for the first tap
  always_comb begin
    previous_next = previous;
    if (pop != 3'd0) begin
      previous_next = entry[{1'b0, pop - 3'd1}];
    end
  end

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (pop_enable),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else begin
      previous <= previous_next;
    end
  end

  // Expose taps x[b-1] to x[b+6]
  assign window_i[0] = previous[11:0];
  assign window_q[0] = previous[23:12];

  for (genvar k = 1; k < 8; k++) begin : g_window
    assign window_i[k] = entry[k-1][11:0];
    assign window_q[k] = entry[k-1][23:12];
  end

endmodule
