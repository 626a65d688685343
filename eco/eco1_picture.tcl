# ============================================================================
# eco1_picture.tcl : ECO 1 layout with the new cells marked
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set eco_dir [file normalize $::env(ECO1_DIR)]
read_db $eco_dir/final.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

save_image -width 1200 \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $eco_dir/reports/eco1_layout.png

# New cells, by the ECO's own names and the flops that keep the patched
# RTL's, as red boxes of at least 3 px in the picture's pixels (ImageMagick
# draw file)
set scale [expr {1200.0 / [$die xMax]}]
set height [expr {int(round([$die yMax] * $scale))}]
set marks [open $eco_dir/reports/eco1_cells.mvg w]
puts $marks "fill red stroke red"
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(eco1_|statistics\.|registers\.stat_clear|registers\.axi_rdata\\\[(2[4-9]|3[01])\\\])} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {int([$box xMin] * $scale)}]
  set y0 [expr {$height - int([$box yMax] * $scale)}]
  puts $marks "rectangle $x0,$y0 [expr {$x0 + 3}],[expr {$y0 + 3}]"
  incr count
}
close $marks
utl::info FLW 930 "$count ECO cells marked."
