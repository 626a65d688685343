# ============================================================================
# shift.sdc : scan shift mode constraints of menkar_zc
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name axi_clk -period 5000 -waveform {0 2500} [get_ports axi_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The specification's clock-pin slew, held on every pin of the clock paths
# and at every corner, so that the tree is built to it at the slow corner
set_max_transition 60 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers and forces the clock gates open
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate
# of the standard cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port takes 40% of the 5 ns shift period outside the block.

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival axi_clk]

set core_inputs  [get_ports -filter "direction == input" {in_* l2_* scan_* rst_n}]
set core_outputs [get_ports -filter "direction == output" {in_* out_* l2_* scan_*}]
set axi_inputs   [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_rready axi_rst_n}]
set axi_outputs  [get_ports -filter "direction == output" axi_*]

set_input_delay  {*}$core_edge -max 2000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

set_input_delay  {*}$axi_edge  -max 2000 $axi_inputs
set_input_delay  {*}$axi_edge  -min 0    $axi_inputs
set_output_delay {*}$axi_edge  -max 2000 $axi_outputs
set_output_delay {*}$axi_edge  -min 0    $axi_outputs
