// Clear from another domain's reset
module reset_clear (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic clear
);

  logic caught_n;
  logic first_stage;

  // Catch the reset at once, so that even a short pulse is held until this clock sees it
  reset_sync u_catch (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (caught_n)
  );

  // Resample it, so that the registers it clears change only on this clock's edges
  always_ff @(posedge clk) begin
    first_stage <= !caught_n;
    clear       <= first_stage;
  end

endmodule
