// Branch select and projection
module bmu_branch
  import toadflax_pkg::*;
  import toadflax_tables_pkg::*;
#(
  parameter int UNIT = 0,
  parameter int CODE = 0
) (
  input  logic                             pipe_clk,
  input  logic [STATES-1:0][3:0]           survivors,
  input  logic [15:0][CORR_BITS-1:0]       corr_i,
  input  logic [15:0][CORR_BITS-1:0]       corr_q,
  input  logic [1:0]                       select_class,
  input  logic                             select_index5,
  input  logic                             project_offset,
  output logic signed [BRANCH_BITS-1:0]    branch_metric
);

  localparam int DOT_BITS = CORR_BITS + 7;

  // Predecessor of the branch into state 4 UNIT + class under code CODE
  function automatic int predecessor(input int choice);
    int m;
    int class_number;
    m = 4 + choice / 4;
    class_number = choice % 4;
    return (4 * UNIT + class_number - m * (2 * CODE - 3) + 4 * STATES) % STATES;
  endfunction

  // Look up the projection phase of each choice
  function automatic logic [7:0][5:0] phase_table(input logic sine);
    logic [7:0][5:0] values;
    for (int choice = 0; choice < 8; choice++) begin
      values[choice] = sine ? PROJ_S[predecessor(choice)] : PROJ_C[predecessor(choice)];
    end
    return values;
  endfunction

  localparam logic [7:0][5:0] PHASE_COS = phase_table(1'b0);
  localparam logic [7:0][5:0] PHASE_SIN = phase_table(1'b1);

  // Read the predecessor's survivor symbols
  logic [7:0][3:0] survivor_choice;
  logic [3:0]      tail;

  for (genvar choice = 0; choice < 8; choice++) begin : g_choice
    assign survivor_choice[choice] = survivors[predecessor(choice)];
  end

  assign tail = survivor_choice[{select_index5, select_class}];

  // Select the correlation named by the tail, and look up the predecessor phase
  logic signed [CORR_BITS-1:0] selected_i;
  logic signed [CORR_BITS-1:0] selected_q;
  logic signed [5:0]           phase_cos;
  logic signed [5:0]           phase_sin;

  always_ff @(posedge pipe_clk) begin
    selected_i <= corr_i[tail];
    selected_q <= corr_q[tail];
    phase_cos  <= PHASE_COS[{select_index5, select_class}];
    phase_sin  <= PHASE_SIN[{select_index5, select_class}];
  end

  // Project onto the predecessor phase. The offset is added ahead of the shift, as
  // 128 x 64, so that it joins the products' sum instead of a carry chain after it.
  logic signed [DOT_BITS-1:0] offset;
  logic signed [DOT_BITS-1:0] dot;

  assign offset = project_offset ? DOT_BITS'(LAG_OFFSET * 64) : '0;
  assign dot = DOT_BITS'(selected_i * phase_cos) + DOT_BITS'(selected_q * phase_sin) + offset;

  always_ff @(posedge pipe_clk) begin
    branch_metric <= BRANCH_BITS'(dot >>> 6);
  end

endmodule
