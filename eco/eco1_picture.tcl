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
gui::set_display_controls "Nets/*" visible false

# New cells: the ECO's own names, and the flops that keep the patched RTL's
select -type Inst -name {^(eco1_|statistics\.|registers\.(rdata_high|stat_clear))} -highlight 0
save_image -width 1200 \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $eco_dir/reports/eco1_cells.png
