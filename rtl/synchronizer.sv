// Two-flop synchronizer
module synchronizer #(
  parameter int   STAGES      = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic              first_stage;
  logic [STAGES-2:0] later_stages;
  logic [STAGES-2:0] shifted;

  assign shifted = (STAGES - 1)'({later_stages, first_stage});

  // Clear synchronously where the reset belongs to another domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= RESET_VALUE;
      later_stages <= {(STAGES - 1){RESET_VALUE}};
    end else if (clear) begin
      first_stage  <= RESET_VALUE;
      later_stages <= {(STAGES - 1){RESET_VALUE}};
    end else begin
      first_stage  <= d;
      later_stages <= shifted;
    end
  end

  assign q = later_stages[STAGES-2];

endmodule
