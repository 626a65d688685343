// ============================================================================
// register_read_check.sv : counter read path of the register file
// ============================================================================

module register_read_check (
  input logic          clk,
  input logic          rst,
  input logic          port_rst,
  input logic          scan_en,
  input logic          axi_awvalid,
  input logic [7:2]    axi_awaddr,
  input logic          axi_wvalid,
  input logic [31:0]   axi_wdata,
  input logic [3:0]    axi_wstrb,
  input logic          axi_bready,
  input logic          axi_arvalid,
  input logic [7:2]    axi_araddr,
  input logic          axi_rready,
  input logic          flush_busy,
  input logic          miss_pending,
  input logic [31:0]   stat_tiles,
  input logic [31:0]   stat_spills
);

  logic          axi_awready;
  logic          axi_wready;
  logic          axi_bvalid;
  logic [1:0]    axi_bresp;
  logic          axi_arready;
  logic          axi_rvalid;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic [383:0]  clear_values;
  logic [1:0]    mode;
  logic          flush_request;
  logic          stat_clear;

  register_file registers (.*);

  // All 32 bits of a counter reach axi_rdata, which no testbench run can
  // show for bits 31:24.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (started && $past(axi_arvalid && axi_arready)) begin
      if ($past(axi_araddr) == 6'h13) assert (axi_rdata == $past(stat_tiles));
      if ($past(axi_araddr) == 6'h14) assert (axi_rdata == $past(stat_spills));
    end
  end

endmodule
