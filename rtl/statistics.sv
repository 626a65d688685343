// ============================================================================
// statistics.sv : tile and spill counters of the east output
// ============================================================================

module statistics (
  input  logic        clk,
  input  logic        rst,
  input  logic        out_valid,
  input  logic        out_half,
  input  logic        out_spill,
  input  logic        clear_request,
  output logic [31:0] tiles,
  output logic [31:0] spills
);

  logic clear_seen;
  logic clear_now;
  logic tile_done;
  logic spill_done;

  // clear_request is high for one axi_clk cycle, two of clk, and the
  // counters clear once, at its first edge. A beat counted at that edge
  // goes into the cleared count.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_request;
    end
  end

  assign clear_now = clear_request && !clear_seen;
  assign tile_done = out_valid && !out_half;
  assign spill_done = tile_done && out_spill;

  // saturating counts
  always_ff @(posedge clk) begin
    if (rst) begin
      tiles <= 32'd0;
    end else if (clear_now) begin
      tiles <= {31'd0, tile_done};
    end else if (tile_done && (tiles != 32'hFFFF_FFFF)) begin
      tiles <= tiles + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spills <= 32'd0;
    end else if (clear_now) begin
      spills <= {31'd0, spill_done};
    end else if (spill_done && (spills != 32'hFFFF_FFFF)) begin
      spills <= spills + 32'd1;
    end
  end

endmodule
