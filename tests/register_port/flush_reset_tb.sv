// ============================================================================
// flush_reset_tb.sv : flush write against a register-file reset
// ============================================================================

module flush_reset_tb;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         in_ready;
  logic         out_valid;
  logic         l2_req_valid;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [7:0]   axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [7:0]   axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  int           failures = 0;

  menkar_zc dut (
    .clk (clk), .axi_clk (axi_clk), .rst_n (rst_n), .axi_rst_n (axi_rst_n),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in ('0), .scan_out (),
    .in_valid (1'b0), .in_ready (in_ready), .in_half (1'b0), .in_op (1'b0), .in_clear_index ('0),
    .in_addr ('0), .in_cover ('0), .in_depth ('0),
    .out_valid (out_valid), .out_half (), .out_addr (), .out_spill (), .out_state (), .out_clear_index (),
    .out_plane0 (), .out_plane1 (), .out_select (), .out_depth (), .out_byte_mask (),
    .l2_req_valid (l2_req_valid), .l2_req_evict (), .l2_req_addr (), .l2_req_data (),
    .l2_req_credit (1'b0), .l2_fill_valid (1'b0), .l2_fill_addr ('0), .l2_fill_data ('0),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (4'hf),
    .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata), .axi_rresp ()
  );

  // axi_clk rises at every other rise of clk
  always begin
    #455;
    clk = 1'b1;
    axi_clk = !axi_clk;
    #454;
    clk = 1'b0;
  end

  task automatic axi_edge(int count = 1);
    repeat (count) @(posedge axi_clk);
    #1;
  endtask

  task automatic read_status(output logic [31:0] value);
    axi_araddr  = 8'h48;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b1;
    while (!axi_arready) axi_edge();
    axi_edge();
    axi_arvalid = 1'b0;
    while (!axi_rvalid) axi_edge();
    value = axi_rdata;
    axi_edge();
    axi_rready = 1'b0;
  endtask

  // Two writes are outstanding: CLEAR_VALUE[2] with its response held, then
  // a flush taken while that response waits. The master takes the first
  // response `lead` axi_clk edges before axi_rst_n falls (0 at the first
  // edge at which it is low), and the flush's response follows at the next
  // edge. A flush whose response is raised must be served.
  task automatic attempt(int lead);
    logic [31:0] status;
    int          responses;

    axi_awaddr  = 8'h08;
    axi_wdata   = 32'h0012_3456;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b0;
    axi_edge();
    axi_awaddr  = 8'h44;
    axi_wdata   = 32'h1;
    while (!(axi_awready && axi_wready)) axi_edge();
    axi_edge();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_edge(2);

    // responses taken, counted at the edges where bvalid and bready meet
    responses = 0;
    for (int offset = -3; offset < 8; offset++) begin
      if (offset == -lead) axi_bready = 1'b1;
      if (offset == 0) axi_rst_n = 1'b0;
      if (offset == 4) axi_rst_n = 1'b1;
      if (axi_bvalid && axi_bready) responses++;
      axi_edge();
    end
    axi_bready = 1'b0;

    read_status(status);
    if (responses < 2) begin
      $display("flush lead %0d: flush response not given, flush %0s", lead, status[0] ? "served" : "not served");
    end else if (!status[0]) begin
      failures++;
      $display("FLUSH FAIL lead %0d: the flush write was answered, but STATUS.flush busy reads 0 after the register-file reset", lead);
    end else begin
      $display("flush lead %0d: flush answered and served", lead);
    end
    while (status[0]) begin
      axi_edge(20);
      read_status(status);
    end
  endtask

  initial begin
    axi_edge(8);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait (in_ready);
    axi_edge(4);
    for (int lead = 2; lead >= -1; lead--) attempt(lead);
    if (failures == 0) $display("FLUSH PASS");
    else $display("FLUSH FAIL: %0d answered flushes lost", failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("FLUSH FAIL: watchdog");
    $finish;
  end

endmodule
