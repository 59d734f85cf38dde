// Sample memory wrapper
module sram_32x512 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;
  logic [31:0] unused_dout1;
  logic        read_pending;
  logic        capture_clk;
  logic        macro_clk;

  // Clock the macro only in cycles that access it. Its Liberty charges the same energy for
  // every clk0 edge, selected or not.
  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (~request),
    .web0   (~write),
    .wmask0 (4'hf),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'h000),
    .dout1  (unused_dout1)
  );

  // Track the read issued last cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= request & ~write;
    end
  end

  // Capture read data outside any pipeline gate, so a read in flight survives a stall
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_dout;
    end
  end

endmodule
