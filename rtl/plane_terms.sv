// ============================================================================
// plane_terms.sv : row and column terms of one plane
// ============================================================================

module plane_terms #(
  parameter int WIDTH = 26
) (
  input  logic                  half,
  input  logic [WIDTH-1:0]      base,
  input  logic [WIDTH-1:0]      dx,
  input  logic [WIDTH-1:0]      dy,
  output logic [3:0][WIDTH-1:0] row,
  output logic [3:0][WIDTH-1:0] column
);

  // Rows of the half: base is 4 anchor + 2, row y = 4 half + r
  logic [WIDTH-1:0] half_offset;

  assign half_offset = half ? {dy[WIDTH-3:0], 2'b00} : '0;

  assign row[0] = base + half_offset;
  assign row[1] = base + half_offset + dy;
  assign row[2] = base + half_offset + {dy[WIDTH-2:0], 1'b0};
  assign row[3] = base + half_offset + {dy[WIDTH-2:0], 1'b0} + dy;

  // Odd column multiples 1, 3, 5 and 7 dx; the even ones are shifts
  assign column[0] = dx;
  assign column[1] = {dx[WIDTH-2:0], 1'b0} + dx;
  assign column[2] = {dx[WIDTH-3:0], 2'b00} + dx;
  assign column[3] = {dx[WIDTH-4:0], 3'b000} - dx;

endmodule
