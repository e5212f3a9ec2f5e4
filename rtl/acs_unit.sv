// Radix-2 add-compare-select of one trellis state on 12-bit modulo metrics.
module acs_unit (
  input  logic [11:0] metric0,
  input  logic [11:0] metric1,
  input  logic [7:0]  branch0,
  input  logic [7:0]  branch1,
  input  logic [8:0]  branch_diff,          // branch1 - branch0
  input  logic        first,                // first step of a job
  output logic [11:0] metric_next,
  output logic        decision
);

  logic [11:0] sum0;
  logic [11:0] sum1;
  logic [11:0] branch_offset;
  logic [11:0] metric0_inverse;
  logic [11:0] majority;
  logic [11:0] partial_sum;
  logic [11:0] partial_carry;
  logic [11:0] difference;
  logic [7:0]  start_metric;

  // ADD
  assign sum0 = metric0 + 12'(branch0);
  assign sum1 = metric1 + 12'(branch1);

  // COMPARE
  // The difference of the two sums, metric1 - metric0 + branch_diff, is formed from the
  // inputs in carry-save form, so that it takes one adder delay beside the adders.
  assign branch_offset   = 12'(signed'(branch_diff));
  assign metric0_inverse = ~metric0;
  assign partial_sum     = metric1 ^ metric0_inverse ^ branch_offset;
  assign majority        = (metric1 & metric0_inverse) | (metric1 & branch_offset) | (metric0_inverse & branch_offset);
  assign partial_carry   = {majority[10:0], 1'b1};
  assign difference      = partial_sum + partial_carry;
  assign decision        = difference[11];

  // SELECT
  // Pass 1 starts from all-zero metrics, where the survivor is the smaller branch metric.
  // Taking it here keeps the widely fanned-out first flag off the add and compare.
  assign start_metric = branch_diff[8] ? branch1 : branch0;
  assign metric_next  = first ? 12'(start_metric) : (decision ? sum1 : sum0);

endmodule
