// ============================================================================
// scan_shift_tb.sv : random pattern through every scan chain
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS   = 32;
  localparam int PERIOD   = 5000;
  localparam int COMPARED = 128;
  localparam int LONGEST  = 4096;

  logic        clk;
  logic        axi_clk;
  logic [31:0] scan_in;
  wire  [31:0] scan_out;

  // Shift mode with every functional input held low
  menkar_zc dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (1'b1),
    .axi_rst_n      (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (1'b0),
    .in_half        (1'b0),
    .in_op          (1'b0),
    .in_clear_index (4'd0),
    .in_addr        (24'd0),
    .in_cover       (32'd0),
    .in_depth       (768'd0),
    .l2_req_credit  (1'b0),
    .l2_fill_valid  (1'b0),
    .l2_fill_addr   (24'd0),
    .l2_fill_data   (256'd0),
    .axi_awvalid    (1'b0),
    .axi_awaddr     (8'd0),
    .axi_wvalid     (1'b0),
    .axi_wdata      (32'd0),
    .axi_wstrb      (4'd0),
    .axi_bready     (1'b0),
    .axi_arvalid    (1'b0),
    .axi_araddr     (8'd0),
    .axi_rready     (1'b0)
  );

  // ==========================================================================
  // Chain table
  // ==========================================================================

  logic [15:0] words [2 * CHAINS];
  int          length [CHAINS];
  logic [7:0]  parity [CHAINS];
  int          longest;
  string       table_file;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains= table");
      $finish;
    end
    $readmemh(table_file, words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = words[2 * chain];
      parity[chain] = words[2 * chain + 1];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // The bit driven before edge n leaves a chain of L flops after edge
  // n + L - 1, inverted when the chain holds an odd number of inversions.

  logic [LONGEST + COMPARED - 1:0] stimulus [CHAINS];
  int         compared [CHAINS];
  int         mismatches [CHAINS];
  int         first_mismatch [CHAINS];
  int         cycles;
  int         failed;
  logic       expected;
  string      polarity;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    scan_in = '0;
    #1;
    cycles = longest + COMPARED;
    if (longest > LONGEST) begin
      $display("SCAN FAIL: a chain of %0d flops is longer than the bench's %0d", longest, LONGEST);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stimulus[chain][cycle] = $random & 1;
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(PERIOD / 2 - 1);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      axi_clk = 1'b0;
      #1;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain] - 1 && compared[chain] < COMPARED) begin
          expected = stimulus[chain][cycle - length[chain] + 1] ^ parity[chain][0];
          compared[chain]++;
          if (parity[chain] > 1 || scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
    end

    // ========================================================================
    // Report
    // ========================================================================

    failed = 0;
    $display("  chain  length  parity  compared  mismatches  first at edge");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || compared[chain] < COMPARED || mismatches[chain] > 0) begin
        failed++;
      end
      if (parity[chain] > 1) begin
        polarity = "broken";
      end else if (parity[chain][0]) begin
        polarity = "odd";
      end else begin
        polarity = "even";
      end
      if (first_mismatch[chain] < 0) begin
        $display("  %5d  %6d  %6s  %8d  %10d  %13s", chain, length[chain], polarity,
                 compared[chain], mismatches[chain], "-");
      end else begin
        $display("  %5d  %6d  %6s  %8d  %10d  %13d", chain, length[chain], polarity,
                 compared[chain], mismatches[chain], first_mismatch[chain]);
      end
    end
    if (failed > 0) begin
      $display("SCAN FAIL: %0d of %0d chains do not shift their pattern", failed, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains, %0d bits compared on each", CHAINS, COMPARED);
    end
    $finish;
  end

endmodule
