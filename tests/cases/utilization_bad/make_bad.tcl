# ============================================================================
# make_bad.tcl : cell area raised by ten points of the core
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

set design_db [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$flow_dir/final.odb"}]
set bad_db    $::env(BAD_DB)

read_db $design_db
set block [ord::get_db_block]
set core  [$block getCoreArea]

set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set count [expr {int(ceil(0.10 * $core_area / ([$master getWidth] * [$master getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master "extra_area_$index"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "$count buffers added"

file mkdir [file dirname $bad_db]
write_db $bad_db
