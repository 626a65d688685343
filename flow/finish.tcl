# ============================================================================
# finish.tcl : fill, final views, extracted timing, picture
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The ECO stage finishes its own database through this script.
set source_db [expr {[info exists ::env(FINISH_DB)] ? $::env(FINISH_DB) : "$flow_dir/6_route.odb"}]
set fill_db   [expr {[info exists ::env(FINISH_FILL_DB)] ? $::env(FINISH_FILL_DB) : "$flow_dir/7_fill.odb"}]

read_db $source_db
read_kit
set_kit_parasitics
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc

set reports_dir $flow_dir/reports
file mkdir $reports_dir

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells only, of every flavor, since the placer keeps each Vt implant
# apart. Decap cells placed after routing can break spacing to the wires
# over them.
remove_fillers
set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
check_placement -verbose

global_connect
write_db $fill_db

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_db $flow_dir/final.odb
write_def $flow_dir/final.def

# Fill and tap cells carry no logic and stay out of the netlist.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $flow_dir/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# One extraction serves both corners, and each corner reads it on its own so
# that hold at the fast corner is timed with it. A database without detailed
# wires is timed from its global route instead.
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
if {$wired_nets > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final.spef
  }
} else {
  utl::warn FLW 501 "[file tail $source_db] has no detailed wires, so its timing is from global-route parasitics."
  estimate_parasitics -global_routing
}

set timing_report $reports_dir/final_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
foreach corner {slow fast} {
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1 >> $timing_report
}
report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_checks -scenes fast -path_delay min -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_design_area >> $timing_report

utl::info FLW 500 "Extracted timing of [file tail $source_db]:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
}
report_design_area
report_cell_usage

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

if {[gui::enabled]} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false

  # Spare cells in the highlight colour
  select -type Inst -name spare_* -highlight 3
  save_image -width 1200 \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $reports_dir/final.png
}
