# ============================================================================
# eco2.tcl : second repair round, on the routed database of the first
# ============================================================================
# The first round repairs on the routes of the routing stage and then routes
# every net again, which leaves new misses (run signoff_leaf: hold -13.9 ps
# at FF, 15 slew pins). This round repairs those on the routes of the first,
# edits the clock tree where the port-register and clock-pin figures call
# for it, and routes every net again.

source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/8_eco.odb
read_kit
set_kit_parasitics
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc

set reports_dir $flow_dir/reports
file mkdir $reports_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -resistance 0.0122 -capacitance 0.1616

# Offset from the mean clk arrival that a port register should keep to
# (specification, clock section: 30 ps), and the farthest a clock sink may
# lie from its driver: the clock-tree stage cuts leaves at 30 um, and
# legalization since then has moved sinks of its cut leaves to 32 um.
set port_target_ps 30.0
set sink_reach_um  35.0

# ----------------------------------------------------------------------------
# Parasitics and figures
# ----------------------------------------------------------------------------

proc read_extraction {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc round_figures {label} {
  set setup_ps [sta::worst_slack -max -scene slow]
  set hold_ps  [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
  utl::info FLW 700 [format "%-16s setup %7.1f ps  hold %7.1f ps  slew %d  capacitance %d" $label \
    $setup_ps $hold_ps [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The first round's extraction of its final routes
read_spef -corner slow $flow_dir/8_eco_after.spef
read_spef -corner fast $flow_dir/8_eco_after.spef
round_figures "before round"

remove_fillers

# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------

# Pins of each signal net, to find the nets whose connections a repair or an
# edit changed (a removed buffer changes the nets around it, not its
# neighbours' cells).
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

proc net_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set snapshot [$net getName] [net_pins $net]
    }
  }
  return $snapshot
}

set cells_before [placement_snapshot]
set nets_before  [net_snapshot]

# ----------------------------------------------------------------------------
# Clock edits
# ----------------------------------------------------------------------------

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_output {inst} {
  foreach name {Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Arrival of a pin's rising clock edge at SS, in ps (the time unit of the
# kit's views). Names from the database carry their escapes, so that
# get_pins takes them literally.
proc arrival_ps {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && ![is_clock_gate $inst]
                && [[$inst getMaster] getType] eq "CORE"}]
}

# Registers below a clock net, through buffers and gates.
proc registers_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst] || [is_clock_gate $inst]} {
        set output [clock_output $inst]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[is_register $inst]} {
        lappend found $inst
      }
    }
  }
  return $found
}

set edited_nets [dict create]
set clk_registers [registers_below [$block findNet clk]]
set total 0.0
foreach inst $clk_registers {
  set total [expr {$total + [arrival_ps "[$inst getName]/CLK"]}]
}
set mean [expr {$total / max(1, [llength $clk_registers])}]
utl::info FLW 701 [format "%d registers on clk, mean arrival %.1f ps at SS." [llength $clk_registers] $mean]

# Two-buffer chains. Where the clock-tree stage's leaf cut made a single
# group of a leaf, the tree point drives one buffer that lies up to 65 um
# away (the tile-state trees, whose registers arrive 40 to 100 ps after the
# mean in run signoff_leaf, one of them a port register 76 ps after it).
# The tree point then takes the cut buffer's place and its loads, which
# takes out one buffer level, where that leaves every register below it
# no further than the target ahead of the mean.
set chains {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {$driver eq "NULL" || [llength $loads] != 1} {
    continue
  }
  set point [$driver getInst]
  set cut [[lindex $loads 0] getInst]
  if {[string match clkbuf_* [$point getName]] && ![string match clkbuf_leaf_cut_* [$point getName]]
      && [string match clkbuf_leaf_cut_* [$cut getName]]} {
    lappend chains [list [$point getName] [$cut getName]]
  }
}

