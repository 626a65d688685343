// ============================================================================
// duty_top.sv : enable duty of the clock gates on a testbench run
// ============================================================================

module duty_top;

  menkar_zc_tb bench ();

  longint cycles;
  longint axi_cycles;
  longint tag_access;
  longint way0_access;
  longint way1_access;
  longint front_on;
  longint back_on;
  longint slot_on;
  longint stage_on;
  longint plane0_load;
  longint plane1_load;
  longint hold_load;
  longint hold_need;
  longint clear_value_write;

  initial begin
    cycles = 0;
    axi_cycles = 0;
    tag_access = 0;
    way0_access = 0;
    way1_access = 0;
    front_on = 0;
    back_on = 0;
    slot_on = 0;
    stage_on = 0;
    plane0_load = 0;
    plane1_load = 0;
    hold_load = 0;
    hold_need = 0;
    clear_value_write = 0;
  end

  // Core clock
  always @(posedge bench.dut.clk) begin
    cycles++;
    tag_access += longint'(bench.dut.tag_ram.enable);
    way0_access += longint'(bench.dut.entry_ram_0.enable);
    way1_access += longint'(bench.dut.entry_ram_1.enable);
    front_on += longint'(bench.dut.pipe.front_on);
    back_on += longint'(bench.dut.pipe.back_on);
    slot_on += longint'(bench.dut.in_ready);
    stage_on += longint'(bench.dut.pipe.pc_valid_q);
    plane0_load += longint'(bench.dut.pipe.u_dec_plane_0_gate.enable);
    plane1_load += longint'(bench.dut.pipe.u_dec_plane_1_gate.enable);
    hold_load += longint'(bench.dut.pipe.out_valid_q);
    hold_need += longint'(bench.dut.pipe.hold_load);
  end

  // Register clock
  always @(posedge bench.dut.axi_clk) begin
    axi_cycles++;
    clear_value_write += longint'(bench.dut.registers.write_now && bench.dut.registers.write_index < 6'd16);
  end

  final begin
    $display("DUTY clk cycles %0d", cycles);
    $display("DUTY tag_ram access %0d %.3f", tag_access, real'(tag_access) / cycles);
    $display("DUTY entry way 0 access %0d %.3f", way0_access, real'(way0_access) / cycles);
    $display("DUTY entry way 1 access %0d %.3f", way1_access, real'(way1_access) / cycles);
    $display("DUTY front class on %0d %.3f", front_on, real'(front_on) / cycles);
    $display("DUTY back class on %0d %.3f", back_on, real'(back_on) / cycles);
    $display("DUTY ingress slots on %0d %.3f", slot_on, real'(slot_on) / cycles);
    $display("DUTY one stage on %0d %.3f", stage_on, real'(stage_on) / cycles);
    $display("DUTY decode plane 0 loads %0d %.3f", plane0_load, real'(plane0_load) / cycles);
    $display("DUTY decode plane 1 loads %0d %.3f", plane1_load, real'(plane1_load) / cycles);
    $display("DUTY hold loads before %0d %.3f", hold_load, real'(hold_load) / cycles);
    $display("DUTY hold loads %0d %.3f", hold_need, real'(hold_need) / cycles);
    $display("DUTY axi_clk cycles %0d", axi_cycles);
    $display("DUTY clear value writes %0d %.4f", clear_value_write, real'(clear_value_write) / axi_cycles);
  end

endmodule
