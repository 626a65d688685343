// ============================================================================
// register_file.sv : AXI4-Lite clear values, mode and flush control
// ============================================================================

module register_file (
  input  logic          clk,
  input  logic          rst,
  input  logic          port_rst,
  input  logic          scan_en,

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [7:2]    axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [7:2]    axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  output logic [383:0]  clear_values,
  output logic [1:0]    mode,
  output logic          flush_request,
  input  logic          flush_busy,
  input  logic          miss_pending,

  output logic          stat_clear,
  input  logic [31:0]   stat_tiles,
  input  logic [31:0]   stat_spills
);

  localparam logic [5:0] MODE_INDEX    = 6'h10;
  localparam logic [5:0] CONTROL_INDEX = 6'h11;
  localparam logic [5:0] STATUS_INDEX  = 6'h12;
  localparam logic [5:0] TILES_INDEX   = 6'h13;
  localparam logic [5:0] SPILLS_INDEX  = 6'h14;

  // ==========================================================================
  // Write channels
  // ==========================================================================

  logic        address_held;
  logic [5:0]  write_index;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;
  logic        response_held;
  logic        read_held;
  logic        clear_pulse;

  // port_rst is axi_rst_n, low active, taken by a plain register at every
  // edge. From the first axi_clk edge that samples axi_rst_n low, and for as
  // long as it stays low, that register holds axi_bvalid and axi_rvalid low,
  // so that no response waits or is raised while the port is in reset (AMBA
  // AXI protocol specification, section A3.1.2). A response held or raised
  // in that time stays in response_held or read_held until the synchronized
  // reset, two edges later, clears it, and a write held behind such a
  // response waits with it and is abandoned. A write whose address and data
  // were taken before that edge, with no response waiting, still takes
  // effect there, without a response, and a flush that it writes is served;
  // a counter clear, which the write response makes, is hidden with the
  // response. axi_rst_n reaches no output of the port without a register.
  logic        port_reset_q;

  always_ff @(posedge clk) begin
    port_reset_q <= port_rst;
  end

  assign axi_bvalid = response_held && !port_reset_q;
  assign axi_rvalid = read_held && !port_reset_q;
  assign stat_clear = clear_pulse && !port_reset_q;

  assign axi_awready = !rst && !address_held;
  assign axi_wready = !rst && !data_held;
  assign axi_bresp = 2'b00;
  assign write_now = address_held && data_held && !response_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      response_held <= 1'b0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        address_held <= 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        data_held <= 1'b1;
      end
      if (write_now) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        response_held <= 1'b1;
      end
      if (axi_bvalid && axi_bready) begin
        response_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready) begin
      write_index <= axi_awaddr;
    end
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [23:0] clear_value [16];

  // Each clear value is clocked only by its reset and its own writes.
  for (genvar index = 0; index < 16; index++) begin : clear
    logic        value_clock;
    logic [23:0] value;

    clock_gate value_gate (
      .clk         (clk),
      .enable      (rst || (write_now && (write_index == 6'(index)))),
      .test_enable (scan_en),
      .gated_clk   (value_clock)
    );

    always_ff @(posedge value_clock) begin
      if (rst) begin
        value <= 24'd0;
      end else if (write_now && (write_index == 6'(index))) begin
        for (int lane = 0; lane < 3; lane++) begin
          if (write_strobe[lane]) begin
            value[8*lane +: 8] <= write_data[8*lane +: 8];
          end
        end
      end
    end

    assign clear_value[index] = value;
    assign clear_values[24*index +: 24] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= 2'b11;
    end else if (write_now && (write_index == MODE_INDEX) && write_strobe[0]) begin
      mode <= write_data[1:0];
    end
  end

  // flush_request is high for the axi_clk cycle after the edge that takes a
  // CONTROL flush write, and the core counts its rising edge. This file's
  // reset only lowers it, which the core does not count, so a flush raised
  // before this reset acts is still served. A write whose response the reset
  // abandons raises no request. A flush written while one is still running
  // joins it.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= write_now && (write_index == CONTROL_INDEX) && write_strobe[0] && write_data[0] && !flush_busy;
    end
  end

  // stat_clear rises with the write response of a CONTROL clear, whatever
  // the flush state, and the core counts its rising edge
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pulse <= 1'b0;
    end else begin
      clear_pulse <= write_now && (write_index == CONTROL_INDEX) && write_strobe[0] && write_data[1];
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic [5:0]  read_index;
  logic [31:0] read_value;

  assign read_index = axi_araddr;
  assign axi_arready = !rst && !read_held;
  assign axi_rresp = 2'b00;

  always_comb begin
    read_value = 32'd0;
    if (read_index < 6'd16) begin
      read_value = {8'd0, clear_value[read_index[3:0]]};
    end else if (read_index == MODE_INDEX) begin
      read_value = {30'd0, mode};
    end else if (read_index == STATUS_INDEX) begin
      read_value = {30'd0, miss_pending, flush_busy};
    end else if (read_index == TILES_INDEX) begin
      read_value = stat_tiles;
    end else if (read_index == SPILLS_INDEX) begin
      read_value = stat_spills;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_held <= 1'b0;
    end else if (axi_arvalid && axi_arready) begin
      read_held <= 1'b1;
    end else if (axi_rvalid && axi_rready) begin
      read_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      axi_rdata <= read_value;
    end
  end

endmodule
