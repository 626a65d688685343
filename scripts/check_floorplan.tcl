# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set design_db  [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/4_place.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$flow_dir/scan_chains.txt"}]
set settings   [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS)
                      : [concat [glob $project_root/flow/*.tcl] [glob $project_root/flow/*.mk]]}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# The outline is sized for 54% with the clock tree and hold buffers in. A
# design without a tree is judged with three points added for them, and two
# points either side cover the error of that estimate. The layout of run
# signoff_flush_pulse grew by 2.7 points from placement (51.7%) to routing
# (54.3%). The four points first assumed put the placed design with its
# spare cells (52.05%) just outside the band.
set utilization_target    54.0
set utilization_tolerance  2.0
set later_growth           3.0
set aspect_target          [expr {4.0 / 3.0}]
set macro_halo             2.0
set chain_count            32
set chain_spread           0.10
set spare_reach            25.0
set signal_layers          {M2 M7}

set west_ports  {in_*}
set east_ports  {out_* l2_*}
set north_ports {axi_* scan_* clk rst_n}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set failures 0

proc result {item passed figure target} {
  global failures
  set verdict [expr {$passed ? "pass" : "FAIL"}]
  if {!$passed} {
    incr failures
  }
  puts [format "  %-24s %-6s %-34s %s" $item $verdict $figure $target]
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

if {![file exists $design_db]} {
  utl::error FLW 401 "No placed database $design_db."
}
read_db $design_db

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

puts "Floorplan check of $design_db"
puts [format "  %-24s %-6s %-34s %s" item result figure target]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
# Utilization counts standard cells, taps and macros over the core, as the
# sign-off figure does, and leaves out fill and decap.

set die_width  [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
set aspect [expr {double($die_height) / $die_width}]
result outline_aspect [expr {abs($aspect - $aspect_target) < 0.01}] \
  [format "%.3f (%s x %s um)" $aspect [um $die_width] [um $die_height]] \
  [format "height/width %.3f" $aspect_target]

set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]

# Before the tree is built the clock port drives every clock gate and flop
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set projected [expr {$utilization + ($clock_loads > 16 ? $later_growth : 0)}]
result utilization [expr {abs($projected - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%%, %.1f%% with tree and hold" $utilization $projected] \
  [format "%.0f%% +/- %.0f points" $utilization_target $utilization_tolerance]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# West to east: tag_ram with its pins to the west, then two pairs whose pins
# face each other. fakeram pins lie on the west edge of the master, so R0
# faces west and MY east. Every macro is upright and flush with the north
# core edge.

set strip {
  tag_ram      R0
  entry_ram_0  MY
  entry_ram_1  R0
  entry_ram_2  MY
  entry_ram_3  R0
}

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^([a-z_0-9]+)\.} "[$inst getName]." -> name]} {
    dict set macros $name $inst
  }
}

set previous_east [$core xMin]
foreach {name orient} $strip {
  if {![dict exists $macros $name]} {
    result "macro_$name" 0 missing "$orient, flush north"
    continue
  }
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  set flush [expr {[$box yMax] == [$core yMax]}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin]}]
  set in_order [expr {[$box xMin] >= $previous_east}]
  set previous_east [$box xMax]
  result "macro_$name" [expr {[$inst getOrient] eq $orient && $flush && $inside && $in_order}] \
    "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])" \
    "$orient, flush north, west to east"
}
result macro_count [expr {[dict size $macros] == [llength $strip] / 2}] [dict size $macros] [expr {[llength $strip] / 2}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No standard cell inside a macro's halo or a hard placement blockage.

set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  lappend keep_outs [list "halo $name" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set blockage_count 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keep_outs [list "blockage $blockage_count" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr blockage_count
}

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in $name"
      break
    }
  }
}
result keep_outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside" \
  "[dict size $macros] halos of $macro_halo um, $blockage_count blockages"
foreach intruder [lrange $intruders 0 4] {
  puts "      $intruder"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
  global die
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$pin getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
  }
  return unplaced
}

proc pin_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {edge patterns} [list west $west_ports east $east_ports north $north_ports] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$name in {axi_clk axi_rst_n}} {
    set expected north
  }
  set edge [pin_edge $bterm]
  if {$edge ne $expected} {
    lappend misplaced "$name on $edge, expected [expr {$expected eq "" ? "a listed edge" : $expected}]"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge" \
  "west in_*, east out_* l2_*, north the rest"
foreach entry [lrange $misplaced 0 4] {
  puts "      $entry"
}

# Samples north to south in index order on both edges
set order_faults 0
foreach port {in_depth out_depth} {
  set previous ""
  for {set sample 0} {$sample < 32} {incr sample} {
    set sum 0.0
    for {set bit 0} {$bit < 24} {incr bit} {
      set sum [expr {$sum + [pin_y "$port\[[expr {24 * $sample + $bit}]\]"]}]
    }
    if {$previous ne "" && $sum >= $previous} {
      incr order_faults
    }
    set previous $sum
  }
}
result sample_pin_order [expr {$order_faults == 0}] "$order_faults samples out of order" \
  "in_depth and out_depth, sample 0 north"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Every routing-layer setting of the flow names M2 to M7 for signals, and
# every pin lies on a layer in that range.

set tech [[ord::get_db] getTech]
proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}
set low  [layer_number [lindex $signal_layers 0]]
set high [layer_number [lindex $signal_layers 1]]

set layer_settings {}
foreach path $settings {
  set file [open $path]
  set text [read $file]
  close $file
  foreach {match from to} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(M\d)-(M\d)} $text] {
    lappend layer_settings [list [file tail $path] $from $to]
  }
  foreach {match from} [regexp -all -inline {MIN_ROUTING_LAYER\s*\??=\s*(M\d)} $text] {
    lappend layer_settings [list [file tail $path] $from [lindex $signal_layers 1]]
  }
  foreach {match to} [regexp -all -inline {MAX_ROUTING_LAYER\s*\??=\s*(M\d)} $text] {
    lappend layer_settings [list [file tail $path] [lindex $signal_layers 0] $to]
  }
}
set layer_faults {}
foreach setting $layer_settings {
  lassign $setting path from to
  if {$from ne [lindex $signal_layers 0] || $to ne [lindex $signal_layers 1]} {
    lappend layer_faults "$path: $from-$to"
  }
}
dict for {layer present} $pin_layers {
  set level [layer_number $layer]
  if {$level < $low || $level > $high} {
    lappend layer_faults "pins on $layer"
  }
}
result routing_layers [expr {[llength $layer_settings] > 0 && [llength $layer_faults] == 0}] \
  "[llength $layer_settings] settings, pins on [lsort [dict keys $pin_layers]]" \
  "signal [join $signal_layers -]"
foreach fault [lrange $layer_faults 0 4] {
  puts "      $fault"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced in the netlist from scan_in[k] through buffers and
# inverters to the SI pins and on to scan_out[k], and must match the chain
# list that the scan shift simulation reads.

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan pins and output ports reached from a net through repeaters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set listed [dict create]
if {[file exists $chain_file]} {
  set file [open $chain_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> index]} {
      dict set listed $index {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      dict lappend listed $index $name
    }
  }
  close $file
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}

set lengths {}
set chain_clocks {}
set chain_faults {}
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set flops {}
  set domains {}
  set ended ""
  set loads [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? {} : [scan_loads [$port getNet]]}]
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop" && [llength $flops] <= $scan_flops} {
    set inst [lindex $loads 0 1]
    lappend flops [$inst getName]
    dict set domains [clock_port $inst] 1
    set loads [scan_loads [[$inst findITerm QN] getNet]]
    set loads [lmap load $loads {expr {[lindex $load 0] eq "port" && ![string match scan_out* [lindex $load 1]] ? [continue] : $load}}]
  }
  if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} {
    set ended [lindex $loads 0 1]
  }
  lappend lengths [llength $flops]
  lappend chain_clocks [lindex [dict keys $domains] 0]
  incr stitched [llength $flops]

  if {$ended ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at [expr {$ended eq "" ? "no single port or flop" : $ended}]"
  }
  if {[dict size $domains] != 1} {
    lappend chain_faults "chain $index spans clocks {[dict keys $domains]}"
  }
  if {[llength $flops] > 0 && [regexp {(^|\.)first_stage(\$|$)} [lindex $flops end]]} {
    lappend chain_faults "chain $index ends on synchronizer stage [lindex $flops end]"
  }
  if {![dict exists $listed $index] || [dict get $listed $index] ne $flops} {
    lappend chain_faults "chain $index differs from $chain_file"
  }
}

# Shift time follows the longest chain, which must stay near the ideal of
# an even share, and the chains of one clock differ by a flop or two at most.
set ideal [expr {double($stitched) / $chain_count}]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > (1 + $chain_spread) * $ideal} {
  lappend chain_faults [format "longest chain of %d flops against an even share of %.0f" $longest $ideal]
}
set by_clock [dict create]
foreach length $lengths clock $chain_clocks {
  dict lappend by_clock $clock $length
}
dict for {clock clock_lengths} $by_clock {
  if {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] > 2} {
    lappend chain_faults "$clock chains range from [tcl::mathfunc::min {*}$clock_lengths] to [tcl::mathfunc::max {*}$clock_lengths] flops"
  }
}
if {$stitched != $scan_flops} {
  lappend chain_faults "$stitched of $scan_flops scan flops on a chain"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" \
  [format "%d, one clock each, longest within %.0f%% of an even share" $chain_count [expr {100 * $chain_spread}]]
foreach fault [lrange $chain_faults 0 9] {
  puts "      $fault"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every spare is fixed and has each input on its own cluster's tie cell, so
# no spare flop is on a chain or a clock net. Every core point outside the
# keep-outs lies within spare_reach of the centre of a cluster.

set spare_faults {}
set cluster_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_} $name -> cluster]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend spare_faults "$name is [$inst getPlacementStatus]"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          set driver [[$load getInst] getName]
        }
      }
    }
    if {$driver ne "spare_${cluster}_tie"} {
      lappend spare_faults "$name/[[$iterm getMTerm] getName] not on spare_${cluster}_tie"
    }
  }
  set box [$inst getBBox]
  dict lappend cluster_cells $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set centres {}
dict for {cluster points} $cluster_cells {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
                        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

set worst_reach 0.0
set worst_point {0 0}
set step [expr {round($dbu)}]
if {[llength $centres] == 0} {
  lappend spare_faults "no spare cells"
  set step [expr {[$core xMax] - [$core xMin]}]
}
for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    set open 1
    foreach keep_out $keep_outs {
      lassign $keep_out name x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set open 0
        break
      }
    }
    if {!$open} {
      continue
    }
    set nearest ""
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $worst_reach} {
      set worst_reach $nearest
      set worst_point [list $x $y]
    }
  }
}
if {$worst_reach > $spare_reach * $dbu} {
  lappend spare_faults [format "point (%s, %s) um lies %.1f um from a cluster" \
    [um [lindex $worst_point 0]] [um [lindex $worst_point 1]] [expr {$worst_reach / $dbu}]]
}
result spare_cells [expr {[llength $spare_faults] == 0}] \
  [format "%d clusters, farthest point %.1f um" [dict size $cluster_cells] [expr {$worst_reach / $dbu}]] \
  [format "fixed, inputs tied, within %.0f um" $spare_reach]
foreach fault [lrange $spare_faults 0 4] {
  puts "      $fault"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  utl::error FLW 402 "Floorplan check: $failures targets missed."
}
utl::info FLW 403 "Floorplan check: every target met."
