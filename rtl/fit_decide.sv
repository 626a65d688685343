// ============================================================================
// fit_decide.sv : fit or spill choice and new entry fields
// ============================================================================

module fit_decide (
  input  logic [63:0] match_a,
  input  logic [63:0] match_b,
  input  logic [63:0] covered,
  input  logic        clear,
  input  logic [3:0]  clear_index,
  input  logic [1:0]  mode,
  input  logic        prev_spill,
  input  logic [75:0] plane_a,
  input  logic [75:0] plane_b,
  output logic [1:0]  state,
  output logic [3:0]  new_clear_index,
  output logic [75:0] plane0,
  output logic [75:0] plane1,
  output logic [63:0] select,
  output logic        spill,
  output logic        partial
);

  logic full;
  logic all_a;
  logic all_either;
  logic compress;
  logic one_a;
  logic two;

  assign full       = &covered;
  assign all_a      = &match_a;
  assign all_either = &(match_a | match_b);

  // Rules in order. The rule for B alone is left out because it can never
  // apply: when every sample matches B, the three samples that define A lie
  // on B, so A equals B and the rule for A has already applied.
  //
  // B's anchor is not range checked. When it lies outside 0 to 2^24 - 1, the
  // 24-bit anchor predicts B's three defining samples out of range, so they
  // do not match B. They cannot all match A either, since A would then equal
  // B and have an anchor in range. Two planes are therefore never chosen with
  // such a B, as the range check requires.
  assign partial  = ~clear & prev_spill & ~full;
  assign compress = ~clear & mode[0] & ~partial;
  assign one_a    = compress & all_a;
  assign two      = compress & ~all_a & mode[1] & all_either;
  assign spill    = ~clear & ~one_a & ~two;

  // New entry fields
  assign state[1]        = two | spill;
  assign state[0]        = one_a | spill;
  assign new_clear_index = clear_index & {4{clear}};
  assign plane0          = plane_a & {76{one_a | two}};
  assign plane1          = plane_b & {76{two}};
  assign select          = ~match_a & {64{two}};

endmodule
