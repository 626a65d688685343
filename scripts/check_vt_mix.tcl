# ============================================================================
# check_vt_mix.tcl : share of SLVT cells against the leakage budget
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set design_db [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$flow_dir/final.odb"}]

set slvt_limit 32.0

if {![file exists $design_db]} {
  utl::error FLW 521 "No database $design_db."
}
read_db $design_db

# ----------------------------------------------------------------------------
# Count by flavor
# ----------------------------------------------------------------------------
# Every standard cell counts by the suffix of its master. Taps, fill, decap
# and macros carry no logic and are left out.

set counts [dict create SL 0 L 0 R 0 other 0]
set others [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
    dict incr others $name
  }
}

set total 0
dict for {flavor count} $counts {
  incr total $count
}
if {$total == 0} {
  utl::error FLW 522 "No standard cells in $design_db."
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Vt mix of $design_db"
puts [format "  %-8s %8s %8s" flavor cells share]
foreach {flavor label} {L LVT R RVT SL SLVT other other} {
  set count [dict get $counts $flavor]
  puts [format "  %-8s %8d %7.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "  %-8s %8d" total $total]
dict for {name count} $others {
  puts "    $name: $count"
}

set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
if {[dict get $counts other] > 0} {
  utl::error FLW 523 "[dict get $counts other] cells of no known flavor."
}
if {$slvt_share > $slvt_limit} {
  utl::error FLW 524 [format "SLVT share %.2f%% exceeds %.0f%%." $slvt_share $slvt_limit]
}
utl::info FLW 525 [format "SLVT share %.2f%% within %.0f%%." $slvt_share $slvt_limit]
