# ============================================================================
# views.tcl : hand-off views of one corner or mode
# ============================================================================

source [file join [file dirname [info script]] corner.tcl]

set design_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$flow_dir/final.odb"}]
set views_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$project_root/build/views"}]
set step      $::env(VIEW_STEP)
set corner    [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set spef      $views_dir/spef/menkar_zc_$corner.spef

if {$step ni {model func shift}} {
  utl::error FLW 561 "Unknown view step $step."
}
if {![file exists $design_db]} {
  utl::error FLW 562 "No database $design_db."
}
read_db $design_db
read_corner $corner
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Parasitics and Liberty of one corner
# ----------------------------------------------------------------------------
# The model is written from the functional SDC without set_driving_cell,
# because write_timing_model would count the clock port's driver into every
# arc, and the parent applies its own drivers. An unrouted database gets
# estimated parasitics and no SPEF.

if {$step eq "model"} {
  file mkdir $views_dir/lib $views_dir/work
  file delete $spef
  puts "Parasitics: [load_parasitics $corner $spef]"

  set file [open $project_root/constraints/func.sdc]
  set constraints [read $file]
  close $file
  set model_sdc $views_dir/work/func_model_$corner.sdc
  set file [open $model_sdc w]
  puts $file [regsub -all -line {^set_driving_cell\s.*$} $constraints {}]
  close $file
  source $model_sdc

  write_timing_model -library_name menkar_zc_$corner -cell_name menkar_zc \
    $views_dir/lib/menkar_zc_$corner.lib
  exit 0
}

# ----------------------------------------------------------------------------
# Constraints of one mode after the tree, and the abstract
# ----------------------------------------------------------------------------
# The committed SDC counts port delays from the mean clock arrival. The
# written one holds the resolved clock references, so the parent needs no
# sdc.tcl of the sign-off command to read it.

file mkdir $views_dir/sdc
if {[file exists $spef]} {
  read_spef -corner $corner $spef
} else {
  puts "Parasitics: [load_parasitics $corner $spef]"
}
source $project_root/constraints/$step.sdc
write_sdc -no_timestamp $views_dir/sdc/menkar_zc_${step}_routed.sdc

if {$step eq "func"} {
  write_abstract_lef $views_dir/menkar_zc.lef
}
