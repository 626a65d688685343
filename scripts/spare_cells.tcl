# ============================================================================
# spare_cells.tcl : spare-cell table and picture for integration
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set design_db [expr {[info exists ::env(SPARE_DB)] ? $::env(SPARE_DB) : "$flow_dir/4_place.odb"}]
set out_dir   [expr {[info exists ::env(SPARE_OUT)] ? $::env(SPARE_OUT) : "$flow_dir/reports"}]
if {![file exists $design_db]} {
  utl::error FLW 420 "No database $design_db."
}
file mkdir $out_dir
read_db $design_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Spares by cluster and kind
# ----------------------------------------------------------------------------

set kinds    [dict create]
set clusters [dict create]
set spare_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
      && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![regexp {^spare_(\d+)_([a-z0-9]+)} [$inst getName] -> cluster kind]} {
    continue
  }
  set spare_area [expr {$spare_area + $area}]
  dict set kinds $kind master [$master getName]
  dict update kinds $kind entry {
    dict incr entry count
    dict set entry area [expr {[dict exists $entry area] ? [dict get $entry area] + $area : $area}]
  }
  dict lappend clusters $cluster $inst
}
if {[dict size $clusters] == 0} {
  utl::error FLW 421 "No spare cells in $design_db."
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set table [open $out_dir/spare_cells.txt w]
puts $table "# Spare cells of [file tail $design_db], written by scripts/spare_cells.tcl"
puts $table ""
puts $table [format "%-8s %-24s %6s %10s" kind master count area_um2]
set total 0
dict for {kind entry} $kinds {
  puts $table [format "%-8s %-24s %6d %10.3f" $kind [dict get $entry master] [dict get $entry count] [dict get $entry area]]
  incr total [dict get $entry count]
}
puts $table [format "%-8s %-24s %6d %10.3f" total "" $total $spare_area]
puts $table [format "%.2f%% of %.1f um2 of standard cells, taps and fill left out" \
  [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $table ""

puts $table [format "%-8s %8s %8s %8s %8s %6s %s" cluster x_um y_um width_um height_um cells status]
foreach cluster [lsort [dict keys $clusters]] {
  set insts [dict get $clusters $cluster]
  set x0 ""
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set status [lsort -unique [lmap inst $insts {expr {[$inst isFixed] ? "FIXED" : [$inst getPlacementStatus]}}]]
  puts $table [format "spare_%s %8s %8s %8s %8s %6d %s" $cluster \
    [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] \
    [llength $insts] [join $status ,]]
}
close $table
utl::info FLW 422 [format "%d spare cells in %d clusters, %.1f um2 (%.2f%% of the cell area), listed in %s." \
  $total [dict size $clusters] $spare_area [expr {100.0 * $spare_area / $cell_area}] $out_dir/spare_cells.txt]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

if {[gui::enabled]} {
  set die [$block getDieArea]
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name spare_* -highlight 3
  save_image -width 1200 \
    -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    $out_dir/spare_cells.png
}
