# ============================================================================
# cts.tcl : clock trees, post-tree repair, detailed placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/4_place.odb
read_kit
set_kit_parasitics
read_sdc $project_root/constraints/func.sdc

set reports_dir $flow_dir/reports
file mkdir $reports_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan flops may be resized, which a high-fanout select needs.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# The tree is routed on M6 and M7 and estimated with their mean RC. With
# M4 to M7 and an M5 estimate, global route made the branches without delay
# buffers 35 ps faster than the ones with them, and that skew set the worst
# setup and hold paths.
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -resistance 0.0122 -capacitance 0.1616

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder puts the SRAMs on a macro tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and hung on a
# register leaf after the tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 300 "[llength $sram_clock_pins] SRAM clock pins taken off the tree."

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Nets of the ungated tree, from the port through tree buffers only. A clock
# gate's output is never used, since the SRAMs must see every edge.
proc ungated_tree_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [$block findNet $port]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each SRAM gets a buffer of its own, a copy of the leaf buffer of the
# nearest register on the ungated tree, driven from the same parent net and
# placed at the SRAM clock pin. The SRAM then sits at leaf depth without
# loading the registers' leaf net.
set sram_index 0
foreach entry $sram_clock_pins {
  lassign $entry sram_pin port
  set pin_box [$sram_pin getBBox]
  set sram_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set sram_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best_net ""
  set best_distance ""
  foreach net [ungated_tree_nets $port] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {![string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [iterm_center $iterm] x y
      set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best_net $net
      }
    }
  }
  if {$best_net eq ""} {
    utl::error FLW 301 "No register leaf of $port for [[$sram_pin getInst] getName]."
  }

  set leaf_buffer [[driver_of $best_net] getInst]
  set parent_net  [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$sram_index]
  set sram_net [odb::dbNet_create $block clknet_sram_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $sram_net
  $sram_pin connect $sram_net
  $buffer setLocation $sram_x [expr {$sram_y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr sram_index

  utl::info FLW 302 [format "%s clock from %s through %s, nearest register %.1f um away." \
    [[$sram_pin getInst] getName] [$parent_net getName] [$buffer getName] \
    [expr {$best_distance / double($dbu)}]]
}

global_connect
detailed_placement
write_db $flow_dir/5_1_tree.odb

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register-file clock delay
# ----------------------------------------------------------------------------

# Paths between axi_clk and clk are timed as synchronous, but the small
# axi_clk tree reaches its registers far ahead of the core tree. Buffers
# between the port and the axi_clk root bring its mean register arrival at
# the slow corner up to that of clk.
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set axi_port_net [$block findNet axi_clk]
set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set axi_delay_count 0
for {set round 0} {$round < 4} {incr round} {
  set gap [expr {[mean_register_arrival clk] - [mean_register_arrival axi_clk]}]
  utl::info FLW 304 [format "Mean register arrival of axi_clk is %.1f ps behind clk after %d delay buffers." \
    $gap $axi_delay_count]
  if {$gap < 15} {
    break
  }

  # About 25 ps a buffer at the slow corner
  for {set step 0} {$step < max(1, int($gap / 25.0))} {incr step} {
    set loads [$axi_port_net getITerms]
    set buffer [odb::dbInst_create $block $delay_master clkbuf_axi_delay_$axi_delay_count]
    set net [odb::dbNet_create $block clknet_axi_delay_$axi_delay_count]
    $net setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $axi_port_net
    [$buffer findITerm Y] connect $net
    set first_load [[lindex $loads 0] getInst]
    $buffer setLocation [[$first_load getBBox] xMin] [[$first_load getBBox] yMin]
    $buffer setPlacementStatus PLACED
    incr axi_delay_count
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again once the tree is final.
read_sdc $project_root/constraints/func.sdc
estimate_parasitics -placement

set tree_report $reports_dir/5_cts_tree.rpt
report_clock_latency -include_internal_latency > $tree_report
report_clock_skew -setup -digits 1 >> $tree_report
report_clock_skew -hold -digits 1 >> $tree_report

utl::info FLW 303 "Before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# As at placement, the scan enable's fanout is only seen without the case
# analysis.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $flow_dir/5_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set timing_report $reports_dir/5_cts_timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
foreach corner {slow fast} {
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1 >> $timing_report
}
report_checks -scenes slow -path_delay max -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_checks -scenes fast -path_delay min -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -digits 1 >> $timing_report
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $timing_report
report_clock_skew -setup -digits 1 >> $timing_report
report_clock_skew -hold -digits 1 >> $timing_report
report_design_area >> $timing_report

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
