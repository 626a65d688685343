# ============================================================================
# eco1_fix.tcl : clock-pin slew of the ECO 1 layout, by Vt swaps
# ============================================================================
# The new flops load the clock leaves that they join, and on run eco1 the
# whole sign-off read four clock pins of one leaf at 60.5 ps at TT against
# its 60 ps limit. The driver of each leaf with a clock pin over the target
# at SS goes one Vt faster, which keeps its footprint and pins, so that no
# cell moves and no wire changes. The stage reads the ECO's routed database
# and the extraction that the finish script wrote of it, which a Vt swap
# leaves valid.

source [file join [file dirname [info script]] .. flow common.tcl]
source $project_root/flow/eco_lib.tcl

set eco_dir [file normalize $::env(ECO1_DIR)]

read_db $eco_dir/eco1_route.odb
read_kit
set_kit_parasitics
set ::clock_tree_built 1
read_annotated $eco_dir/final.spef

set block [ord::get_db_block]

# Clock pins at SS, 5 ps under the limit that sign-off applies at TT
set slew_target_ps 55.0

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_slew_ps {iterm} {
  return [get_property [get_pins [pin_name $iterm]] slew_max]
}

proc clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend pins [$inst findITerm CLK]
    } elseif {[string match fakeram* $master]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

proc worst_clock_pin {pins} {
  set worst 0.0
  set worst_pin ""
  foreach iterm $pins {
    set slew [pin_slew_ps $iterm]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [pin_name $iterm]
    }
  }
  return [list $worst $worst_pin]
}

set pins [clock_pins]
lassign [worst_clock_pin $pins] worst worst_pin
utl::info FLW 940 [format "Worst clock-pin slew before %.1f ps at %s." $worst $worst_pin]

# Drivers of the leaves with a pin over the target
set drivers [dict create]
foreach iterm $pins {
  set slew [pin_slew_ps $iterm]
  if {$slew > $slew_target_ps} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    dict set drivers $driver [expr {max($slew, [dict exists $drivers $driver] ? [dict get $drivers $driver] : 0)}]
  }
}

set swaps [open $eco_dir/eco1_fix_swaps.txt w]
dict for {driver slew} $drivers {
  set master_name [[$driver getMaster] getName]
  set faster [vt_neighbour $master_name -1]
  if {$faster eq ""} {
    utl::warn FLW 941 [format "Leaf driver %s (%s), %.1f ps at its pins, has no faster Vt: kept." \
      [$driver getName] $master_name $slew]
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster $faster]
  puts $swaps "[$driver getName] $faster"
  utl::info FLW 942 [format "Leaf driver %s, %.1f ps at its pins: %s to %s." \
    [$driver getName] $slew $master_name $faster]
}
close $swaps

lassign [worst_clock_pin $pins] worst worst_pin
utl::info FLW 943 [format "Worst clock-pin slew after %.1f ps at %s." $worst $worst_pin]
if {$worst > $slew_target_ps} {
  utl::warn FLW 944 [format "A clock pin stays over %.1f ps." $slew_target_ps]
}
violation_summary "after swaps"

write_db $eco_dir/eco1_fix.odb
