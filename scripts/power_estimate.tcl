# ============================================================================
# power_estimate.tcl : workload power of a database before sign-off
# ============================================================================

source [file join [file dirname [info script]] .. flow corner.tcl]

set design_db [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$flow_dir/6_2_grt_repair.odb"}]
set activity  [expr {[info exists ::env(OWN_ACTIVITY)] ? $::env(OWN_ACTIVITY) : ""}]
set limits    $project_root/signoff/menkar_zc.limits.toml

if {![file exists $design_db]} {
  utl::error FLW 590 "No database $design_db."
}
if {$activity eq "" || ![file exists $activity]} {
  utl::error FLW 591 "No activity file '$activity'."
}

read_db $design_db
read_corner typical
set parasitics [load_parasitics typical [file rootname $design_db]_typical.spef]

# Every pin's activity comes from the gate-level workload run that sign-off's
# power check writes (its activity script fills the array ::so::activity), so
# no SDC is read: its clocks would run the gated branches at their full rate.
namespace eval ::so {}
source $activity

# Fixed power of each macro from the limits
set macro_mw [dict create]
set file [open $limits]
set in_table 0
while {[gets $file line] >= 0} {
  if {[regexp {^\[(.*)\]} $line -> table]} {
    set in_table [expr {$table eq "power.macro_mw"}]
  } elseif {$in_table && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $file
if {[dict size $macro_mw] == 0} {
  utl::error FLW 592 "No power.macro_mw table in $limits."
}

set fixed 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] && [dict exists $macro_mw $master]} {
    set fixed [expr {$fixed + [dict get $macro_mw $master]}]
  }
}

# Groups of the timer, in mW
set groups [dict create]
sta::with_output_to_variable text {
  report_power -digits 6
}
foreach line [split $text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group [expr {$total * 1e3}]
  }
}
if {![dict exists $groups Total] || ![dict exists $groups Macro]} {
  utl::error FLW 593 "report_power gave no Total or Macro line."
}

puts "Workload power of $design_db, estimated at TT"
puts "Parasitics: $parasitics"
puts "Activity: $activity"
dict for {group value} $groups {
  puts [format "  %-14s %8.3f mW" $group $value]
}
set macros [expr {[dict get $groups Macro] + $fixed}]
set total  [expr {[dict get $groups Total] + $fixed}]
puts [format "  %-14s %8.3f mW" "fixed macro" $fixed]
utl::info FLW 594 [format "Estimated power %.2f mW, %.2f mW in the macros, %.2f mW outside them." $total $macros [expr {$total - $macros}]]
