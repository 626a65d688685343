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

  // A prediction is 4 times the sample plus a rounding remainder, so bits 1:0
  // take no part in the compare.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] prediction_a;
  logic [29:0] prediction_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign prediction_a = row_a + column_a;
  assign prediction_b = row_b + column_b;

  assign match_a = (prediction_a[29:26] == 4'd0) && (prediction_a[25:2] == sample);
  assign match_b = (prediction_b[29:26] == 4'd0) && (prediction_b[25:2] == sample);

endmodule
