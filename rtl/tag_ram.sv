// ============================================================================
// tag_ram.sv : 256x64 tag SRAM wrapper
// ============================================================================

module tag_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro sees an edge only on an access cycle.
  logic macro_clk;

  clock_gate macro_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
