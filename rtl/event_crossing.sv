// Event pulse crossing
module event_crossing (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_event,
  input  logic target_clk,
  input  logic target_rst_n,
  output logic target_event
);

  logic source_toggle;
  logic target_toggle;
  logic seen_toggle;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_toggle <= 1'b0;
    end else if (source_event) begin
      source_toggle <= !source_toggle;
    end
  end

  synchronizer u_toggle_sync (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (source_toggle),
    .q     (target_toggle)
  );

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      seen_toggle <= 1'b0;
    end else begin
      seen_toggle <= target_toggle;
    end
  end

  assign target_event = (target_toggle != seen_toggle);

endmodule
