// ============================================================================
// reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic reset_n_synced;

  sync_cell synchronizer (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (reset_n_synced)
  );

  // The port drives the reset directly in scan mode so that ATPG controls it
  assign reset = scan_mode ? !reset_n : !reset_n_synced;

endmodule
