// Sample magnitude estimate
module sample_magnitude (
  input  logic signed [9:0] sample_i,
  input  logic signed [9:0] sample_q,
  output logic [9:0]        magnitude
);

  // Take the absolute values
  logic [9:0] abs_i;
  logic [9:0] abs_q;

  assign abs_i = sample_i[9] ? 10'(-sample_i) : 10'(sample_i);
  assign abs_q = sample_q[9] ? 10'(-sample_q) : 10'(sample_q);

  // Order them
  logic [9:0] larger;
  logic [9:0] smaller;

  assign larger = (abs_i > abs_q) ? abs_i : abs_q;
  assign smaller = (abs_i > abs_q) ? abs_q : abs_i;

  // Take the larger of two straight-line estimates, within 3% of the true magnitude
  logic [9:0] blend;

  assign blend = larger - (larger >> 3) + (smaller >> 1);
  assign magnitude = (blend > larger) ? blend : larger;

endmodule
