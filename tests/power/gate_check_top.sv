// ============================================================================
// gate_check_top.sv : clock and data gates checked on testbench runs
// ============================================================================

module gate_check_top;

  menkar_zc_tb bench ();

  int failures;
  int edges_checked;
  int terms_compared;
  int hold_compared;
  int gates_checked;

  initial begin
    failures = 0;
    edges_checked = 0;
    terms_compared = 0;
    hold_compared = 0;
    gates_checked = 0;
  end

  task automatic fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("GATE FAIL %0t: %s", $time, text);
    end
  endtask

  // ==========================================================================
  // SRAM accesses
  // ==========================================================================

  // An access is the chip enable at the core edge, and the macro must see
  // that edge.
  logic [4:0] access;
  logic [4:0] macro_clock;

  assign access = {bench.dut.entry_ram_3.enable, bench.dut.entry_ram_2.enable, bench.dut.entry_ram_1.enable,
                   bench.dut.entry_ram_0.enable, bench.dut.tag_ram.enable};
  assign macro_clock = {bench.dut.entry_ram_3.macro.clk, bench.dut.entry_ram_2.macro.clk, bench.dut.entry_ram_1.macro.clk,
                        bench.dut.entry_ram_0.macro.clk, bench.dut.tag_ram.macro.clk};

  always @(posedge bench.dut.clk) begin
    automatic logic [4:0] taken = access;
    #1;
    edges_checked++;
    for (int index = 0; index < 5; index++) begin
      if (taken[index] && !macro_clock[index]) begin
        fail($sformatf("SRAM %0d: access without a clock edge", index));
      end
      if (!taken[index] && macro_clock[index] && !bench.dut.scan_en) begin
        fail($sformatf("SRAM %0d: clock edge without an access", index));
      end
    end
  end

  // ==========================================================================
  // Data gates
  // ==========================================================================

  // Decode terms: an ungated copy, loaded whenever PC holds a valid half, with
  // its own H1 rows, must equal the gated terms wherever a lane reads them.
  logic [1:0][3:0][25:0] shadow_row;
  logic [1:0][3:0][25:0] shadow_column;
  logic [1:0][3:0][25:0] shadow_next_row;
  logic [1:0][3:0][25:0] shadow_next_column;

  plane_terms #(.WIDTH(26)) shadow_terms_0 (
    .half      (bench.dut.pipe.pc_half_q),
    .base      ({bench.dut.pipe.pc_plane0_q[23:0], 2'b10}),
    .dx        (bench.dut.pipe.pc_plane0_q[49:24]),
    .dy        (bench.dut.pipe.pc_plane0_q[75:50]),
    .first_row (shadow_row[0]),
    .row       (shadow_next_row[0]),
    .column    (shadow_next_column[0])
  );

  plane_terms #(.WIDTH(26)) shadow_terms_1 (
    .half      (bench.dut.pipe.pc_half_q),
    .base      ({bench.dut.pipe.pc_plane1_q[23:0], 2'b10}),
    .dx        (bench.dut.pipe.pc_plane1_q[49:24]),
    .dy        (bench.dut.pipe.pc_plane1_q[75:50]),
    .first_row (shadow_row[1]),
    .row       (shadow_next_row[1]),
    .column    (shadow_next_column[1])
  );

  always @(posedge bench.dut.clk) begin
    if (bench.dut.pipe.pc_valid_q) begin
      shadow_row    <= shadow_next_row;
      shadow_column <= shadow_next_column;
    end
  end

  // HOLD: an ungated copy, loaded whenever OUT holds a valid half, must equal
  // HOLD in every lane that takes the distance-4 bus.
  logic [767:0] shadow_hold;

  always @(posedge bench.dut.clk) begin
    if (bench.dut.pipe.out_valid_q) begin
      shadow_hold <= bench.dut.pipe.out_depth_q;
    end
  end

  logic [3:0] group_from_hold;

  assign group_from_hold = {bench.dut.pipe.g_select[3].forward_any_q && !(|bench.dut.pipe.g_select[3].forward_q),
                            bench.dut.pipe.g_select[2].forward_any_q && !(|bench.dut.pipe.g_select[2].forward_q),
                            bench.dut.pipe.g_select[1].forward_any_q && !(|bench.dut.pipe.g_select[1].forward_q),
                            bench.dut.pipe.g_select[0].forward_any_q && !(|bench.dut.pipe.g_select[0].forward_q)};

  always @(negedge bench.dut.clk) begin
    // decode terms in use
    if (bench.dut.pipe.dec_valid_q && bench.dut.pipe.dec_use_plane_q && (bench.dut.pipe.dec_cover_q != '1)) begin
      terms_compared++;
      if (bench.dut.pipe.dec_row_q[0] !== shadow_row[0] || bench.dut.pipe.dec_column_q[0] !== shadow_column[0]) begin
        fail("decode terms of plane 0 differ from the ungated copy");
      end
      if (((bench.dut.pipe.dec_select_q & ~bench.dut.pipe.dec_cover_q) != '0)
          && (bench.dut.pipe.dec_row_q[1] !== shadow_row[1] || bench.dut.pipe.dec_column_q[1] !== shadow_column[1])) begin
        fail("decode terms of plane 1 differ from the ungated copy");
      end
    end

    // HOLD in use
    if (bench.dut.pipe.mrg_valid_q) begin
      for (int lane = 0; lane < 32; lane++) begin
        if (group_from_hold[lane / 8] && !bench.dut.pipe.mrg_cover_q[lane]) begin
          hold_compared++;
          if (bench.dut.pipe.hold_depth_q[24*lane +: 24] !== shadow_hold[24*lane +: 24]) begin
            fail($sformatf("HOLD sample %0d differs from the ungated copy", lane));
          end
        end
      end
    end
  end

  // CLEAR_VALUE: an ungated copy of the register writes must always equal
  // the gated registers.
  logic [23:0] shadow_clear [16];

  always @(posedge bench.dut.axi_clk) begin
    for (int index = 0; index < 16; index++) begin
      if (bench.dut.registers.rst) begin
        shadow_clear[index] <= 24'd0;
      end else if (bench.dut.registers.write_now && (bench.dut.registers.write_index == 6'(index))) begin
        for (int lane = 0; lane < 3; lane++) begin
          if (bench.dut.registers.write_strobe[lane]) begin
            shadow_clear[index][8*lane +: 8] <= bench.dut.registers.write_data[8*lane +: 8];
          end
        end
      end
    end
  end

  always @(negedge bench.dut.axi_clk) begin
    for (int index = 0; index < 16; index++) begin
      if (bench.dut.registers.clear_value[index] !== shadow_clear[index] && !$isunknown(shadow_clear[index])) begin
        fail($sformatf("CLEAR_VALUE[%0d] differs from the ungated copy", index));
      end
    end
  end

  final begin
    if (failures > 0) begin
      $display("GATE CHECK FAIL: %0d failures in %0d edges", failures, edges_checked);
    end else begin
      $display("GATE CHECK PASS: %0d edges, %0d gate edges, %0d decode-term and %0d HOLD-sample reads compared",
               edges_checked, gates_checked, terms_compared, hold_compared);
    end
  end

endmodule