set merged 0
foreach chain $chains {
  lassign $chain point_name cut_name
  set point [$block findInst $point_name]
  set cut   [$block findInst $cut_name]
  set net   [[clock_output $point] getNet]
  set below [[clock_output $cut] getNet]
  set registers [registers_below $below]
  if {[llength $registers] == 0} {
    continue
  }
  set step [expr {[arrival_ps "$cut_name/Y"] - [arrival_ps "$point_name/Y"]}]
  set early [tcl::mathfunc::min {*}[lmap inst $registers {arrival_ps "[$inst getName]/CLK"}]]
  set early [expr {$early - $mean}]
  if {$early - $step < -$port_target_ps} {
    utl::info FLW 706 [format "%s kept: its registers would be %.1f ps ahead of the mean." $cut_name [expr {$step - $early}]]
    continue
  }
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set location [$cut getLocation]
  [$cut findITerm A] disconnect
  [$cut findITerm Y] disconnect
  odb::dbInst_destroy $cut
  odb::dbNet_destroy $below
  $point setLocation {*}$location
  $point setPlacementStatus PLACED
  dict set edited_nets [$net getName] 1
  dict set edited_nets [[[$point findITerm A] getNet] getName] 1
  utl::info FLW 702 [format "%s takes the place of its single load %s: %d registers, earliest %+.1f ps from the mean, %.1f ps earlier." \
    $point_name $cut_name [llength $registers] $early $step]
  incr merged
}
utl::info FLW 703 "$merged two-buffer chains merged."

# Far clock sinks. A register or clock gate more than sink_reach_um from the
# buffer that drives it is reached on the signal layers: the tree builder's
# wire repair left a buffer (wire11443) that drove ten registers up to 108
# um away, 134 ps of clock slew at TT in run signoff_leaf, and clock gates
# hung on leaf nets saw 138 ps of slew 63 um from their driver, 45 ps of
# wire delay. The far sinks of a net get a buffer at the centre of each
# group no wider than the reach; the net then drives buffers alone, or
# near sinks, and its long part is routed on the clock layers.
proc sink_groups {sinks span} {
  set groups {}
  set group {}
  foreach sink [lsort -real -index 1 $sinks] {
    set trial [concat $group [list $sink]]
    set xs [lmap s $trial {lindex $s 1}]
    set ys [lmap s $trial {lindex $s 2}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] > 0 && $extent > $span} {
      lappend groups $group
      set group [list $sink]
    } else {
      set group $trial
    }
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

set sink_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set reach_dbu   [expr {$sink_reach_um * $dbu}]
set added 0
foreach root {clk axi_clk} {
  set queue [list [$block findNet $root]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    set far {}
    set reach 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst] || [is_clock_gate $inst]} {
        set output [clock_output $inst]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
      if {$driver eq "NULL" || !([is_register $inst] || [is_clock_gate $inst])} {
        continue
      }
      lassign [center_of [$driver getInst]] driver_x driver_y
      lassign [center_of $inst] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set reach [expr {max($reach, $distance)}]
      if {$distance > $reach_dbu} {
        lappend far [list $iterm $x $y]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set groups [sink_groups $far $reach_dbu]
    foreach group $groups {
      set buffer [odb::dbInst_create $block $sink_master clkbuf_sink_$added]
      set sink_net [odb::dbNet_create $block clknet_sink_$added]
      $sink_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $sink_net
      set xs {}
      set ys {}
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $sink_net
        lappend xs $x
        lappend ys $y
      }
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2 - [$sink_master getWidth] / 2}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2 - [$sink_master getHeight] / 2}]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      dict set edited_nets [$sink_net getName] 1
      incr added
    }
    dict set edited_nets [$net getName] 1
    utl::info FLW 704 [format "Clock net %s reached %.1f um from %s: %d far sinks in %d groups." \
      [$net getName] [expr {$reach / $dbu}] [[$driver getInst] getName] [llength $far] [llength $groups]]
  }
}
utl::info FLW 705 "$added sink buffers added."

# Port budgets count from the mean register arrival, which the edits moved.
read_sdc $project_root/constraints/func.sdc
round_figures "after clock edits"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# Slice registers keep their cells, so that they stay in their bands (in
# the first round an upsized one left its spine by a site). Holding them
# with dont_touch stops the repair from buffering the scan nets that reach
# them, so a resize is undone instead; a Vt swap keeps the footprint and
# stays.
set restored 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [same_cell $cells_before $inst]
      || ![dict exists $cells_before [$inst getName]]} {
    continue
  }
  set master [[ord::get_db] findMaster [lindex [dict get $cells_before [$inst getName]] 1]]
  $inst swapMaster $master
  incr restored
}
utl::info FLW 713 "$restored resized slice registers given back their cells."

# ----------------------------------------------------------------------------
# Slice registers back in their spines
# ----------------------------------------------------------------------------

