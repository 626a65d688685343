// ============================================================================
// plane_derive.sv : candidate planes A and B from six samples
// ============================================================================

module plane_derive (
  input  logic [23:0] s00,
  input  logic [23:0] s40,
  input  logic [23:0] s04,
  input  logic [23:0] s73,
  input  logic [23:0] s37,
  input  logic [23:0] s77,
  output logic [75:0] plane_a,
  output logic [75:0] plane_b
);

  logic [25:0] dx_a;
  logic [25:0] dy_a;
  logic [25:0] dx_b;
  logic [25:0] dy_b;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] anchor_b_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Gradients in quarter units
  assign dx_a = {2'b00, s40} - {2'b00, s00};
  assign dy_a = {2'b00, s04} - {2'b00, s00};
  assign dx_b = {2'b00, s77} - {2'b00, s37};
  assign dy_b = {2'b00, s77} - {2'b00, s73};

  // 4 s77 - 7 dx - 7 dy + 1 equals 7 s37 + 7 s73 - 10 s77 + 1. It is summed
  // from the samples directly so that it does not wait for the gradients, and
  // only modulo 2^26, because B's anchor is kept to 24 bits without a range
  // check (see fit_decide).
  assign anchor_b_sum = {s37[22:0], 3'b000} - {2'b00, s37}
                      + {s73[22:0], 3'b000} - {2'b00, s73}
                      - {s77[22:0], 3'b000} - {1'b0, s77, 1'b0}
                      + 26'd1;

  assign plane_a = {dy_a, dx_a, s00};
  assign plane_b = {dy_b, dx_b, anchor_b_sum[25:2]};

endmodule
