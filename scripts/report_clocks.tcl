# ============================================================================
# report_clocks.tcl : insertion delay and skew of each clock
# ============================================================================

source [file join [file dirname [info script]] .. flow corner.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

set design_db [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$flow_dir/final.odb"}]
set corner    [expr {[info exists ::env(OWN_CORNER)] ? $::env(OWN_CORNER) : "slow"}]
set out_dir   [expr {[info exists ::env(OWN_OUT)] ? $::env(OWN_OUT) : "$project_root/build/own/clocks"}]
set clocks    {clk axi_clk}

if {![file exists $design_db]} {
  utl::error FLW 531 "No database $design_db."
}
read_db $design_db
read_corner $corner
set parasitics [load_parasitics $corner $out_dir/$corner.spef]

set ::clock_tree_built 1
source $project_root/constraints/func.sdc

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Latency and skew come from the timer's own reports, rising edges, over
# every register and macro clock pin. Port registers against their mean
# arrival are judged by sign-off and not here.

sta::with_output_to_variable skew_text {
  report_clock_skew -digits 1
}

set failures {}
set rows {}
foreach clock $clocks {
  set network [clock_network $clock]
  sta::with_output_to_variable latency_text [list report_clock_latency -clocks $clock -digits 1]
  append latency_report $latency_text

  set found [regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s+(-?[\d.]+) skew} \
    $latency_text -> latency_min latency_max latency_spread]
  set found_skew [regexp "Clock $clock\\n.*?\\n\\s*(-?\[\\d.\]+) setup skew" $skew_text -> setup_skew]
  if {!$found || !$found_skew} {
    lappend failures "$clock: latency or skew missing from the timer's report"
    continue
  }
  if {[dict get $network cells] == 0} {
    lappend failures "$clock: no clock tree, one net drives [dict get $network fanout] clock pins"
  }

  lappend rows [format "  %-8s %9d %6d %5d %7d %6d %9s %9s %9s %9s" $clock \
    [llength [dict get $network register]] [llength [dict get $network macro]] \
    [expr {[llength [dict get $network gate]] / 2}] [dict get $network cells] \
    [dict get $network fanout] $latency_min $latency_max $latency_spread $setup_skew]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "Clocks of $design_db at the $corner corner, func mode"
puts "Parasitics: $parasitics"
puts ""
puts [format "  %-8s %9s %6s %5s %7s %6s %9s %9s %9s %9s" clock registers macros gates buffers fanout \
  "min (ps)" "max (ps)" "spread" "skew"]
foreach row $rows {
  puts $row
}
puts ""
puts "Latency at the register and macro clock pins"
puts $latency_report
puts "Setup skew between launching and capturing registers"
puts $skew_text

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "  $failure"
  }
  utl::error FLW 532 "Clock figures at $corner: [llength $failures] clocks without a tree or figures."
}
utl::info FLW 533 "Clock figures at $corner reported for [llength $clocks] clocks."
