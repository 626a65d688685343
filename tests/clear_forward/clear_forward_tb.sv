// ============================================================================
// clear_forward_tb.sv : a write behind a clear of its tile, against a
//                       CLEAR_VALUE write or a register-file reset
// ============================================================================
//
// Menkar-ZC interface, sections 1, 5.1 and 9: results are those of processing
// the accepted tiles one at a time in acceptance order, state 0 decodes to
// CLEAR_VALUE[clear_index], and a register write (or a register-file reset,
// which acts as one) completed before a tile's H0 is accepted is used by that
// tile. A tile accepted at or after the edge at which the value changes may use
// the old or the new value, but never an older value than a tile accepted
// before it.
//
// Each case sends, back to back with no stall, a clear of address X with
// clear index K (slot 0), clears of other addresses with the same index in
// slots 1 to d - 1, and a write of X in slot d that covers samples 1 to 23 of
// H0 only. CLEAR_VALUE[K] changes at edge R, by a write whose response is
// raised at R or by a register-file reset that acts at R. The cases sweep d
// from 1 to 6 and R from 4 edges before the clear's H0 to 3 edges after the
// write's H0, at both phases of axi_clk. The value that a clear used is its
// out_depth, and the value that the write used is every uncovered sample of
// its result.
//
// Fail lines start with "FORWARD FAIL"; the last line is "FORWARD PASS" only
// when no case failed.

