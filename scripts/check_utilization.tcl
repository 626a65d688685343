# ============================================================================
# check_utilization.tcl : final utilization against the outline target
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set design_db [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$flow_dir/final.odb"}]

# The outline is derived from the cell area of a routed layout, with the
# clock tree and hold buffers in, so one point either side is left for the
# cells that a later build adds or takes away. A larger miss means that the
# outline must be derived again.
set utilization_target    54.0
set utilization_tolerance  1.0

if {![file exists $design_db]} {
  utl::error FLW 511 "No database $design_db."
}
read_db $design_db

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Standard cells, taps and macros count. Fill and decap are left out, as in
# the sign-off figure.

proc um2 {area} {
  global dbu
  return [expr {$area / double($dbu) / $dbu}]
}

set core_area  [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cell_count 0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
    }
    CORE_SPACER -
    CORE_ANTENNACELL {
      continue
    }
    default {
      if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
      }
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Utilization of $design_db"
puts [format "  %-22s %12s" "core area"        [format %.1f [um2 $core_area]]]
puts [format "  %-22s %12s   %d cells" "standard cells" [format %.1f [um2 $cell_area]] $cell_count]
puts [format "  %-22s %12s" "taps"             [format %.1f [um2 $tap_area]]]
puts [format "  %-22s %12s" "macros"           [format %.1f [um2 $macro_area]]]
puts [format "  %-22s %11.2f%%   target %.0f%% +/- %.0f point" utilization $utilization \
  $utilization_target $utilization_tolerance]

if {$unplaced > 0} {
  utl::error FLW 512 "$unplaced instances are not placed."
}
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  utl::error FLW 513 [format "Utilization %.2f%% lies outside %.0f%% +/- %.0f point." \
    $utilization $utilization_target $utilization_tolerance]
}
utl::info FLW 514 [format "Utilization %.2f%% within %.0f%% +/- %.0f point." \
  $utilization $utilization_target $utilization_tolerance]
