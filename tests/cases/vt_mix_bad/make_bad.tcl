# ============================================================================
# make_bad.tcl : every LVT and RVT cell swapped to its SLVT twin
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

set design_db [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$flow_dir/final.odb"}]
set bad_db    $::env(BAD_DB)

read_db $design_db
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavor]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "$swapped cells swapped to SLVT"

file mkdir [file dirname $bad_db]
write_db $bad_db
