// Event pulse crossing
module event_crossing (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_event,
  input  logic target_clk,
  input  logic target_clear,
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

  // A source reset flips the toggle back as it asserts. The third stage lets the clear,
  // which comes from that reset through two stages, arrive first, so the reset never
  // shows as an event.
  synchronizer #(
    .STAGES (3)
  ) u_toggle_sync (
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

  assign target_event = (target_toggle != seen_toggle) && !target_clear;

endmodule
