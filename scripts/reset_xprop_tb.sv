// ============================================================================
// reset_xprop_tb.sv : control outputs known after both resets
// ============================================================================

`timescale 1ps/1ps

module reset_xprop_tb;

  localparam int CORE_PERIOD  = 909;
  localparam int AXI_PERIOD   = 1818;
  localparam int RESET_CYCLES = 4;
  localparam int KNOWN_FROM   = 3;
  localparam int CHECKED      = 320;

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic [31:0]  scan_in;
  logic         in_valid;
  logic         in_half;
  logic         in_op;
  logic [3:0]   in_clear_index;
  logic [23:0]  in_addr;
  logic [31:0]  in_cover;
  logic [767:0] in_depth;
  logic         l2_req_credit;
  logic         l2_fill_valid;
  logic [23:0]  l2_fill_addr;
  logic [255:0] l2_fill_data;
  logic         axi_awvalid;
  logic [7:0]   axi_awaddr;
  logic         axi_wvalid;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bready;
  logic         axi_arvalid;
  logic [7:0]   axi_araddr;
  logic         axi_rready;

  wire  [31:0]  scan_out;
  wire          in_ready;
  wire          out_valid;
  wire          l2_req_valid;
  wire          l2_req_evict;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire          axi_arready;
  wire          axi_rvalid;

  // Functional mode holds both test pins low, as its case analysis does
  menkar_zc dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_half        (in_half),
    .in_op          (in_op),
    .in_clear_index (in_clear_index),
    .in_addr        (in_addr),
    .in_cover       (in_cover),
    .in_depth       (in_depth),
    .out_valid      (out_valid),
    .l2_req_valid   (l2_req_valid),
    .l2_req_evict   (l2_req_evict),
    .l2_req_credit  (l2_req_credit),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_addr   (l2_fill_addr),
    .l2_fill_data   (l2_fill_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Every rising edge of axi_clk falls on a rising edge of clk.

  initial begin
    clk = 1'b0;
    #(CORE_PERIOD);
    forever begin
      clk = 1'b1;
      #(CORE_PERIOD / 2);
      clk = 1'b0;
      #(CORE_PERIOD - CORE_PERIOD / 2);
    end
  end

  initial begin
    axi_clk = 1'b0;
    #(AXI_PERIOD);
    forever begin
      axi_clk = 1'b1;
      #(AXI_PERIOD / 2);
      axi_clk = 1'b0;
      #(AXI_PERIOD / 2);
    end
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================
  // +inputs=x leaves every input unknown, +inputs=random draws each one anew
  // at every falling edge of clk. Once a reset has ended, the valid inputs
  // of its domain go idle and the data inputs stay as they were.

  logic random_inputs;
  logic core_idle;
  logic axi_idle;
  int   seed;

  task automatic drive_inputs();
    if (random_inputs) begin
      scan_in        = $random(seed);
      in_half        = $random(seed);
      in_op          = $random(seed);
      in_clear_index = $random(seed);
      in_addr        = $random(seed);
      in_cover       = $random(seed);
      for (int word = 0; word < 24; word++) begin
        in_depth[32 * word +: 32] = $random(seed);
      end
      l2_fill_addr   = $random(seed);
      for (int word = 0; word < 8; word++) begin
        l2_fill_data[32 * word +: 32] = $random(seed);
      end
      axi_awaddr     = $random(seed);
      axi_wdata      = $random(seed);
      axi_wstrb      = $random(seed);
      axi_araddr     = $random(seed);
      in_valid       = core_idle ? 1'b0 : $random(seed);
      l2_req_credit  = core_idle ? 1'b0 : $random(seed);
      l2_fill_valid  = core_idle ? 1'b0 : $random(seed);
      axi_awvalid    = axi_idle ? 1'b0 : $random(seed);
      axi_wvalid     = axi_idle ? 1'b0 : $random(seed);
      axi_arvalid    = axi_idle ? 1'b0 : $random(seed);
      axi_bready     = axi_idle ? 1'b1 : $random(seed);
      axi_rready     = axi_idle ? 1'b1 : $random(seed);
    end else begin
      scan_in        = 'x;
      in_half        = 'x;
      in_op          = 'x;
      in_clear_index = 'x;
      in_addr        = 'x;
      in_cover       = 'x;
      in_depth       = 'x;
      l2_fill_addr   = 'x;
      l2_fill_data   = 'x;
      axi_awaddr     = 'x;
      axi_wdata      = 'x;
      axi_wstrb      = 'x;
      axi_araddr     = 'x;
      in_valid       = core_idle ? 1'b0 : 1'bx;
      l2_req_credit  = core_idle ? 1'b0 : 1'bx;
      l2_fill_valid  = core_idle ? 1'b0 : 1'bx;
      axi_awvalid    = axi_idle ? 1'b0 : 1'bx;
      axi_wvalid     = axi_idle ? 1'b0 : 1'bx;
      axi_arvalid    = axi_idle ? 1'b0 : 1'bx;
      axi_bready     = axi_idle ? 1'b1 : 1'bx;
      axi_rready     = axi_idle ? 1'b1 : 1'bx;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Both resets are low from the start for exactly their minimum length and
  // rise between edges of their own clock.

  int core_edges;
  int axi_edges;

  initial begin
    string inputs;
    if (!$value$plusargs("inputs=%s", inputs)) begin
      inputs = "x";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_inputs = inputs == "random";
    core_idle = 1'b0;
    axi_idle = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    $display("inputs %s, seed %0d", inputs, seed);
    drive_inputs();
  end

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge axi_clk) begin
    axi_edges <= axi_edges + 1;
  end

  initial begin
    core_edges = 0;
    axi_edges = 0;
  end

  always @(negedge clk) begin
    if (core_edges == RESET_CYCLES) begin
      rst_n = 1'b1;
      core_idle = 1'b1;
    end
    if (axi_edges == RESET_CYCLES && !axi_clk) begin
      axi_rst_n = 1'b1;
      axi_idle = 1'b1;
    end
    drive_inputs();
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Each output is sampled at every falling edge of clk, from the third edge
  // of its own clock after the reset fell.

  localparam int OUTPUTS = 10;

  string names [OUTPUTS] = '{"out_valid", "in_ready", "l2_req_valid", "l2_req_evict", "scan_out",
                             "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid"};
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    ready_edge;
  int    failed;

  function automatic logic is_unknown(int index);
    case (index)
      0: return $isunknown(out_valid);
      1: return $isunknown(in_ready);
      2: return $isunknown(l2_req_valid);
      3: return $isunknown(l2_req_evict);
      4: return $isunknown(scan_out);
      5: return $isunknown(axi_awready);
      6: return $isunknown(axi_wready);
      7: return $isunknown(axi_bvalid);
      8: return $isunknown(axi_arready);
      default: return $isunknown(axi_rvalid);
    endcase
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
    ready_edge = -1;

    while (core_edges < KNOWN_FROM + CHECKED) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ((index < 5 ? core_edges : axi_edges) >= KNOWN_FROM && is_unknown(index)) begin
          unknown[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = core_edges;
          end
        end
      end
      if (ready_edge < 0 && in_ready === 1'b1 && core_edges > RESET_CYCLES) begin
        ready_edge = core_edges;
      end
    end

    failed = 0;
    $display("  output        unknown  first unknown after clk edge");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        failed++;
      end
      if (first_unknown[index] < 0) begin
        $display("  %-12s  %7d  -", names[index], unknown[index]);
      end else begin
        $display("  %-12s  %7d  %0d", names[index], unknown[index], first_unknown[index]);
      end
    end
    $display("in_ready first high after clk edge %0d", ready_edge);
    if (failed > 0) begin
      $display("XPROP FAIL: %0d control outputs unknown after reset", failed);
    end else begin
      $display("XPROP PASS: every control output known over %0d cycles of clk", CHECKED);
    end
    $finish;
  end

endmodule
