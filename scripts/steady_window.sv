// Probe bound into the top-level testbench by scripts/steady_window.py: prints the time of
// the clock edge that transfers the first word of each output block. It reads the bench's
// own handshake flag, set half a cycle before the edge, and its word count.
module steady_window_probe (
  input logic clk,
  input bit   fire,
  input int   received
);
  always @(posedge clk) begin
    if (fire && received % 8 == 0) begin
      $display("STEADY_WINDOW block %0d first_word_ns %0.3f", received / 8, $realtime);
    end
  end
endmodule

bind toadflax_tb steady_window_probe u_steady_window_probe (
  .clk      (clk),
  .fire     (sink_fire),
  .received (received)
);
