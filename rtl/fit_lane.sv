// ============================================================================
// fit_lane.sv : exact match of one sample against both candidates
// ============================================================================

module fit_lane (
  input  logic [29:0] row_a,
  input  logic [29:0] column_a,
  input  logic [29:0] row_b,
  input  logic [29:0] column_b,
  input  logic [23:0] sample,
  output logic        match_a,
  output logic        match_b
);

  // A candidate matches when bits 29:2 of row + column equal the sample with
  // four zero bits above it, which also covers the range check. The sum is
  // compared without being formed: each bit of the expected value fixes the
  // carry that must enter that bit, and the match holds when every such carry
  // is the one that the bit below produces.
  logic [27:0] expected;

  assign expected = {4'd0, sample};

  function automatic logic sum_equals(input logic [29:0] x, input logic [29:0] y, input logic [27:0] k);
    logic        carry_low;
    logic [27:0] carry_needed;
    logic [27:0] carry_made;
    carry_low    = (x[1] & y[1]) | ((x[1] ^ y[1]) & x[0] & y[0]);
    carry_needed = x[29:2] ^ y[29:2] ^ k;
    carry_made   = {(x[28:2] & y[28:2]) | ((x[28:2] | y[28:2]) & ~k[26:0]), carry_low};
    return carry_needed == carry_made;
  endfunction

  assign match_a = sum_equals(row_a, column_a, expected);
  assign match_b = sum_equals(row_b, column_b, expected);

endmodule
