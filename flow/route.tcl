# ============================================================================
# route.tcl : global route, repair, antennas, detailed route
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/5_cts.odb
read_kit
set_kit_parasitics
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc

set reports_dir $flow_dir/reports
file mkdir $reports_dir

# Scan flops may be resized, which a high-fanout select needs.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -resistance 0.0122 -capacitance 0.1616

proc report_stage {label} {
  utl::info FLW 400 "Timing $label:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The tree builder gives its root nets double spacing. In the full ingress
# column that spacing overflows, and the router then drops it one net at a
# time with a full rip-up round each (GRT-0273), so it is taken off first.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Signal wires stay on M2 to M7 (common.tcl). The capacity left to the router
# on each layer is set from the congestion map of the first global route.
set_global_routing_layer_adjustment M2    0.30
set_global_routing_layer_adjustment M3-M7 0.20

# The ingress column along the west edge overflows at these settings and at
# 0.10 alike, because its cells stand at full density. The router is held to
# a few rounds there and detailed routing takes up the rest.
global_route \
  -congestion_iterations 8 \
  -allow_congestion \
  -congestion_report_file $reports_dir/6_1_congestion.rpt \
  -verbose
write_db $flow_dir/6_1_grt.odb

# Port budgets count from the register nearest the mean clk arrival, which
# read_sdc finds on the arrivals of the moment, so the SDC is read again
# once the wires are estimated. Read before them, the budgets counted from
# unannotated arrivals, and the repair below inserted 2,375 hold buffers
# against 1,025 with the budgets read after them (run budgets_trial).
estimate_parasitics -global_routing
read_sdc $project_root/constraints/func.sdc
report_stage "after global route"

if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
  exit
}

# ----------------------------------------------------------------------------
# Incremental repair
# ----------------------------------------------------------------------------

# Global-route parasitics can show misses that placement estimates hid. Only
# the nets that repair touches are routed again, and only when a miss is
# there at all. Legalization moves only the cells that repair added or
# resized, so that registers and tree buffers, and with them the routes of
# the clock nets, stay as they are. With every cell free to move, the hold
# miss grew from -35.6 ps to -124.6 ps across this step (run clock_layers).
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
# Started without -allow_congestion, the incremental router stopped
# repair_design with GRT-0232 on a first route that had left 9 overflows
# (run trunk).
if {$setup_slack < 0 || $hold_slack < 0} {
  global_route -start_incremental -allow_congestion
  set before [placement_snapshot]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin 5 -verbose
  set_dont_use [get_lib_cells $hold_delay_cells]
  utl::info FLW 401 "[legalize_changed $before] cells are new, resized or moved."
  global_route -end_incremental \
    -allow_congestion \
    -congestion_report_file $reports_dir/6_2_congestion_repair.rpt
  estimate_parasitics -global_routing
  read_sdc $project_root/constraints/func.sdc
  report_stage "after repair at global route"
}
write_db $flow_dir/6_2_grt_repair.odb

if {[info exists ::env(ROUTE_NO_DETAIL)]} {
  exit
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules and the kit no diode cell,
# so this step can only check.
check_antennas -report_file $reports_dir/6_3_antennas.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc $reports_dir/6_4_route_drc.rpt \
  -output_maze $flow_dir/6_4_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
write_db $flow_dir/6_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_antennas -report_file $reports_dir/6_route_antennas.rpt
report_design_area
