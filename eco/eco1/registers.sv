// ============================================================================
// registers.sv : register-file part of ECO 1
// ============================================================================

module eco1_registers (
  input  logic         clk,
  input  logic         rst,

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
  output logic [31:24] axi_rdata,

  output logic         stat_clear,
  input  logic [31:0]  stat_tiles,
  input  logic [31:0]  stat_spills
);

  localparam logic [5:0] CONTROL_INDEX = 6'h11;
  localparam logic [5:0] TILES_INDEX   = 6'h13;
  localparam logic [5:0] SPILLS_INDEX  = 6'h14;

  // clear request
  logic write_now;

  assign write_now = !address_held_qn && !data_held_qn && bvalid_qn;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_clear <= 1'b0;
    end else begin
      stat_clear <= write_now && (~write_index_qn == CONTROL_INDEX) && !write_strobe_qn && !write_data_qn;
    end
  end

  // read data
  logic        read_load;
  logic [31:0] stat_value;

  assign read_load = arvalid && arready;

  always_comb begin
    stat_value = 32'd0;
    if (araddr == TILES_INDEX) begin
      stat_value = stat_tiles;
    end else if (araddr == SPILLS_INDEX) begin
      stat_value = stat_spills;
    end
  end

  // The old next state of a read-data flop is zero whenever a counter is
  // addressed, so the counter bit is merged in by an OR.
  assign rdata_next = rdata_next_old | ({24{read_load}} & stat_value[23:0]);

  always_ff @(posedge clk) begin
    if (read_load) begin
      axi_rdata <= stat_value[31:24];
    end
  end

endmodule
