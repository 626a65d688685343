// ============================================================================
// gate_edge_check.sv : enabled edge of each clock gate reaches its output
// ============================================================================

module gate_edge_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk,
  input logic enable_latch
);

  // The register file's gates run on axi_clk and have no parent.
  bit axi_domain;

  initial begin
    automatic string path = $sformatf("%m");
    axi_domain = 0;
    for (int index = 0; index + 10 <= path.len(); index++) begin
      if (path.substr(index, index + 9) == "registers.") begin
        axi_domain = 1;
      end
    end
  end

  // A gate whose latch is open at a core edge must pass that edge, which it
  // cannot where its parent is closed.
  always @(posedge gate_check_top.bench.dut.clk) begin
    if (!axi_domain) begin
      automatic logic open = enable_latch;
      #1;
      gate_check_top.gates_checked += int'(open === 1'b1);
      if (open === 1'b1 && gated_clk !== 1'b1) begin
        gate_check_top.fail($sformatf("%m: enabled edge lost behind a closed parent"));
      end
    end
  end

endmodule

bind clock_gate gate_edge_check edge_check (.*);
