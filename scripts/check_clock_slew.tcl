# ============================================================================
# check_clock_slew.tcl : slew at every clock tree pin against the SDC
# ============================================================================

source [file join [file dirname [info script]] .. flow corner.tcl]
source [file join [file dirname [info script]] clock_network.tcl]

set design_db [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$flow_dir/final.odb"}]
set corner    [expr {[info exists ::env(OWN_CORNER)] ? $::env(OWN_CORNER) : "slow"}]
set mode      [expr {[info exists ::env(OWN_MODE)] ? $::env(OWN_MODE) : "func"}]
set sdc       [expr {[info exists ::env(OWN_SDC)] ? $::env(OWN_SDC) : "$project_root/constraints/$mode.sdc"}]
set out_dir   [expr {[info exists ::env(OWN_OUT)] ? $::env(OWN_OUT) : "$project_root/build/own/clock_slew"}]

# ----------------------------------------------------------------------------
# Limits in the SDC
# ----------------------------------------------------------------------------
# The SDC and the files that it sources are searched for
# set_max_transition -clock_path. Each limit applies to the clocks that its
# line names, or to every clock.

proc clock_path_limits {path} {
  global project_root
  set limits {}
  set file [open $path]
  set text [read $file]
  close $file
  foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    set line [string trim $line]
    if {[regexp {^source\s+(\S+)} $line -> sourced]} {
      set sourced [file join $project_root $sourced]
      if {[file exists $sourced]} {
        lappend limits {*}[clock_path_limits $sourced]
      }
      continue
    }
    if {![regexp {^set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} {
      continue
    }
    set words [regsub -all {\[[^\]]*\]|\{[^\}]*\}|-\w+} [lrange $line 1 end] {}]
    set value [lsearch -inline -regexp $words {^[0-9.]+$}]
    if {$value eq ""} {
      utl::error FLW 541 "Cannot read the limit of: $line"
    }
    set clocks {}
    if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
      set clocks [string trim $names]
    }
    lappend limits [list $value $clocks]
  }
  return $limits
}

if {![file exists $sdc]} {
  utl::error FLW 542 "No SDC $sdc."
}
set limits [clock_path_limits $sdc]
if {[llength $limits] == 0} {
  puts "Clock slew in $mode mode: [file tail $sdc] sets no limit with set_max_transition -clock_path"
  utl::info FLW 543 "Clock slew in $mode mode at $corner: not applicable."
  exit 0
}

# ----------------------------------------------------------------------------
# Slew at every pin of each limited clock
# ----------------------------------------------------------------------------

if {![file exists $design_db]} {
  utl::error FLW 544 "No database $design_db."
}
read_db $design_db
read_corner $corner
set parasitics [load_parasitics $corner $out_dir/$corner.spef]

set ::clock_tree_built 1
source $sdc

set clock_ports [dict create]
foreach clock [sta::all_clocks] {
  foreach source [$clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source]
  }
}

puts "Clock slew of $design_db at the $corner corner, $mode mode"
puts "Parasitics: $parasitics"
puts [format "  %-8s %8s %8s %10s %10s" clock pins over "limit" "worst"]

set over {}
dict for {clock port} $clock_ports {
  set limit ""
  foreach entry $limits {
    lassign $entry value names
    if {[llength $names] == 0 || $clock in $names} {
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  if {$limit eq ""} {
    continue
  }

  set network [clock_network $port]
  set pins [concat [dict get $network tree] [dict get $network gate] [dict get $network register] \
    [dict get $network macro] [dict get $network other]]
  if {[llength $pins] == 0} {
    utl::error FLW 545 "Clock $clock reaches no pin from port $port."
  }
  set worst 0.0
  set count 0
  foreach name $pins {
    set slew [get_property [get_pins $name] slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr count
      lappend over [list $slew $name $limit]
    }
  }
  puts [format "  %-8s %8d %8d %10.1f %10.1f" $clock [llength $pins] $count $limit $worst]
}

foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  lassign $entry slew name limit
  puts [format "    %-60s %8.1f ps over %.1f" $name $slew $limit]
}

if {[llength $over] > 0} {
  utl::error FLW 546 "Clock slew in $mode mode at $corner: [llength $over] pins over the limit."
}
utl::info FLW 547 "Clock slew in $mode mode at $corner: every clock pin within its limit."
