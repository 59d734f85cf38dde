// Add-compare-select unit
module acs_unit
  import toadflax_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic [STATES-1:0][METRIC_BITS-1:0] metric_previous,
  input  logic [STATES-1:0][1:0]             survivor_previous,
  input  logic [3:0][BRANCH_BITS-1:0]        branch_metric,
  input  logic [1:0]                         acs_class,
  input  logic                               index5,
  output logic [METRIC_BITS-1:0]             metric,
  output logic [1:0]                         decision,
  output logic [1:0]                         survivor2
);

  // Predecessor of state 4 UNIT + class under a code
  function automatic int predecessor(input int code, input int choice);
    int m;
    int class_number;
    m = 4 + choice / 4;
    class_number = choice % 4;
    return (4 * UNIT + class_number - m * (2 * code - 3) + 4 * STATES) % STATES;
  endfunction

  // Select the predecessors by index and class
  logic [3:0][METRIC_BITS-1:0] metric_in;
  logic [3:0][1:0]             survivor_in;
  logic [3:0][METRIC_BITS-1:0] branch_in;

  for (genvar code = 0; code < 4; code++) begin : g_code
    logic [7:0][METRIC_BITS-1:0] metric_choice;
    logic [7:0][1:0]             survivor_choice;

    for (genvar choice = 0; choice < 8; choice++) begin : g_choice
      assign metric_choice[choice] = metric_previous[predecessor(code, choice)];
      assign survivor_choice[choice] = survivor_previous[predecessor(code, choice)];
    end

    assign metric_in[code] = metric_choice[{index5, acs_class}];
    assign survivor_in[code] = survivor_choice[{index5, acs_class}];
    assign branch_in[code] = METRIC_BITS'($signed(branch_metric[code]));
  end

  // Add
  logic [3:0][METRIC_BITS-1:0] candidate;

  for (genvar code = 0; code < 4; code++) begin : g_add
    assign candidate[code] = metric_in[code] + branch_in[code];
  end

  // Compare every pair of candidates at once
  function automatic logic beats(input logic [METRIC_BITS-1:0] x, input logic [METRIC_BITS-1:0] y);
    logic [METRIC_BITS-1:0] difference;
    difference = x - y;
    return !difference[METRIC_BITS-1] && (x != y);
  endfunction

  logic beats_1_0;
  logic beats_3_2;
  logic beats_2_0;
  logic beats_2_1;
  logic beats_3_0;
  logic beats_3_1;

  assign beats_1_0 = beats(candidate[1], candidate[0]);
  assign beats_3_2 = beats(candidate[3], candidate[2]);
  assign beats_2_0 = beats(candidate[2], candidate[0]);
  assign beats_2_1 = beats(candidate[2], candidate[1]);
  assign beats_3_0 = beats(candidate[3], candidate[0]);
  assign beats_3_1 = beats(candidate[3], candidate[1]);

  // Resolve the tie tree
  logic upper_wins;

  always_comb begin
    case ({beats_3_2, beats_1_0})
      2'b00:   upper_wins = beats_2_0;
      2'b01:   upper_wins = beats_2_1;
      2'b10:   upper_wins = beats_3_0;
      default: upper_wins = beats_3_1;
    endcase
  end

  assign decision = upper_wins ? {1'b1, beats_3_2} : {1'b0, beats_1_0};

  // Select
  assign metric = candidate[decision];
  assign survivor2 = survivor_in[decision];

endmodule
