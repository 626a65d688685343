# ============================================================================
# eco1.tcl : ECO 1 cells added to the 1.0 routed database
# ============================================================================
# ECO1_DIR names the ECO's folder, which holds the cell list of the new
# logic (logic/cells.txt). FLOW_DIR names the 1.0 flow folder, whose final
# database and scan chain list are the start.

source [file join [file dirname [info script]] .. flow common.tcl]
source $project_root/flow/eco_lib.tcl

set eco_dir [file normalize $::env(ECO1_DIR)]
set reports_dir $eco_dir/reports
file mkdir $reports_dir

read_db $flow_dir/final.odb
read_kit
set_kit_parasitics
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

read_annotated $flow_dir/final.spef
violation_summary "before ECO"

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# The one instance whose name matches a pattern, in which brackets stand for
# themselves. Database names carry a backslash before each bracket.
proc find_inst {pattern} {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\[ [ \\] ]} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "[llength $found] instances match $pattern, expected one."
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 902 "[$inst getName]/$pin has no net."
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 903 "The block has no connected port $name."
  }
  return [$bterm getNet]
}

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

# An input port's net behind its input buffer
proc input_net {name} {
  set net [port_net $name]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [pin_net [[lindex $loads 0] getInst] Y]
  }
  return $net
}

# The output buffer of an output port, which must be a buffer so that the
# net at its input has the port's polarity
proc output_buffer {name} {
  set driver [[port_net $name] getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    utl::error FLW 904 "Port $name is not driven by a buffer."
  }
  return [$driver getInst]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port behind a clock net, through buffers and inverters only;
# empty behind a clock gate.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [pin_net $inst A]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Taps on the 1.0 netlist
# ----------------------------------------------------------------------------

# Each input of the new logic, by the name of its port in the cell list
set taps [dict create]
foreach name {scan_mode rst_n axi_rst_n axi_arvalid} port {scan_mode rst_n axi_rst_n arvalid} {
  dict set taps $port [input_net $name]
}
foreach bit {2 3 4 5 6 7} {
  dict set taps "araddr\[$bit\]" [input_net "axi_araddr\[$bit\]"]
}
foreach name {out_valid out_half out_spill axi_arready} port {out_valid out_half out_spill arready} {
  dict set taps $port [pin_net [output_buffer $name] A]
}
dict set taps core_synced_qn  [pin_net [find_inst {core_reset_sync.synchronizer.data_out$*}] QN]
dict set taps axi_synced_qn   [pin_net [find_inst {axi_reset_sync.synchronizer.data_out$*}] QN]
dict set taps address_held_qn [pin_net [find_inst {registers.address_held$*}] QN]
dict set taps data_held_qn    [pin_net [find_inst {registers.data_held$*}] QN]
dict set taps bvalid_qn       [pin_net [find_inst {registers.axi_bvalid$*}] QN]
dict set taps write_strobe_qn [pin_net [find_inst {registers.write_strobe[0]$*}] QN]
dict set taps write_data_qn   [pin_net [find_inst {registers.write_data[1]$*}] QN]
for {set bit 0} {$bit < 6} {incr bit} {
  dict set taps "write_index_qn\[$bit\]" [pin_net [find_inst "registers.write_index\[$bit\]\$*"] QN]
}

# The read-data flops' old next states, and the pins that the new logic
# drives in their place
set driven [dict create]
for {set bit 0} {$bit < 24} {incr bit} {
  set flop [find_inst "registers.axi_rdata\[$bit\]\$*"]
  dict set taps "rdata_next_old\[$bit\]" [pin_net $flop D]
  dict set driven "rdata_next\[$bit\]" [$flop findITerm D]
}
for {set bit 24} {$bit < 32} {incr bit} {
  dict set driven "rdata_high\[$bit\]" [[output_buffer "axi_rdata\[$bit\]"] findITerm A]
}

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------

set ports [dict create]
set cells {}
set list_file [open $eco_dir/logic/cells.txt]
while {[gets $list_file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    port {
      lassign $fields -> port direction net
      dict set ports $port [list $direction $net]
    }
    cell {
      lappend cells [lrange $fields 1 end]
    }
    default {
      utl::error FLW 905 "Cell list line not understood: $line"
    }
  }
}
close $list_file

# Every input of the new logic has its tap, and every output its pin
dict for {port entry} $ports {
  lassign $entry direction net
  if {$port in {clk axi_clk}} {
    continue
  }
  if {$direction eq "input" && ![dict exists $taps $port]} {
    utl::error FLW 906 "Input $port of the new logic has no tap."
  }
  if {$direction eq "output" && ![dict exists $driven $port]} {
    utl::error FLW 907 "Output $port of the new logic drives nothing."
  }
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

# Pins of each signal net, to find the nets whose connections change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers
set cells_before [placement_snapshot]
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental -allow_congestion

# Nets of the new logic: an input port's net is its tap, the clock nets are
# chosen per flop below, and every other net is new.
set eco_nets [dict create]
dict for {port entry} $ports {
  lassign $entry direction net
  if {$direction eq "input" && $port ni {clk axi_clk}} {
    dict set eco_nets $net [dict get $taps $port]
  }
}
set clock_of [dict create [lindex [dict get $ports clk] 1] clk [lindex [dict get $ports axi_clk] 1] axi_clk]

proc eco_net {name} {
  global eco_nets block
  if {![dict exists $eco_nets $name]} {
    dict set eco_nets $name [odb::dbNet_create $block "eco1_[string map {[ _ ] _ . _ $ _} $name]"]
  }
  return [dict get $eco_nets $name]
}

# A flop becomes the scan flop of its drive and flavor, under its own name.
# Every other cell is named after its list name with the ECO's prefix.
set new_insts {}
set is_new [dict create]
set new_flops [dict create]
foreach entry $cells {
  set name   [lindex $entry 0]
  set master [lindex $entry 1]
  set flop   [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]
  if {$flop} {
    set master "SDFHx${drive}_ASAP7_75t_$flavor"
    set inst_name [string map {[ \\[ ] \\]} $name]
  } else {
    set inst_name "eco1_$name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 908 "Cell $inst_name ($master) could not be created."
  }
  lappend new_insts $inst
  dict set is_new $inst 1
  foreach connection [lrange $entry 2 end] {
    lassign [split $connection =] pin net
    if {$net in {0 1}} {
      utl::error FLW 909 "$inst_name/$pin is tied to $net; the cell list must hold tie cells instead."
    }
    if {$flop && $pin eq "CLK"} {
      dict set new_flops $inst [dict get $clock_of $net]
      continue
    }
    [$inst findITerm $pin] connect [eco_net $net]
  }
}

# Pins that the new logic drives leave their old nets
dict for {port iterm} $driven {
  $iterm disconnect
  $iterm connect [eco_net [lindex [dict get $ports $port] 1]]
}
utl::info FLW 910 "[llength $new_insts] cells added, [dict size $new_flops] of them scan flops."

# Each tap but the read-data next states takes one buffer beside its driver,
# which drives the new loads, so that a 1.0 net (a port path among them)
# gains one pin and no new wire.
set tap_buffers 0
set is_tap [dict create]
dict for {port net} $taps {
  if {[string match rdata_next_old* $port]} {
    continue
  }
  set loads {}
  set load_iterms {}
  foreach iterm [$net getITerms] {
    if {[dict exists $is_new [$iterm getInst]]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend load_iterms $iterm
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [inst_center [$driver getInst]] x y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer_name "eco1_tap_$tap_buffers"
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $buffer_name -net_name "eco1_tap_net_$tap_buffers"
  # insert_buffer appends a number to the name; the new buffer drives the
  # loads' net now.
  set buffer [[[[lindex $load_iterms 0] getNet] getFirstOutput] getInst]
  if {[$buffer getMaster] ne [$db findMaster BUFx4_ASAP7_75t_R] || [dict exists $is_new $buffer]} {
    utl::error FLW 921 "Tap buffer $buffer_name of $port was not inserted."
  }
  lappend new_insts $buffer
  dict set is_new $buffer 1
  dict set is_tap $buffer 1
  incr tap_buffers
}
utl::info FLW 922 "$tap_buffers tap buffers added."

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell but the tap buffers starts at the mean of the cells that it
# shares a net with, repeated until the new cells settle between their
# taps. Nets with more than 16 pins (resets, scan enables) do not pull.
set position [dict create]
set taps_center {0 0}
set tap_count 0
foreach net [dict values $taps] {
  foreach iterm [$net getITerms] {
    if {![dict exists $is_new [$iterm getInst]]} {
      lassign [inst_center [$iterm getInst]] x y
      set taps_center [list [expr {[lindex $taps_center 0] + $x}] [expr {[lindex $taps_center 1] + $y}]]
      incr tap_count
    }
  }
}
set start [list [expr {[lindex $taps_center 0] / $tap_count}] [expr {[lindex $taps_center 1] / $tap_count}]]
foreach inst $new_insts {
  dict set position $inst [expr {[dict exists $is_tap $inst] ? [inst_center $inst] : $start}]
}
dict for {port iterm} $driven {
  dict set position [$iterm getInst] [inst_center [$iterm getInst]]
}
for {set pass 0} {$pass < 40} {incr pass} {
  set next [dict create]
  foreach inst $new_insts {
    if {[dict exists $is_tap $inst]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $position $other_inst]} {
          lassign [dict get $position $other_inst] x y
        } else {
          lassign [inst_center $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set position [dict merge $position $next]
}
foreach inst $new_insts {
  if {[dict exists $is_tap $inst]} {
    continue
  }
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Every 1.0 cell is locked while the new cells are legalized into free
# sites. Two sites of padding on each side spread the new cells over about
# twice their area, since the first legalization packed them into every
# free site around their mean and left 2,474 router violations there (run
# eco1_first).
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances [get_cells [lmap inst $new_insts {$inst getName}]] -left 2 -right 2
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
dict for {name entry} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [lindex $entry 0]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 911 "$moved cells of the 1.0 layout moved or went missing."
}

# ----------------------------------------------------------------------------
# Clock and scan-enable pins
# ----------------------------------------------------------------------------

# Leaf nets of each clock, ungated, as the 1.0 scan flops see them, with the
# center of their sinks and their sink count
set leaves [dict create clk {} axi_clk {}]
set leaf_port [dict create]
set enable_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [pin_net $inst CLK]
  if {![dict exists $leaf_port $net]} {
    dict set leaf_port $net [clock_port $net]
    set port [dict get $leaf_port $net]
    if {$port in {clk axi_clk}} {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [inst_center [$iterm getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
      dict lappend leaves $port [list $net [expr {[tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2}] \
        [expr {[tcl::mathfunc::max {*}$ys] / 2 + [tcl::mathfunc::min {*}$ys] / 2}] [llength $xs]]
    }
  }
  lappend enable_nets [concat [inst_center $inst] [list [pin_net $inst SE]]]
}

# A new flop takes the nearest leaf of its clock that has taken fewer than
# four new flops and holds fewer than 24 sinks, the most that the clock-tree
# stage gives a leaf, so that no leaf's slew grows by more than four clock
# pins. It takes the scan-enable net of the nearest 1.0 scan flop.
set leaf_added [dict create]
dict for {inst clock} $new_flops {
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net leaf_x leaf_y sinks
    set added [expr {[dict exists $leaf_added $net] ? [dict get $leaf_added $net] : 0}]
    if {$added >= 4 || $sinks + $added >= 24} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 912 "No leaf of $clock left for [$inst getName]."
  }
  [$inst findITerm CLK] connect $best
  dict incr leaf_added $best

  set best ""
  foreach entry $enable_nets {
    lassign $entry enable_x enable_y net
    set distance [expr {abs($enable_x - $x) + abs($enable_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm SE] connect $best
}
utl::info FLW 913 "New flops on [dict size $leaf_added] clock leaves."

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The 1.0 chain list, which names each chain's flops in order from scan_in
set chains {}
set chain_file [open $flow_dir/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index domain length scan_in scan_out]} {
    lappend chains [list $index $domain $scan_in $scan_out {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> escaped]} {
    set chain [lindex $chains end]
    lset chain 4 [concat [lindex $chain 4] [list $escaped]]
    lset chains end $chain
  }
}
close $chain_file
if {[llength $chains] != 32} {
  utl::error FLW 914 "The 1.0 chain list holds [llength $chains] chains, expected 32."
}

# Each new flop goes into a chain of its own clock, behind a flop that has a
# successor in the chain and is no synchronizer's first stage: one on its
# own clock leaf where there is one, so that the scan path between the two
# has no skew, else one of an ungated leaf. Behind the nearest flop of any
# leaf, a flop of the strip whose leaf follows a clock gate launched 53 ps
# ahead of the new flop's ungated leaf, and hold at FF failed by 8.4 ps on
# that scan path (run eco1_first). Among those, the link that the new flop
# lengthens least is taken: behind the nearest flop alone, the link from a
# counter bit to a successor 140 um away gave 494 ps of slew at global
# route, so a flop of the own leaf is preferred only where the link grows by
# under 40 um. Every ungated clk flop of the north-west strip lies on chain 0 or
# 1, so those two chains take the counters, at most 40 new flops each,
# under 8% of their length. Flops that follow the same flop are stitched in
# the order of the list.

# Lexical order of two lists of numbers
proc key_less {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}

set anchors {}
foreach chain $chains {
  lassign $chain index domain scan_in scan_out flops
  for {set slot 0} {$slot < [llength $flops] - 1} {incr slot} {
    set name [lindex $flops $slot]
    if {![string match *first_stage* $name]} {
      set flop [$block findInst $name]
      set next [$block findInst [lindex $flops $slot+1]]
      lappend anchors [concat [list $name $index $domain [pin_net $flop CLK]] [inst_center $flop] [inst_center $next]]
    }
  }
}

set detour_limit [expr {40 * $dbu}]
set after [dict create]
set chain_added [dict create]
dict for {inst clock} $new_flops {
  lassign [inst_center $inst] x y
  set leaf [pin_net $inst CLK]
  set best ""
  set best_chain ""
  set best_key {}
  foreach anchor $anchors {
    lassign $anchor name index domain anchor_leaf flop_x flop_y
    if {$domain ne $clock || ($clock eq "clk" && [dict exists $chain_added $index] && [dict get $chain_added $index] >= 40)} {
      continue
    }
    lassign [lrange $anchor 6 7] next_x next_y
    set detour [expr {abs($flop_x - $x) + abs($flop_y - $y) + abs($next_x - $x) + abs($next_y - $y)
                      - abs($next_x - $flop_x) - abs($next_y - $flop_y)}]
    set key [list [expr {$anchor_leaf ne $leaf || $detour > $detour_limit}] [expr {[dict get $leaf_port $anchor_leaf] eq ""}] $detour]
    if {$best eq "" || [key_less $key $best_key]} {
      set best $name
      set best_chain $index
      set best_key $key
    }
  }
  if {$best eq ""} {
    utl::error FLW 923 "No chain of $clock left for [$inst getName]."
  }
  if {[lindex $best_key 0]} {
    utl::warn FLW 924 "[$inst getName] follows $best on another clock leaf."
  }
  dict lappend after $best $inst
  dict incr chain_added $best_chain
}

set stitched 0
set stitched_successors {}
set chain_list [open $eco_dir/scan_chains.txt w]
puts $chain_list "# chain domain length scan_in scan_out, then the flops from scan_in to scan_out; each flop inverts"
foreach chain $chains {
  lassign $chain index domain scan_in scan_out flops
  set order {}
  for {set slot 0} {$slot < [llength $flops]} {incr slot} {
    set name [lindex $flops $slot]
    lappend order $name
    if {![dict exists $after $name]} {
      continue
    }
    set successor [[$block findInst [lindex $flops $slot+1]] findITerm SI]
    set scan_net [$successor getNet]
    $successor disconnect
    foreach inst [dict get $after $name] {
      [$inst findITerm SI] connect $scan_net
      lappend order [$inst getName]
      set scan_net [pin_net $inst QN]
      incr stitched
    }
    $successor connect $scan_net
    lappend stitched_successors $successor
  }
  puts $chain_list "chain $index $domain [llength $order] $scan_in $scan_out"
  foreach name $order {
    puts $chain_list "  $name"
  }
}
close $chain_list
if {$stitched != [dict size $new_flops]} {
  utl::error FLW 915 "$stitched of [dict size $new_flops] new flops stitched."
}
utl::info FLW 916 "$stitched new flops stitched into the chains."

write_db $eco_dir/eco1_placed.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets that are new or whose pins changed lose their wires and are routed
# again; every other wire of the 1.0 layout stays.
set changed_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed_nets $name 1
  }
}

proc unwire {names} {
  set unwired 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  return $unwired
}
utl::info FLW 917 "[dict size $changed_nets] nets new or changed, [unwire [dict keys $changed_nets]] of them lose their wires."

global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/eco1_congestion.rpt
estimate_parasitics -global_routing
violation_summary "global route"
write_db $eco_dir/eco1_global.odb

# Worst paths into the new flops, and the worst hold path
set new_pins {}
set scan_pins {}
dict for {inst clock} $new_flops {
  lappend new_pins [get_pins [$inst getName]/D]
  lappend scan_pins [get_pins [$inst getName]/SI]
}
foreach iterm $stitched_successors {
  lappend scan_pins [get_pins "[[$iterm getInst] getName]/SI"]
}
report_checks -scenes slow -path_delay max -to $new_pins -group_path_count 5 -format end -digits 1
report_checks -scenes fast -path_delay min -to $new_pins -group_path_count 5 -format end -digits 1
report_checks -scenes fast -path_delay min -to $scan_pins -group_path_count 5 -format end -digits 1
report_checks -scenes slow -path_delay max -to $new_pins -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_check_types -scenes slow -max_slew -max_capacitance -violators -max_count 20

# ECO1_NO_ROUTE stops the stage here, to judge the placement on its global
# route before detailed routing.
if {[info exists ::env(ECO1_NO_ROUTE)]} {
  exit
}

# Nets named in the router's markers lose their wires too and are routed
# again, up to three times.
proc marker_nets {report} {
  set names [dict create]
  if {![file exists $report]} {
    return $names
  }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          dict set names $name 1
        }
      }
    }
  }
  close $stream
  return $names
}

for {set attempt 0} {1} {incr attempt} {
  set report $reports_dir/eco1_drc_$attempt.rpt
  file delete $report
  detailed_route -output_drc $report -verbose 1
  set nets [marker_nets $report]
  if {[dict size $nets] == 0} {
    break
  }
  if {$attempt == 3} {
    utl::warn FLW 918 "Markers remain on [dict size $nets] nets after the last attempt (reports/[file tail $report])."
    break
  }
  utl::info FLW 919 "Markers on [dict size $nets] nets: [unwire [dict keys $nets]] lose their wires."
  foreach name [dict keys $nets] {
    dict set changed_nets $name 1
  }
}
utl::info FLW 920 "[dict size $changed_nets] nets routed again."

global_connect
write_db $eco_dir/eco1_route.odb
