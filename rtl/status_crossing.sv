// Status snapshot crossing
module status_crossing #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] source_data,
  input  logic             target_clk,
  input  logic             target_clear,
  output logic [WIDTH-1:0] target_data
);

  // Target side of the handshake
  logic request;
  logic acknowledge_seen;
  logic copy;
  logic copy_clk;

  // Source side of the handshake
  logic request_seen;
  logic armed;
  logic acknowledge;
  logic capture;
  logic capture_clk;
  logic [WIDTH-1:0] snapshot;

  // Raise a request whenever the last handshake has closed. The target side belongs to the
  // source's reset, which reaches it only as a synchronous clear, because the APB side keeps
  // running and reads the copy.
  always_ff @(posedge target_clk) begin
    if (target_clear) begin
      request <= 1'b0;
    end else if (request == acknowledge_seen) begin
      request <= !acknowledge_seen;
    end
  end

  // Reset high, so that the request reads as low only once the target's own low has arrived
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .clear (1'b0),
    .d     (request),
    .q     (request_seen)
  );

  // Answer only a request that has risen since the source reset. A short reset can cut a
  // handshake whose acknowledge the target has already taken, and the target then copies the
  // snapshot while its request is still up, so that request must not start a capture.
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  // Capture every field in the same cycle and hold them until the next request
  assign capture = request_seen && armed && !acknowledge;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen && armed;
    end
  end

  clock_gate u_capture_gate (
    .clk         (source_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Keep the snapshot through a source reset, since the target may be copying it then. It is
  // read only after a capture.
  always_ff @(posedge capture_clk) begin
    snapshot <= source_data;
  end

  // The target may copy while the acknowledge is up, so the snapshot must not move then
  /* verilator lint_off SYNCASYNCNET */
  snapshot_held : assert property (@(posedge source_clk) disable iff (!source_rst_n)
    (acknowledge && request_seen) |=> $stable(snapshot));
  /* verilator lint_on SYNCASYNCNET */

  synchronizer u_acknowledge_sync (
    .clk   (target_clk),
    .rst_n (1'b1),
    .clear (target_clear),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Copy the held snapshot once the acknowledge has arrived
  assign copy = request && acknowledge_seen;

  clock_gate u_copy_gate (
    .clk         (target_clk),
    .enable      (copy || target_clear),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (target_clear) begin
      target_data <= '0;
    end else begin
      target_data <= snapshot;
    end
  end

endmodule
