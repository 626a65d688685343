# ============================================================================
# make_bad.tcl : clock tree of clk removed below the port and the gates
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

set design_db [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$flow_dir/final.odb"}]
set bad_db    $::env(BAD_DB)

read_db $design_db
set block [ord::get_db_block]
set root  [[$block findBTerm clk] getNet]

# Every buffer and inverter of the tree is bypassed, and its loads move to
# the net that drives it, the port net or a clock gate's output. Inverting
# stages are not corrected, which does not matter for a database that only
# the clock report reads.
proc repeater_on {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}

set anchors [list $root]
set moved 0
while {[llength $anchors] > 0} {
  set anchors [lassign $anchors anchor]
  if {$anchor eq "NULL"} {
    continue
  }
  while {[set input [repeater_on $anchor]] ne ""} {
    set output [[[$input getInst] findITerm Y] getNet]
    $input disconnect
    if {$output eq "NULL"} {
      continue
    }
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $anchor
        incr moved
      }
    }
  }
  foreach iterm [$anchor getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend anchors [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "$moved clock pins moved to the port net"

file mkdir [file dirname $bad_db]
write_db $bad_db
