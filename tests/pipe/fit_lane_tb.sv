// ============================================================================
// fit_lane_tb.sv : fit lane compare against the plain sum
// ============================================================================

`timescale 1ps/1ps

module fit_lane_tb;

  logic [29:0] row_a;
  logic [29:0] column_a;
  logic [29:0] row_b;
  logic [29:0] column_b;
  logic [23:0] sample;
  logic        match_a;
  logic        match_b;

  fit_lane dut (.*);

  function automatic logic reference(logic [29:0] row, logic [29:0] column, logic [23:0] s);
    longint prediction;
    prediction = (longint'($signed(row)) + longint'($signed(column))) >>> 2;
    return prediction >= 0 && prediction < 64'd16777216 && prediction == longint'(s);
  endfunction

  // Operands as the fitter forms them: a row term below 2^28 and a column
  // term below 2^27 in magnitude, so that their sum never wraps.
  function automatic logic [29:0] signed_random(int bits);
    logic [29:0] value;
    value = 30'($urandom) & ((30'd1 << bits) - 30'd1);
    return value[bits-1] ? value | ~((30'd1 << bits) - 30'd1) : value;
  endfunction

  int errors = 0;
  int match_count = 0;

  initial begin
    for (int n = 0; n < 2000000; n++) begin
      sample = 24'($urandom);
      case (n % 6)
        // exact sums, with every rounding remainder
        0, 1: begin
          column_a = signed_random(1 + $urandom % 28);
          row_a = {4'd0, sample, 2'($urandom)} - column_a;
        end
        // one off the exact sum
        2: begin
          column_a = signed_random(1 + $urandom % 28);
          row_a = {4'd0, sample, 2'b00} - column_a + 30'($urandom % 9) - 30'd4;
        end
        // out of range and negative sums
        3: begin
          column_a = signed_random(28);
          row_a = {{3{1'($urandom)}}, 1'($urandom), sample, 2'($urandom)} - column_a;
        end
        default: begin
          row_a = signed_random(29);
          column_a = signed_random(28);
        end
      endcase
      row_b = row_a ^ (30'd1 << ($urandom % 27));
      column_b = column_a;
      #1;
      if (match_a != reference(row_a, column_a, sample) || match_b != reference(row_b, column_b, sample)) begin
        errors++;
        if (errors < 10) begin
          $display("BENCH FAIL row %h column %h sample %h", row_a, column_a, sample);
        end
      end
      match_count += match_a;
    end
    $display("matches %0d", match_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