# A plane register that the first round left west of its spine goes back
# to the spine's first site; the cells it then overlaps are free to move in
# legalization. The plane registers and their spines are those of the slice
# placement script and of the geometry it recorded.
set slice_script [open $project_root/flow/slices.tcl]
set slice_text [read $slice_script]
close $slice_script
if {![regexp {\nset plane_registers \{([^\}]*)\}} $slice_text -> plane_list]} {
  utl::error FLW 711 "No plane register list in the slice placement script."
}
set plane_stage [dict create]
foreach {register stage port} $plane_list {
  dict set plane_stage $register $stage
}

set spines [dict create]
set geometry [open $flow_dir/slices.tsv]
while {[gets $geometry line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "spine"} {
    dict set spines [lindex $fields 1] [lrange $fields 2 5]
  }
}
close $geometry

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set slice_growth 1674
set row_x0 [[[lindex [$block getRows] 0] getBBox] xMin]
set returned 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [lindex [split [$inst getName] $] 0]]
  if {![regexp {^(.*)\[\d+\]$} $name -> register] || ![dict exists $plane_stage $register]} {
    continue
  }
  lassign [dict get $spines [dict get $plane_stage $register]] x0 x1 bottom top
  set box [$inst getBBox]
  if {[$box xMin] >= $x0} {
    continue
  }
  # First site at or east of the spine's edge clear of fixed, locked and
  # other slice cells (a tap cell can sit inside the spine), within the
  # growth that the slice check allows a resized register.
  set width [expr {[$box xMax] - [$box xMin]}]
  set blockers {}
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {$other ne $inst && [$other getPlacementStatus] ne "PLACED"
        && [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
      lappend blockers [list [$obox xMin] [$obox xMax]]
    }
  }
  set x [expr {$x0 + ($site_width - ($x0 - $row_x0) % $site_width) % $site_width}]
  while {$x + $width <= $x1 + $slice_growth} {
    set clear 1
    foreach blocker $blockers {
      if {[lindex $blocker 1] > $x && [lindex $blocker 0] < $x + $width} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
    incr x $site_width
  }
  if {$x + $width > $x1 + $slice_growth} {
    utl::warn FLW 712 "No free site in its spine for [$inst getName]."
    continue
  }
  set from [$box xMin]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [$box yMin]
  set moved [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ne "PLACED"} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMax] > [$moved xMin] && [$obox xMin] < [$moved xMax]
        && [$obox yMax] > [$moved yMin] && [$obox yMin] < [$moved yMax]} {
      dict unset cells_before [$other getName]
    }
  }
  $inst setPlacementStatus $status
  utl::info FLW 710 [format "%s back in spine %s, from %.3f to %.3f um." [$inst getName] \
    [dict get $plane_stage $register] [expr {$from / double($dbu)}] [expr {$x / double($dbu)}]]
  incr returned
}
utl::info FLW 707 "$returned plane registers returned to their spines."

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
set changed [legalize_changed $cells_before]
utl::info FLW 708 "$changed cells are new, resized or moved."

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

# The nets whose pins or cells changed are counted, but every signal net
# is routed again. A route of only those (their wires removed, the rest
# kept) stood at 2.98 million violations at 90% of its first pass, with 42
# GB in use, and was stopped: the kept wires cross the pins of the new hold
# buffers, which the router does not rip up in that pass.
set changed_nets [dict create]
foreach name [dict keys $edited_nets] {
  dict set changed_nets $name 1
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed_nets $name 1
  }
}
foreach inst [$block getInsts] {
  if {[same_cell $cells_before $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 709 "[dict size $changed_nets] nets changed; all $unwired routed nets lose their wires."

set_global_routing_layer_adjustment M2    0.30
set_global_routing_layer_adjustment M3-M7 0.20
global_route \
  -congestion_iterations 8 \
  -allow_congestion \
  -congestion_report_file $reports_dir/9_eco2_congestion.rpt

detailed_route \
  -output_drc $reports_dir/9_eco2_drc.rpt \
  -verbose 1

set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $flow_dir/9_eco2.odb

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

read_extraction $flow_dir/9_eco2_after.spef
round_figures "after round"

# Setup misses on the new routes are repaired by Vt swaps alone, which keep
# every footprint and wire (as in the first round).
if {[sta::worst_slack -max -scene slow] < 0} {
  repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100 -verbose
  write_db $flow_dir/9_eco2.odb
  round_figures "after Vt swaps"
}
