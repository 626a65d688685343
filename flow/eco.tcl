# ============================================================================
# eco.tcl : repair round on the routed and filled database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/7_fill.odb
read_kit
set_kit_parasitics
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc

set reports_dir $flow_dir/reports
file mkdir $reports_dir

set block [ord::get_db_block]

# Scan flops may be resized, which a high-fanout select needs.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -resistance 0.0122 -capacitance 0.1616

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc violation_summary {label} {
  set setup [sta::worst_slack -max -scene slow]
  set hold  [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  utl::info FLW 600 [format "%-14s setup %7.1f ps  hold %7.1f ps  slew %d  capacitance %d" \
    $label $setup $hold $slews $caps]
  return [expr {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0}]
}

extract_and_read $flow_dir/8_eco_before.spef
set violated [violation_summary "before ECO"]

# ----------------------------------------------------------------------------
# No-op round
# ----------------------------------------------------------------------------

if {!$violated} {
  utl::info FLW 601 "No violations on the routed database. The round changes nothing."
  write_db $flow_dir/8_eco.odb
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Placement and masters before the round, to find what the repair touched
set before [placement_snapshot]

remove_fillers

# Slew on the scan enable trees is judged in both modes, so repair_design
# sees the enable free. Slew is repaired with a margin of 10% and setup
# with one of 20 ps, since routing every net again moved the worst path by
# up to 60 ps in run eco_reroute and left 63 pins over the slew limit.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells move in legalization. Slice registers are
# FIRM, which the legalizer does not move, so one that repair has resized
# is made PLACED for it: an upsized register otherwise stayed on a tap cell
# (DPL-0033). The slice check of the final layout sees that each such
# register is still inside its band.
set_placement_padding -global -left 0 -right 0
set firm_changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![same_cell $before $inst]} {
    $inst setPlacementStatus PLACED
    lappend firm_changed $inst
  }
}
set changed [legalize_changed $before]
foreach inst $firm_changed {
  $inst setPlacementStatus FIRM
}
utl::info FLW 604 "[llength $firm_changed] resized slice registers were free to move."
utl::info FLW 603 "$changed cells are new, resized or moved."

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Every signal net is routed again with the settings of the routing stage.
# An incremental detailed route of only the changed nets, most of them in
# the ingress column, stood at 3 million violations at 80% of its first
# pass, while the full route of the same design converges.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 602 "$unwired nets lose their detailed wires."

set_global_routing_layer_adjustment M2    0.30
set_global_routing_layer_adjustment M3-M7 0.20
global_route \
  -congestion_iterations 8 \
  -allow_congestion \
  -congestion_report_file $reports_dir/8_eco_congestion.rpt

detailed_route \
  -output_drc $reports_dir/8_eco_drc.rpt \
  -verbose 1

set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $flow_dir/8_eco.odb

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_and_read $flow_dir/8_eco_after.spef
violation_summary "after ECO"

# ----------------------------------------------------------------------------
# Vt swaps on the new routes
# ----------------------------------------------------------------------------

# The new routes move the worst setup paths again. A Vt swap keeps each
# cell's footprint and pins, so the setup misses that they leave are
# repaired by Vt swaps alone, judged on the extraction of the new routes,
# and no wire changes. On the layout of run eco_reroute this took setup at
# SS from -58.5 ps to +4.6 ps with 18 swaps.
if {[sta::worst_slack -max -scene slow] < 0} {
  repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100 -verbose
  write_db $flow_dir/8_eco.odb
  violation_summary "after Vt swaps"
}
