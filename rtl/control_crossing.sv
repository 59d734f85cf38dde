// Control crossing into the core
module control_crossing #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             update,
  input  logic [WIDTH-1:0] source_data,
  input  logic             target_clk,
  input  logic             target_clear,
  input  logic             scan_en,
  output logic [WIDTH-1:0] target_data
);

  logic source_toggle;
  logic target_toggle;
  logic seen_toggle;
  logic load;
  logic load_clk;

  // Flip the toggle with every write of the held value
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_toggle <= 1'b0;
    end else if (update) begin
      source_toggle <= !source_toggle;
    end
  end

  // The target side belongs to the source's reset, which reaches it only as a synchronous
  // clear, because the core keeps running and samples the copy on every edge.
  synchronizer u_toggle_sync (
    .clk   (target_clk),
    .rst_n (1'b1),
    .clear (target_clear),
    .d     (source_toggle),
    .q     (target_toggle)
  );

  always_ff @(posedge target_clk) begin
    if (target_clear) begin
      seen_toggle <= 1'b0;
    end else begin
      seen_toggle <= target_toggle;
    end
  end

  // Copy the held value once the toggle has arrived
  assign load = (target_toggle != seen_toggle);

  clock_gate u_load_gate (
    .clk         (target_clk),
    .enable      (load || target_clear),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (target_clear) begin
      target_data <= RESET_VALUE;
    end else begin
      target_data <= source_data;
    end
  end

endmodule
