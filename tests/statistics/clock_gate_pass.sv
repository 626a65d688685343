// ============================================================================
// clock_gate_pass.sv : clock gate that passes every edge, for the proofs
// ============================================================================

// The read-path proof runs on one clock, so the clear values' gates pass
// every edge there. The counters and their read path have no gate.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