module clear_forward_tb;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_half = 1'b0;
  logic         in_op = 1'b0;
  logic [3:0]   in_clear_index = '0;
  logic [23:0]  in_addr = '0;
  logic [31:0]  in_cover = '0;
  logic [767:0] in_depth = '0;
  logic         out_valid;
  logic         out_half;
  logic [23:0]  out_addr;
  logic [1:0]   out_state;
  logic [3:0]   out_clear_index;
  logic [767:0] out_depth;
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
  logic         axi_bready = 1'b1;
  logic         axi_arready;
  logic         axi_rvalid;
  int           failures = 0;
  int           cases = 0;
  int           strict_checks = 0;

  menkar_zc dut (
    .clk (clk), .axi_clk (axi_clk), .rst_n (rst_n), .axi_rst_n (axi_rst_n),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in ('0), .scan_out (),
    .in_valid (in_valid), .in_ready (in_ready), .in_half (in_half), .in_op (in_op),
    .in_clear_index (in_clear_index), .in_addr (in_addr), .in_cover (in_cover), .in_depth (in_depth),
    .out_valid (out_valid), .out_half (out_half), .out_addr (out_addr), .out_spill (), .out_state (out_state),
    .out_clear_index (out_clear_index), .out_plane0 (), .out_plane1 (), .out_select (), .out_depth (out_depth),
    .out_byte_mask (),
    .l2_req_valid (l2_req_valid), .l2_req_evict (l2_req_evict), .l2_req_addr (l2_req_addr), .l2_req_data (),
    .l2_req_credit (l2_req_credit), .l2_fill_valid (l2_fill_valid), .l2_fill_addr (l2_fill_addr), .l2_fill_data ('0),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (4'hf),
    .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (),
    .axi_arvalid (1'b0), .axi_arready (axi_arready), .axi_araddr ('0),
    .axi_rvalid (axi_rvalid), .axi_rready (1'b1), .axi_rdata (), .axi_rresp ()
  );

  // axi_clk rises at every other rise of clk. edge_count counts the rises of
  // clk; axi_clk rises at those of parity axi_phase. Setting axi_skip holds
  // axi_clk for one more clk cycle, which flips axi_phase, so that a change
  // of a register can be put at either phase of the tile slots.
  longint edge_count = 0;
  int     axi_phase = 1;
  int     h0_phase = 0;
  logic   axi_skip = 1'b0;

  always begin
    #455;
    clk = 1'b1;
    if (axi_skip) axi_skip = 1'b0;
    else axi_clk = !axi_clk;
    #454;
    clk = 1'b0;
  end

  // L2 end: a credit back one cycle after each request, and a fill of an
  // entry of state 0 with clear index 0 one cycle after each fill request
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    l2_req_credit <= l2_req_valid;
    l2_fill_valid <= l2_req_valid && !l2_req_evict;
    l2_fill_addr  <= l2_req_addr;
  end

  // --------------------------------------------------------------------------
  // Results, in order
  // --------------------------------------------------------------------------

  logic [767:0] result_h0 [$];
  logic [767:0] result_h1 [$];
  logic [1:0]   result_state [$];
  logic [3:0]   result_index [$];
  longint       accept_edge [$];

  always @(posedge clk) begin
    if (out_valid && !out_half) begin
      result_h0.push_back(out_depth);
      result_state.push_back(out_state);
      result_index.push_back(out_clear_index);
    end
    if (out_valid && out_half) result_h1.push_back(out_depth);
    if (in_valid && in_ready && !in_half) accept_edge.push_back(edge_count + 1);
  end

  // --------------------------------------------------------------------------
  // Drivers; each task returns 1 ps after a rising edge of clk
  // --------------------------------------------------------------------------

  task automatic clk_edge(int count = 1);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic axi_write(logic [7:0] addr, logic [31:0] data);
    while (!axi_clk) clk_edge();
    axi_awaddr  = addr;
    axi_wdata   = data;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    clk_edge();
    while (!(axi_awready && axi_wready)) clk_edge(2);
    clk_edge(2);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    clk_edge(8);
  endtask

  task automatic send_tile(logic [23:0] addr, logic op, logic [3:0] index, logic [31:0] cover0, logic [31:0] cover1);
    for (int half = 0; half < 2; half++) begin
      in_valid       = 1'b1;
      in_half        = half[0];
      in_addr        = addr;
      in_op          = op;
      in_clear_index = index;
      in_cover       = half ? cover1 : cover0;
      for (int i = 0; i < 24; i++) in_depth[32*i +: 32] = $urandom();
      @(negedge clk);
      while (!in_ready) @(negedge clk);
      @(posedge clk);
      #1;
    end
    in_valid = 1'b0;
  endtask

  task automatic drain();
    clk_edge(40);
    result_h0.delete();
    result_h1.delete();
    result_state.delete();
    result_index.delete();
    accept_edge.delete();
  endtask

  function automatic logic [23:0] other_addr(int slot);
    return {16'h2a00 + 16'(slot), 8'h40 + 8'(slot)};
  endfunction

  localparam logic [23:0] X = 24'h11E6F8;

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  // The stream starts at edge s0, the first edge at or after `start` with the
  // phase that puts R = s0 + offset on a rise of axi_clk. The value changes at
  // R: a write's response is raised at R (address and data taken at R - 2),
  // or a register-file reset acts at R (axi_rst_n first sampled low at R - 4,
  // low for 4 axi_clk cycles).
  task automatic run_case(logic by_reset, int distance, int offset, logic [3:0] index,
                          logic [23:0] old_value, logic [23:0] new_value);
    longint      s0;
    longint      change;
    int          slots;
    logic [23:0] used [7];
    logic        uncovered_same;
    string       name;

    name = $sformatf("%s d=%0d R=H0%s%0d", by_reset ? "reset" : "write", distance, offset < 0 ? "" : "+", offset);
    cases++;

    // edge_count + 1 is the coming edge; the stream starts at an H0 edge of
    // the block's slot phase
    if ((h0_phase + offset + 2) % 2 != axi_phase) begin
      axi_skip = 1'b1;
      clk_edge(4);
      axi_phase = 1 - axi_phase;
    end
    s0 = edge_count + 8;
    if (s0 % 2 != h0_phase) s0++;
    change = s0 + offset;

    fork
      // west link: slot 0 clears X, slots 1 .. d-1 clear other addresses, slot
      // d writes X, samples 1 to 23 of H0
      begin
        while (edge_count + 1 < s0) clk_edge();
        for (int slot = 0; slot <= distance; slot++) begin
          if (slot == 0) send_tile(X, 1'b1, index, '0, '0);
          else if (slot < distance) send_tile(other_addr(slot), 1'b1, index, '0, '0);
          else send_tile(X, 1'b0, 4'd0, 32'h00FF_FFFE, 32'h0);
        end
      end
      // register port
      begin
        if (by_reset) begin
          while (edge_count + 1 < change - 4) @(negedge clk);
          axi_rst_n = 1'b0;
          while (edge_count + 1 < change + 4) @(negedge clk);
          axi_rst_n = 1'b1;
        end else begin
          while (edge_count + 1 < change - 2) @(negedge clk);
          axi_awaddr  = {2'b00, index, 2'b00};
          axi_wdata   = {8'h00, new_value};
          axi_awvalid = 1'b1;
          axi_wvalid  = 1'b1;
          #1;
          if (!axi_awready || !axi_wready) begin
            failures++;
            $display("FORWARD FAIL %s: the write was not taken at edge R - 2", name);
          end
          @(posedge clk);
          #1;
          axi_awvalid = 1'b0;
          axi_wvalid  = 1'b0;
        end
      end
    join
    clk_edge(30);

    slots = distance + 1;
    if (accept_edge.size() != slots || result_h0.size() != slots || result_h1.size() != slots) begin
      failures++;
      $display("FORWARD FAIL %s: %0d tiles accepted, %0d results", name, accept_edge.size(), result_h0.size());
      foreach (accept_edge[k]) $display("  accepted H0 at edge %0d (stream from %0d, R %0d)", accept_edge[k], s0, change);
      drain();
      return;
    end
    for (int slot = 1; slot < slots; slot++) begin
      if (accept_edge[slot] != accept_edge[0] + 2 * slot) begin
        failures++;
        $display("FORWARD FAIL %s: slot %0d accepted at edge %0d, not back to back", name, slot, accept_edge[slot]);
      end
    end

    // the value each tile used
    for (int slot = 0; slot < distance; slot++) used[slot] = result_h0[slot][23:0];
    used[distance] = result_h0[distance][23:0];
    uncovered_same = 1'b1;
    for (int i = 24; i < 32; i++) uncovered_same &= result_h0[distance][24*i +: 24] == used[distance];
    for (int i = 0; i < 32; i++) uncovered_same &= result_h1[distance][24*i +: 24] == used[distance];
    if (!uncovered_same) begin
      failures++;
      $display("FORWARD FAIL %s: the uncovered samples of the write differ", name);
    end

    for (int slot = 0; slot <= distance; slot++) begin
      if (used[slot] !== old_value && used[slot] !== new_value) begin
        failures++;
        $display("FORWARD FAIL %s: tile %0d used %06x, neither the old %06x nor the new %06x",
                 name, slot, used[slot], old_value, new_value);
      end else if (change < accept_edge[slot] && used[slot] !== new_value) begin
        failures++;
        $display("FORWARD FAIL %s: tile %0d, accepted at R+%0d, used the old value %06x, expected %06x",
                 name, slot, accept_edge[slot] - change, used[slot], new_value);
      end else if (slot > 0 && used[slot - 1] === new_value && used[slot] !== new_value) begin
        failures++;
        $display("FORWARD FAIL %s: tile %0d used the old value %06x after tile %0d used the new one",
                 name, slot, used[slot], slot - 1);
      end
      if (change < accept_edge[slot]) strict_checks++;
    end
    if (result_state[0] != 2'd0 || result_index[0] != index) begin
      failures++;
      $display("FORWARD FAIL %s: the clear left in state %0d with index %0d", name, result_state[0], result_index[0]);
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [23:0] old_value;
    logic [23:0] new_value;

    clk_edge(8);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait (in_ready);
    clk_edge(4);

    // every address resident, so that every case hits with no stall
    send_tile(X, 1'b1, 4'd0, '0, '0);
    for (int slot = 1; slot < 6; slot++) send_tile(other_addr(slot), 1'b1, 4'd0, '0, '0);
    clk_edge(200);
    send_tile(X, 1'b1, 4'd0, '0, '0);
    clk_edge(20);
    h0_phase = int'(accept_edge[accept_edge.size() - 1] % 2);
    drain();

    // write of CLEAR_VALUE[9]: the value changes at the edge that raises the
    // write response
    for (int distance = 1; distance <= 6; distance++) begin
      for (int offset = -4; offset <= 2 * distance + 3; offset++) begin
        old_value = 24'($urandom());
        new_value = 24'($urandom());
        axi_write(8'h24, {8'h00, old_value});
        drain();
        run_case(1'b0, distance, offset, 4'd9, old_value, new_value);
      end
    end

    // register-file reset: CLEAR_VALUE[13] returns to 0 at the edge at which
    // the reset acts
    for (int distance = 1; distance <= 6; distance++) begin
      for (int offset = -4; offset <= 2 * distance + 3; offset++) begin
        old_value = 24'($urandom()) | 24'h1;
        axi_write(8'h34, {8'h00, old_value});
        drain();
        run_case(1'b1, distance, offset, 4'd13, old_value, 24'h0);
      end
    end

    $display("clear forward: %0d cases, %0d tiles whose value was bound, %0d failures", cases, strict_checks, failures);
    if (failures == 0 && strict_checks > 0) $display("FORWARD PASS");
    else $display("FORWARD FAIL: %0d failures", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FORWARD FAIL: watchdog");
    $finish;
  end

endmodule
