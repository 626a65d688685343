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
  input  logic [3:0][WIDTH-1:0] first_row,
  output logic [3:0][WIDTH-1:0] row,
  output logic [3:0][WIDTH-1:0] column
);

  // Rows 0 to 3 of H0, from base = 4 anchor + 2. Each row is one sum, with no
  // partial sum shared between rows, so that each maps to one adder.
  logic [3:0][WIDTH-1:0] row_h0;

  assign row_h0[0] = base;
  assign row_h0[1] = base + dy;
  assign row_h0[2] = base + {dy[WIDTH-2:0], 1'b0};
  assign row_h0[3] = dy + {dy[WIDTH-2:0], 1'b0} + base;

  // Rows 4 to 7 of H1 are the registered H0 rows plus 4 dy.
  for (genvar r = 0; r < 4; r++) begin : g_row
    assign row[r] = half ? first_row[r] + {dy[WIDTH-3:0], 2'b00} : row_h0[r];
  end

  // Odd column multiples 1, 3, 5 and 7 dx; the even ones are shifts
  assign column[0] = dx;
  assign column[1] = {dx[WIDTH-2:0], 1'b0} + dx;
  assign column[2] = {dx[WIDTH-3:0], 2'b00} + dx;
  assign column[3] = {dx[WIDTH-4:0], 3'b000} - dx;

endmodule
