# ============================================================================
# report_sram_clocks.tcl : SRAM clock pins and paths against the registers
# ============================================================================

source [file join [file dirname [info script]] .. flow corner.tcl]

set design_db [expr {[info exists ::env(OWN_DB)] ? $::env(OWN_DB) : "$flow_dir/final.odb"}]
set corner    [expr {[info exists ::env(OWN_CORNER)] ? $::env(OWN_CORNER) : "slow"}]
set spef      [expr {[info exists ::env(OWN_SPEF)] ? $::env(OWN_SPEF) : ""}]
set out_dir   [expr {[info exists ::env(OWN_OUT)] ? $::env(OWN_OUT) : "$project_root/build/own/sram_clocks"}]
set srams     {tag_ram.macro entry_ram_0.macro entry_ram_1.macro entry_ram_2.macro entry_ram_3.macro}

if {$corner ni {slow fast}} {
  utl::error FLW 577 "Unknown corner $corner."
}
if {![file exists $design_db]} {
  utl::error FLW 571 "No database $design_db."
}
if {$spef eq "" || ![file exists $spef]} {
  utl::error FLW 572 "No SPEF for the $corner corner: '$spef'."
}
read_db $design_db
read_corner $corner
read_spef -corner $corner $spef

# Drivers without a load (unused register-port address bits, the spare bits
# of the tag word) have no wire and are not counted.
sta::with_output_to_variable annotation_text {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation_text]} {
  utl::error FLW 573 "No annotation report for $spef."
}
set unannotated {}
foreach line [split $annotation_text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set loads 0
  set connected [[sta::find_pin $name] connected_pin_iterator]
  while {[$connected has_next]} {
    incr loads [[$connected next] is_load]
  }
  $connected finish
  if {$loads > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  puts "Loaded nets without parasitics: [lrange $unannotated 0 9]"
  utl::error FLW 573 "$spef leaves [llength $unannotated] loaded nets of $design_db without parasitics."
}

set ::clock_tree_built 1
source $project_root/constraints/func.sdc

# ----------------------------------------------------------------------------
# Register mean
# ----------------------------------------------------------------------------
# The same mean as the port budgets of the SDC: the midpoint of early and
# late arrival at each register clock pin, SRAMs left out.

lassign [::clock_arrival::measure clk] clock_name register_pins means
if {![dict exists $means $corner]} {
  utl::error FLW 574 "No propagated arrival of clk at the registers at $corner."
}
set mean_ps [expr {[dict get $means $corner] * 1e12}]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Setup is read at the slow corner and hold at the fast one.

set side  [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]

# Slack and text of the worst path of one report_checks. The command runs
# in the scope of with_output_to_variable, so it is passed as a list.
proc worst_path {args} {
  global side
  set result [sta::with_output_to_variable text \
    [list report_checks -path_delay $side -digits 1 {*}$args]]
  append text $result
  if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    set slack ""
  }
  return [list $slack $text]
}

# Startpoint, endpoint, the SRAM's own data pin and the slack, as reported
proc path_lines {sram text} {
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Startpoint|Endpoint):|slack \(} $line]
        || ([string first "$sram/" $line] >= 0 && [string first "$sram/clk" $line] < 0)} {
      lappend lines "  [string trim $line]"
    }
  }
  return $lines
}

file mkdir $out_dir
set report [open $out_dir/paths_$corner.rpt w]
set failures {}
set rows {}
set details {}

foreach sram $srams {
  set inst [get_cells -quiet $sram]
  if {[llength $inst] != 1} {
    lappend failures "$sram: not found"
    continue
  }
  set master [get_property $inst ref_name]
  set clock_pin [get_pins -quiet $sram/clk]
  set inputs  [get_pins -quiet -of_objects $inst -filter "direction == input && name != clk"]
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if {[llength $clock_pin] != 1 || [llength $inputs] == 0 || [llength $outputs] == 0} {
    lappend failures "$sram: clock, input or output pins missing"
    continue
  }

  set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  if {![dict exists $arrival clk $corner]} {
    lappend failures "$sram: no propagated clk arrival at its clock pin"
    continue
  }
  set arrival_ps [expr {[dict get $arrival clk $corner] * 1e12}]

  set figures {}
  foreach {direction selection} [list in [list -to $inputs] out [list -through $outputs]] {
    lassign [worst_path {*}$selection] slack text
    puts $report "$sram, $check, paths $direction\n$text"
    if {$slack eq ""} {
      lappend failures "$sram: no $check path $direction"
      lappend figures -
      continue
    }
    lappend figures $slack
    lappend details "$sram, $check $direction" {*}[path_lines $sram $text]
  }

  lappend rows [format "  %-18s %-16s %9.1f %8.1f %9s %9s" $sram $master $arrival_ps \
    [expr {$arrival_ps - $mean_ps}] {*}$figures]
}
close $report

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "SRAM clock pins of $design_db at the $corner corner, func mode"
puts "Parasitics: $spef"
puts [format "Mean clk arrival at %d register clock pins: %.1f ps" [dict size $register_pins] $mean_ps]
puts ""
puts [format "  %-18s %-16s %9s %8s %9s %9s" SRAM master "clk (ps)" offset "$check in" "$check out"]
foreach row $rows {
  puts $row
}
puts ""
puts "Worst paths (slack in ps), in full in $out_dir/paths_$corner.rpt"
foreach line $details {
  puts $line
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "  $failure"
  }
  utl::error FLW 575 "SRAM clock report at $corner incomplete, [llength $failures] faults listed above."
}
utl::info FLW 576 "SRAM clock report at $corner: [llength $rows] SRAMs."
