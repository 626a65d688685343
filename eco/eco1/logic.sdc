# ============================================================================
# logic.sdc : clocks of the ECO's new logic, for synthesis
# ============================================================================

create_clock -name clk     -period 909  -waveform {0 454.5} [get_ports clk]
create_clock -name axi_clk -period 1818 -waveform {0 909}   [get_ports axi_clk]
