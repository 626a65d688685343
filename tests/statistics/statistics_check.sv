// ============================================================================
// statistics_check.sv : counting and saturation properties of statistics
// ============================================================================

module statistics_check (
  input logic clk,
  input logic rst,
  input logic out_valid,
  input logic out_half,
  input logic out_spill,
  input logic clear_request
);

  localparam logic [31:0] TOP = 32'hFFFF_FFFF;

  logic [31:0] tiles;
  logic [31:0] spills;

  statistics counters (
    .clk           (clk),
    .rst           (rst),
    .out_valid     (out_valid),
    .out_half      (out_half),
    .out_spill     (out_spill),
    .clear_request (clear_request),
    .tiles         (tiles),
    .spills        (spills)
  );

  // ==========================================================================
  // Events as the counters must see them
  // ==========================================================================

  logic request_seen;
  logic clear_edge;
  logic tile_beat;
  logic spill_beat;

  always_ff @(posedge clk) begin
    request_seen <= !rst && clear_request;
  end

  assign clear_edge = clear_request && !request_seen;
  assign tile_beat = out_valid && !out_half;
  assign spill_beat = tile_beat && out_spill;

  // The start state is free, so the counters may start at any value up to
  // the top. The properties hold from the third cycle, once request_seen has
  // followed the request for one cycle.
  logic [1:0] age = 2'd0;
  logic       zeroed = 1'b0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) age <= age + 2'd1;
    if ((age != 2'd0) && (rst || clear_edge)) zeroed <= 1'b1;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  always_ff @(posedge clk) begin
    // age never reaches 3, and saying so keeps the induction off that state
    assert (age != 2'd3);

    if (age == 2'd2) begin
      if ($past(rst)) begin
        assert (tiles == 32'd0);
        assert (spills == 32'd0);
      end else if ($past(clear_edge)) begin
        assert (tiles == {31'd0, $past(tile_beat)});
        assert (spills == {31'd0, $past(spill_beat)});
      end else begin
        assert (tiles == $past(tiles) + {31'd0, $past(tile_beat) && ($past(tiles) != TOP)});
        assert (spills == $past(spills) + {31'd0, $past(spill_beat) && ($past(spills) != TOP)});
      end

      // no wrap
      if (!$past(rst) && !$past(clear_edge)) begin
        assert (($past(tiles) != TOP) || (tiles == TOP));
        assert (($past(spills) != TOP) || (spills == TOP));
      end

      if (zeroed) assert (spills <= tiles);
    end
  end

endmodule
