# ============================================================================
# func.sdc : functional mode constraints of menkar_zc
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 909  -waveform {0 454.5} [get_ports clk]
create_clock -name axi_clk -period 1818 -waveform {0 909}   [get_ports axi_clk]

# axi_clk is divided from the source of clk outside the block and its rising
# edges coincide with those of clk, so paths between the two clocks are timed
# as ordinary synchronous paths and carry no exception.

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

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes the resets through their synchronizers
set_case_analysis 0 [get_ports scan_mode]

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
# Delays count from the mean clock arrival at the registers, which is the
# ideal clock edge until the tree is built.

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival axi_clk]

# West link
set west_inputs [get_ports -filter "direction == input" in_*]
set_input_delay  {*}$core_edge -max 365 $west_inputs
set_input_delay  {*}$core_edge -min 0   $west_inputs
set_output_delay {*}$core_edge -max 365 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0   [get_ports in_ready]

# East output and L2 link
set east_inputs  [get_ports {l2_req_credit l2_fill_*}]
set east_outputs [get_ports {out_* l2_req_valid l2_req_evict l2_req_addr* l2_req_data*}]
set_input_delay  {*}$core_edge -max 455 $east_inputs
set_input_delay  {*}$core_edge -min 0   $east_inputs
set_output_delay {*}$core_edge -max 455 $east_outputs
set_output_delay {*}$core_edge -min 0   $east_outputs

# North register port and its reset
set axi_inputs  [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_rready axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$axi_edge -max 1000 $axi_inputs
set_input_delay  {*}$axi_edge -min 0    $axi_inputs
set_output_delay {*}$axi_edge -max 1000 $axi_outputs
set_output_delay {*}$axi_edge -min 0    $axi_outputs

# Core reset and test port, at 40% of the core period
set_input_delay  {*}$core_edge -max 364 [get_ports rst_n]
set_input_delay  {*}$core_edge -min 0   [get_ports rst_n]

set scan_inputs [get_ports -filter "direction == input" scan_*]
set_input_delay  {*}$core_edge -max 364 $scan_inputs
set_input_delay  {*}$core_edge -min 0   $scan_inputs
set_output_delay {*}$core_edge -max 364 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0   [get_ports scan_out*]
