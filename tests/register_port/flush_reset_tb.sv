// ============================================================================
// flush_reset_tb.sv : flush write against a register-file reset, and the
//                     response valids while axi_rst_n is low
// ============================================================================
//
// Fail lines start with "FLUSH FAIL" or "PORT FAIL"; the last line is
// "REGISTER PORT PASS" only when no check failed.

module flush_reset_tb;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_half = 1'b0;
  logic [23:0]  in_addr = '0;
  logic         out_valid;
  logic         out_half;
  logic         l2_req_valid;
  logic         l2_req_evict;
  logic [23:0]  l2_req_addr;
  logic         l2_req_credit = 1'b0;
  logic         l2_fill_valid = 1'b0;
  logic [23:0]  l2_fill_addr = '0;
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
  int           results = 0;
  int           evicts = 0;

  menkar_zc dut (
    .clk (clk), .axi_clk (axi_clk), .rst_n (rst_n), .axi_rst_n (axi_rst_n),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in ('0), .scan_out (),
    .in_valid (in_valid), .in_ready (in_ready), .in_half (in_half), .in_op (1'b1), .in_clear_index ('0),
    .in_addr (in_addr), .in_cover ('1), .in_depth ('0),
    .out_valid (out_valid), .out_half (out_half), .out_addr (), .out_spill (), .out_state (), .out_clear_index (),
    .out_plane0 (), .out_plane1 (), .out_select (), .out_depth (), .out_byte_mask (),
    .l2_req_valid (l2_req_valid), .l2_req_evict (l2_req_evict), .l2_req_addr (l2_req_addr), .l2_req_data (),
    .l2_req_credit (l2_req_credit), .l2_fill_valid (l2_fill_valid), .l2_fill_addr (l2_fill_addr), .l2_fill_data ('0),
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

  // L2 end, with a credit back one cycle after each request and a fill of a
  // clear entry one cycle after each fill request
  always @(posedge clk) begin
    l2_req_credit <= l2_req_valid;
    l2_fill_valid <= l2_req_valid && !l2_req_evict;
    l2_fill_addr  <= l2_req_addr;
    if (l2_req_valid && l2_req_evict) evicts++;
    if (out_valid && !out_half) results++;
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

  // West link
  task automatic send_half(logic half);
    in_half  = half;
    in_valid = 1'b1;
    @(negedge clk);
    while (!in_ready) @(negedge clk);
    @(posedge clk);
    #1;
    in_valid = 1'b0;
  endtask

  // One clear tile to each of sets 1 to 3 leaves three dirty entries
  task automatic make_dirty();
    int expected;
    expected = results + 3;
    for (int set = 1; set <= 3; set++) begin
      in_addr = {16'h0A50 + 16'(set), 8'(set)};
      send_half(1'b0);
      send_half(1'b1);
    end
    while (results < expected) axi_edge();
    axi_edge(8);
  endtask

  task automatic wait_flush_done(output logic [31:0] status);
    read_status(status);
    while (status[0]) begin
      axi_edge(20);
      read_status(status);
    end
  endtask

  // Two writes are outstanding: CLEAR_VALUE[2] with its response held, then
  // a flush taken while that response waits. The master takes the first
  // response `lead` axi_clk edges before axi_rst_n falls (0 at the first
  // edge at which it is low), and the flush write takes effect at the next
  // edge, before the synchronized reset acts, so the flush is served; its
  // response is raised only at an edge at which axi_rst_n is high. From the
  // first edge at which axi_rst_n is low the first response is hidden and
  // can no longer be taken, so at lead -1 it waits until the reset acts,
  // and the flush write waits with it and is abandoned.
  task automatic attempt(int lead);
    logic [31:0] status;
    logic        expect_served;
    int          responses;
    int          expect_responses;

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
      if (!axi_rst_n && (axi_bvalid || axi_rvalid)) begin
        failures++;
        $display("PORT FAIL lead %0d: bvalid %0d, rvalid %0d after an edge at which axi_rst_n is low", lead, axi_bvalid, axi_rvalid);
      end
    end
    axi_bready = 1'b0;

    // the first response is taken at edge -lead if that edge is at most 0;
    // the flush response is raised at edge 1 - lead and taken at the next
    // edge if edge 1 - lead is before 0
    expect_responses = (lead >= 0 ? 1 : 0) + (lead >= 2 ? 1 : 0);
    expect_served    = lead >= 0;
    read_status(status);
    if (responses != expect_responses) begin
      failures++;
      $display("FLUSH FAIL lead %0d: %0d write responses, expected %0d", lead, responses, expect_responses);
    end
    if (status[0] != expect_served) begin
      failures++;
      $display("FLUSH FAIL lead %0d: STATUS.flush busy reads %0d after the register-file reset, expected %0d", lead, status[0], expect_served);
    end else begin
      $display("flush lead %0d: %0d responses, flush %0s", lead, responses, expect_served ? "served" : "abandoned");
    end
    while (status[0]) begin
      axi_edge(20);
      read_status(status);
    end
  endtask

  task automatic write_flush();
    axi_awaddr  = 8'h44;
    axi_wdata   = 32'h1;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;
    while (!(axi_awready && axi_wready)) axi_edge();
    axi_edge();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    while (!axi_bvalid) axi_edge();
    axi_edge();
    axi_bready = 1'b0;
  endtask

  // A CONTROL flush whose address and data are offered for axi_clk edge E,
  // with three dirty entries, against a register-file reset that first acts
  // at edge E + shift. axi_rst_n is first sampled low two edges earlier,
  // because of the synchronizer, and stays low for 4 edges. With take low
  // the master never takes the response.
  task automatic aligned_flush(int shift, logic take);
    logic [31:0] status;
    logic        served;
    logic        expect_served;
    int          expect_responses;
    int          taken_edge;
    int          reset_edge;
    int          responses;
    int          flush_evicts;
    int          later_evicts;
    string       name;

    make_dirty();
    flush_evicts = evicts;
    axi_awaddr   = 8'h44;
    axi_wdata    = 32'h1;
    axi_bready   = take;
    taken_edge   = -100;
    reset_edge   = -100;
    responses    = 0;

    // edge_index is the coming axi_clk edge, with E at 0
    for (int edge_index = -3; edge_index < 12; edge_index++) begin
      if (edge_index == shift - 2) axi_rst_n = 1'b0;
      if (edge_index == shift + 2) axi_rst_n = 1'b1;
      if (edge_index == 0) begin
        axi_awvalid = 1'b1;
        axi_wvalid  = 1'b1;
      end
      if (axi_awvalid && axi_awready && axi_wvalid && axi_wready) taken_edge = edge_index;
      if (!axi_arready && reset_edge < -3) reset_edge = edge_index;
      if (axi_bvalid && axi_bready) responses++;
      axi_edge();
      if (!axi_rst_n && (axi_bvalid || axi_rvalid)) begin
        failures++;
        $display("PORT FAIL E+%0d: bvalid %0d, rvalid %0d after edge %0d, at which axi_rst_n is low", shift, axi_bvalid, axi_rvalid, edge_index);
      end
      if (taken_edge == edge_index) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
      end
    end
    axi_bready = 1'b0;

    read_status(status);
    served = status[0];
    wait_flush_done(status);
    axi_edge(50);
    flush_evicts = evicts - flush_evicts;

    // a flush that was dropped leaves the entries dirty for the next one
    later_evicts = evicts;
    if (!served) begin
      write_flush();
      wait_flush_done(status);
    end
    later_evicts = evicts - later_evicts;

    name = $sformatf("E+%0d", shift);
    if (!take) name = {name, " response not taken"};
    $display("flush reset at %0s: reset acts at edge %0d, write taken at edge %0d, %0d responses, flush %0s, %0d evicts, %0d by the next flush",
             name, reset_edge, taken_edge, responses, served ? "served" : "dropped", flush_evicts, later_evicts);

    // With arvalid and rvalid low, arready falls only with the reset
    if (reset_edge != shift) begin
      failures++;
      $display("FLUSH FAIL %0s: the reset acts at edge %0d", name, reset_edge);
    end

    // A flush write that has not taken effect when the reset acts is
    // abandoned, and the flush with it: at shift 1 it would take effect at
    // edge 1. At shift 0 the port is held at E, and the write waits out the
    // reset, which acts at edges 0 to 3. The write's response is raised only
    // if axi_rst_n is still high at edge 1, the edge at which the write takes
    // effect: at shift 0, or at shift 4 or more.
    expect_served    = shift != 1;
    expect_responses = (take && (shift == 0 || shift >= 4)) ? 1 : 0;
    if ((shift == 0) ? (taken_edge < 4) : (taken_edge != 0)) begin
      failures++;
      $display("FLUSH FAIL %0s: the flush write was taken at edge %0d", name, taken_edge);
    end
    if (responses != expect_responses) begin
      failures++;
      $display("FLUSH FAIL %0s: %0d write responses, expected %0d", name, responses, expect_responses);
    end
    if (served != expect_served) begin
      failures++;
      $display("FLUSH FAIL %0s: the flush was %0s", name, served ? "served" : "dropped");
    end
    if (flush_evicts + later_evicts != 3 || (served && flush_evicts != 3)) begin
      failures++;
      $display("FLUSH FAIL %0s: %0d and %0d evicts of the 3 dirty entries", name, flush_evicts, later_evicts);
    end
  endtask

  // AMBA AXI protocol specification, section A3.1.2: during reset a slave
  // drives BVALID and RVALID low. A CLEAR_VALUE write and a read of MODE are
  // both answered with BREADY and RREADY low, and a second write's address
  // and data are taken while the first response waits; axi_rst_n is then
  // driven low just after edge 0 and held low for 4 axi_clk cycles. From
  // edge 1, the first that sees it low, to the last, bvalid and rvalid are
  // low, and none is raised. With `second` low there is no second write, and
  // the first write's address and data are taken at edge 0 itself, so that it
  // takes effect at edge 1 with no response.
  task automatic responses_in_reset(logic second);
    string name;
    int    raised;

    name = second ? "two responses waiting" : "write taken at the last edge";
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    if (second) begin
      axi_araddr  = 8'h40;
      axi_arvalid = 1'b1;
      while (!axi_arready) axi_edge();
      axi_edge();
      axi_arvalid = 1'b0;
      axi_awaddr  = 8'h14;
      axi_wdata   = 32'h0000_5a5a;
      axi_awvalid = 1'b1;
      axi_wvalid  = 1'b1;
      while (!(axi_awready && axi_wready)) axi_edge();
      axi_edge();
      while (!axi_bvalid) axi_edge();
      axi_wdata = 32'h0000_a5a5;
      while (!(axi_awready && axi_wready)) axi_edge();
      axi_edge();
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      if (!axi_bvalid || !axi_rvalid) begin
        failures++;
        $display("PORT FAIL %s: the responses are not waiting", name);
      end
    end else begin
      axi_awaddr  = 8'h14;
      axi_wdata   = 32'h0000_5a5a;
      axi_awvalid = 1'b1;
      axi_wvalid  = 1'b1;
      if (!(axi_awready && axi_wready)) begin
        failures++;
        $display("PORT FAIL %s: the port is not ready", name);
      end
      axi_edge();
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
    end

    // edge 0 has just passed
    axi_rst_n = 1'b0;
    raised    = 0;
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      axi_edge();
      if (axi_bvalid || axi_rvalid) raised++;
    end
    axi_rst_n = 1'b1;
    axi_edge(6);
    if (raised > 0) begin
      failures++;
      $display("PORT FAIL %s: bvalid or rvalid high after %0d of the 4 edges at which axi_rst_n is low", name, raised);
    end else begin
      $display("port reset, %s: bvalid and rvalid low at every edge at which axi_rst_n is low", name);
    end
    if (axi_bvalid || axi_rvalid) begin
      failures++;
      $display("PORT FAIL %s: a response is raised after the reset", name);
    end
  endtask

  initial begin
    axi_edge(8);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait (in_ready);
    axi_edge(4);
    for (int lead = 2; lead >= -1; lead--) attempt(lead);
    aligned_flush(1, 1'b1);
    aligned_flush(2, 1'b1);
    aligned_flush(2, 1'b0);
    aligned_flush(0, 1'b1);
    aligned_flush(3, 1'b1);
    aligned_flush(4, 1'b1);
    responses_in_reset(1'b1);
    responses_in_reset(1'b0);
    if (failures == 0) $display("REGISTER PORT PASS");
    else $display("REGISTER PORT FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #5ms;
    $display("REGISTER PORT FAIL: watchdog");
    $finish;
  end

endmodule
