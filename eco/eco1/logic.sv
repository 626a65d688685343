// ============================================================================
// logic.sv : new logic of ECO 1, with its taps on the 1.0 netlist
// ============================================================================

// Inputs named *_qn are the QN nets of 1.0 scan flops, which hold the
// inverse of their RTL register. The module's registers keep the names that
// the patched RTL gives them, so that the ECO netlist and the patched
// synthesis compare register by register.
module eco1_logic (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         scan_mode,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         core_synced_qn,
  input  logic         axi_synced_qn,

  input  logic         out_valid,
  input  logic         out_half,
  input  logic         out_spill,

  input  logic         address_held_qn,
  input  logic         data_held_qn,
  input  logic         bvalid_qn,
  input  logic [5:0]   write_index_qn,
  input  logic         write_strobe_qn,
  input  logic         write_data_qn,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [7:2]   araddr,

  input  logic [23:0]  rdata_next_old,
  output logic [23:0]  rdata_next,
  output logic [31:24] rdata_high
);

  // resets as the 1.0 synchronizers give them
  logic core_reset;
  logic axi_reset;

  assign core_reset = scan_mode ? !rst_n : core_synced_qn;
  assign axi_reset = scan_mode ? !axi_rst_n : axi_synced_qn;

  logic        stat_clear;
  logic [31:0] stat_tiles;
  logic [31:0] stat_spills;

  eco1_registers registers (
    .clk             (axi_clk),
    .rst             (axi_reset),
    .address_held_qn (address_held_qn),
    .data_held_qn    (data_held_qn),
    .bvalid_qn       (bvalid_qn),
    .write_index_qn  (write_index_qn),
    .write_strobe_qn (write_strobe_qn),
    .write_data_qn   (write_data_qn),
    .arvalid         (arvalid),
    .arready         (arready),
    .araddr          (araddr),
    .rdata_next_old  (rdata_next_old),
    .rdata_next      (rdata_next),
    .axi_rdata       (rdata_high),
    .stat_clear      (stat_clear),
    .stat_tiles      (stat_tiles),
    .stat_spills     (stat_spills)
  );

  statistics statistics (
    .clk           (clk),
    .rst           (core_reset),
    .out_valid     (out_valid),
    .out_half      (out_half),
    .out_spill     (out_spill),
    .clear_request (stat_clear),
    .tiles         (stat_tiles),
    .spills        (stat_spills)
  );

endmodule
