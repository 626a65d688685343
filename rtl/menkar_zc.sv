// ============================================================================
// menkar_zc.sv : depth-compression and fast-clear codec, top level
// ============================================================================

module menkar_zc (
  // clocks, resets and test
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,

  // west link
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_half,
  input  logic         in_op,
  input  logic [3:0]   in_clear_index,
  input  logic [23:0]  in_addr,
  input  logic [31:0]  in_cover,
  input  logic [767:0] in_depth,

  // east output
  output logic         out_valid,
  output logic         out_half,
  output logic [23:0]  out_addr,
  output logic         out_spill,
  output logic [1:0]   out_state,
  output logic [3:0]   out_clear_index,
  output logic [75:0]  out_plane0,
  output logic [75:0]  out_plane1,
  output logic [63:0]  out_select,
  output logic [767:0] out_depth,
  output logic [95:0]  out_byte_mask,

  // east L2 link
  output logic         l2_req_valid,
  output logic         l2_req_evict,
  output logic [23:0]  l2_req_addr,
  output logic [255:0] l2_req_data,
  input  logic         l2_req_credit,
  input  logic         l2_fill_valid,
  input  logic [23:0]  l2_fill_addr,
  input  logic [255:0] l2_fill_data,

  // north register port
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

endmodule
