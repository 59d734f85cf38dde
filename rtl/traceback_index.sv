// Traceback index array
module traceback_index (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       write,
  input  logic [7:0] write_address,
  input  logic       write_index5,
  input  logic [7:0] read_address,
  output logic       read_index5
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = 16;

  logic [255:0]      index_bits;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  // Gate one group of 16 entries a write
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_enable[g] = write && (write_address[7:4] == g[3:0]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    logic [GROUP_SIZE-1:0] group_bits;

    for (genvar e = 0; e < GROUP_SIZE; e++) begin : g_entry
      always_ff @(posedge group_clk[g]) begin
        if (write_address[3:0] == e[3:0]) begin
          group_bits[e] <= write_index5;
        end
      end
    end

    assign index_bits[GROUP_SIZE*g +: GROUP_SIZE] = group_bits;
  end

  assign read_index5 = index_bits[read_address];

endmodule
