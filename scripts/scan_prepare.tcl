# ============================================================================
# scan_prepare.tcl : netlist and chain table for the scan shift simulation
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set design_db  [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$flow_dir/final.odb"}]
set chain_file [expr {[info exists ::env(OWN_CHAINS)] ? $::env(OWN_CHAINS) : "$flow_dir/scan_chains.txt"}]
set out_dir    [expr {[info exists ::env(OWN_OUT)] ? $::env(OWN_OUT) : "$project_root/build/own/scan"}]
set write_netlist [expr {![info exists ::env(OWN_NETLIST)] || $::env(OWN_NETLIST) eq ""}]
set chain_count 32

foreach path [list $design_db $chain_file] {
  if {![file exists $path]} {
    utl::error FLW 551 "No file $path."
  }
}
file mkdir $out_dir
read_db $design_db
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist and cells without logic
# ----------------------------------------------------------------------------
# Taps, fill and decap stay in the netlist and get empty models.

if {$write_netlist} {
  write_verilog $out_dir/menkar_zc.v
}

set physical [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    dict set physical [$master getName] 1
  }
}
set file [open $out_dir/physical_cells.txt w]
puts $file [join [dict keys $physical] "\n"]
close $file

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains [dict create]
set file [open $chain_file]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> index domain length scan_in scan_out]} {
    dict set chains $index [dict create length $length scan_in $scan_in scan_out $scan_out flops {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict with chains $index {
      lappend flops $name
    }
  }
}
close $file

# ----------------------------------------------------------------------------
# Inversions along each chain
# ----------------------------------------------------------------------------
# Every SDFH flop shifts its scan input out inverted on QN. Inverters that
# repair or hold fixing put on the stitch add to the count, so each hop is
# traced through repeaters to the next scan pin or port.

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Inverters from a net to the target, an INSTANCE/SI pin or an output port,
# or -1 where the target is not reached through repeaters.
proc hop_inversions {net target} {
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $target} {
        return $inversions
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {"[$inst getName]/[[$iterm getMTerm] getName]" eq $target} {
        return $inversions
      }
      if {[is_repeater $inst]} {
        set inverting [string match INV* [[$inst getMaster] getName]]
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + $inverting}]]
      }
    }
  }
  return -1
}

set table [open $out_dir/chains.hex w]
puts $table "// length and inversion parity of each chain, ff where the chain is broken"
puts [format "  %-6s %-8s %7s %11s %s" chain port flops inversions result]
set broken 0
for {set index 0} {$index < $chain_count} {incr index} {
  if {![dict exists $chains $index]} {
    puts $table "0000 ff"
    puts [format "  %-6d %-8s %7s %11s %s" $index - - - "not listed"]
    incr broken
    continue
  }
  set chain [dict get $chains $index]
  set flops [dict get $chain flops]
  set length [llength $flops]

  set net [[$block findBTerm [dict get $chain scan_in]] getNet]
  set inversions 0
  set fault ""
  foreach name [concat $flops [list [dict get $chain scan_out]]] {
    set inst [$block findInst $name]
    set target [expr {$inst eq "NULL" ? $name : "$name/SI"}]
    set hop [hop_inversions $net $target]
    if {$hop < 0} {
      set fault "no path to $target"
      break
    }
    incr inversions $hop
    if {$inst ne "NULL"} {
      incr inversions
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {$length != [dict get $chain length]} {
    set fault "lists $length flops under a length of [dict get $chain length]"
  }

  if {$fault eq ""} {
    puts $table [format "%04x %02x" $length [expr {$inversions % 2}]]
  } else {
    puts $table [format "%04x ff" $length]
    incr broken
  }
  puts [format "  %-6d %-8s %7d %11s %s" $index [dict get $chain scan_in] $length \
    [expr {$fault eq "" ? $inversions : "-"}] [expr {$fault eq "" ? "traced" : $fault}]]
}
close $table

# A broken stitch still goes to the simulation, which fails that chain.
utl::info FLW 552 "Chain table written, $broken of $chain_count chains not traced."
