// ============================================================================
// decode_lane.sv : one sample of the decoder and coverage merge
// ============================================================================

module decode_lane (
  input  logic [25:0] row_a,
  input  logic [25:0] column_a,
  input  logic [25:0] row_b,
  input  logic [25:0] column_b,
  input  logic        select,
  input  logic        use_plane,
  input  logic [23:0] fill,
  input  logic        covered,
  input  logic [23:0] depth,
  output logic [23:0] merged
);

  logic [25:0] row;
  logic [25:0] column;
  logic [23:0] stored;

  // The two rounding bits only feed the carry into bit 2.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign row    = select ? row_b : row_a;
  assign column = select ? column_b : column_a;
  assign sum    = row + column;

  assign stored = use_plane ? sum[25:2] : fill;
  assign merged = covered ? depth : stored;

endmodule
