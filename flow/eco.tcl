# ============================================================================
# eco.tcl : repair round on the routed and filled database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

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

extract_and_read $flow_dir/8_eco_before.spef
set violated [violation_summary "before ECO"]

# ----------------------------------------------------------------------------
# No-op round
# ----------------------------------------------------------------------------

if {!$violated} {
  utl::info FLW 601 "No violations on the routed database. The round changes nothing."
  # The extraction has dropped the router's patches from this session's
  # database, so the routed database is copied as it was read.
  file copy -force $flow_dir/7_fill.odb $flow_dir/8_eco.odb
  close [open $flow_dir/8_eco_swaps.txt w]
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
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells $hold_delay_cells]

# Slice registers keep their cells, so that legalization, which does not
# move FIRM cells, leaves them in their bands: in run leaf_cut an upsized
# one was made free to move and left its spine by a site. A resize of a
# slice register is undone; a Vt swap keeps the footprint and stays.
set restored 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [same_cell $before $inst]
      || ![dict exists $before [$inst getName]]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before [$inst getName]] 1]]
  incr restored
}
utl::info FLW 604 "$restored resized slice registers given back their cells."

# Only new and resized cells move in legalization.
set_placement_padding -global -left 0 -right 0
set changed [legalize_changed $before]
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

# The new routes move the worst paths again: in run leaf_cut they left 15
# pins up to 7% over the slew limit at SS and setup misses in run
# eco_reroute (runs/signoff_leaf.rst, runs/eco_reroute.rst). A Vt swap
# keeps each cell's footprint and pins, so these are repaired by Vt swaps
# alone, judged on the extraction of the new routes, and no wire changes.
# Hold is not repaired so: the misses that the new routes leave are scan
# hops whose hold buffers are RVT already, and a trial of a slower-Vt pass
# on the clock-tree database of run cts_leaf_merge (508 swaps) took hold
# only from -124.0 to -121.9 ps at FF, while the worst setup slack that the
# timer reported went from -22.5 to -822.6 ps on a path that report_checks
# did not show. The hold margin of the repair above is 10 ps instead.

# extract_parasitics drops the router's patches from the database in this
# session, so the swaps are not written here: they go to a list that
# flow/eco_swaps.tcl applies to the database written before the extraction.
# In run leaf_merge they were written here, and the routing and drc checks
# of its sign-off (signoff_merge) then found 8,925 corner-spacing markers
# and 28,911 VIA12 pads without their M2 end-caps.
set masters_before [master_snapshot]

set slew_swaps [slew_vt_pass 10 $reports_dir/8_eco_slew.rpt]
utl::info FLW 613 "$slew_swaps slew drivers one Vt faster."
if {[sta::worst_slack -max -scene slow] < 0} {
  repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100 -verbose
}
set swapped [write_swap_list $masters_before $flow_dir/8_eco_swaps.txt]
utl::info FLW 616 "$swapped cells listed for a Vt swap."
violation_summary "after Vt swaps"
