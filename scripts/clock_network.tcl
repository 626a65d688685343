# ============================================================================
# clock_network.tcl : pins of a clock tree found in the database
# ============================================================================

# Walks from a clock port through buffers, inverters and clock gates, and
# returns a dict with the pins by kind: tree (buffer and inverter pins),
# gate (clock gate pins), register, macro, other (logic that takes the clock
# as data), and the largest fanout of a net in the network.
proc clock_network {port} {
  set block [ord::get_db_block]
  set found [dict create tree {} gate {} register {} macro {} other {} fanout 0 cells 0]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $found
  }

  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1

    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    "[$inst getName]/[[$iterm getMTerm] getName]"

      if {[[$inst getMaster] isBlock]} {
        dict lappend found macro $pin
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        dict lappend found register $pin
      } elseif {[regexp {^ICG} $master]} {
        dict lappend found gate $pin "[$inst getName]/GCLK"
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        dict lappend found tree $pin "[$inst getName]/Y"
        dict incr found cells
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        dict lappend found other $pin
      }
    }
    if {$loads > [dict get $found fanout]} {
      dict set found fanout $loads
    }
  }
  return $found
}
