# ============================================================================
# place.tcl : global placement, scan stitching, detailed placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/3_2_slices.odb
read_kit
set_kit_parasitics
read_sdc $project_root/constraints/func.sdc

set reports_dir $flow_dir/reports
file mkdir $reports_dir

set block [ord::get_db_block]

# Cells kept out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Tie cells and port buffers
# ----------------------------------------------------------------------------

# Synthesis shares one tie cell per constant, which would then drive a net
# across the block. Each load gets its own instead.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set tie_cell [lindex [get_lib_cells [file dirname $tie]] 0]
  repair_tie_fanout -separation 0 [get_name [get_property $tie_cell library]]/$tie
}

buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# After the tie repair, which would otherwise give every spare input a tie
# cell of its own.

source [file join [file dirname [info script]] spares.tcl]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The slice registers are FIRM and stay where slices.tcl put them.

global_placement \
  -timing_driven \
  -routability_driven \
  -density 0.62 \
  -pad_left 1 \
  -pad_right 1

estimate_parasitics -placement
write_db $flow_dir/3_3_gpl.odb

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
write_db $flow_dir/3_4_stitch.odb

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The functional constraints tie scan_en and scan_mode off, which would hide
# the scan enable's fanout of one pin per flop from repair, so the case
# analysis is lifted for repair and set again for the reports.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement

# A first repair leaves some long scan hops over the slew limit, which a
# second one on legal positions clears.
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports {scan_en scan_mode}]

optimize_mirroring
check_placement -verbose

# supplies of tie cells and repair buffers
global_connect

estimate_parasitics -placement
write_db $flow_dir/4_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set timing_report $reports_dir/4_place_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_checks -scenes slow -path_delay max -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $timing_report
report_design_area >> $timing_report

report_worst_slack -max -digits 1
report_tns -max -digits 1

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

if {[gui::enabled]} {
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  select -type Inst -name spare_* -highlight 3
  save_image -width 1200 \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $reports_dir/4_place.png
}
