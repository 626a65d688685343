# ============================================================================
# eco.tcl : repair round on the routed and filled database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $flow_dir/7_fill.odb
read_kit
set_kit_parasitics
set ::clock_tree_built 1
read_sdc $project_root/constraints/func.sdc

set reports_dir $flow_dir/reports
file mkdir $reports_dir

set block [ord::get_db_block]

# Scan flops may be resized, which a high-fanout select needs.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -resistance 0.0122 -capacitance 0.1616

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc violation_summary {label} {
  set setup [sta::worst_slack -max -scene slow]
  set hold  [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  utl::info FLW 600 [format "%-14s setup %7.1f ps  hold %7.1f ps  slew %d  capacitance %d" \
    $label $setup $hold $slews $caps]
  return [expr {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0}]
}

extract_and_read $flow_dir/8_eco_before.spef
set violated [violation_summary "before ECO"]

# ----------------------------------------------------------------------------
# No-op round
# ----------------------------------------------------------------------------

if {!$violated} {
  utl::info FLW 601 "No violations on the routed database. The round changes nothing."
  # The extraction has dropped the router's patches from this session's
  # database, so the routed database is copied as it was read.
  file copy -force $flow_dir/7_fill.odb $flow_dir/8_eco.odb
  close [open $flow_dir/8_eco_swaps.txt w]
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Placement and masters before the round, to find what the repair touched
set before [placement_snapshot]

remove_fillers

# Slew on the scan enable trees is judged in both modes, so repair_design
# sees the enable free. Slew is repaired with a margin of 10% and setup
# with one of 20 ps, since routing every net again moved the worst path by
# up to 60 ps in run eco_reroute and left 63 pins over the slew limit.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose

# Slice registers keep their cells, so that legalization, which does not
# move FIRM cells, leaves them in their bands: in run leaf_cut an upsized
# one was made free to move and left its spine by a site. A resize of a
# slice register is undone; a Vt swap keeps the footprint and stays.
set restored 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [same_cell $before $inst]
      || ![dict exists $before [$inst getName]]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before [$inst getName]] 1]]
  incr restored
}
utl::info FLW 604 "$restored resized slice registers given back their cells."

# Only new and resized cells move in legalization.
set_placement_padding -global -left 0 -right 0
set changed [legalize_changed $before]
utl::info FLW 603 "$changed cells are new, resized or moved."

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Every signal net is routed again with the settings of the routing stage.
# An incremental detailed route of only the changed nets, most of them in
# the ingress column, stood at 3 million violations at 80% of its first
# pass, while the full route of the same design converges.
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
utl::info FLW 602 "$unwired nets lose their detailed wires."

set_global_routing_layer_adjustment M2    0.30
set_global_routing_layer_adjustment M3-M7 0.20
global_route \
  -congestion_iterations 8 \
  -allow_congestion \
  -congestion_report_file $reports_dir/8_eco_congestion.rpt

detailed_route \
  -output_drc $reports_dir/8_eco_drc.rpt \
  -verbose 1

set fill_masters {}
foreach vt {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $flow_dir/8_eco.odb

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_and_read $flow_dir/8_eco_after.spef
violation_summary "after ECO"

# ----------------------------------------------------------------------------
# Vt swaps on the new routes
# ----------------------------------------------------------------------------

# The new routes move the worst paths again: in run leaf_cut they left 15
# pins up to 7% over the slew limit at SS and setup misses in run
# eco_reroute (runs/signoff_leaf.rst, runs/eco_reroute.rst). A Vt swap
# keeps each cell's footprint and pins, so these are repaired by Vt swaps
# alone, judged on the extraction of the new routes, and no wire changes.
# Hold is not repaired so: the misses that the new routes leave are scan
# hops whose hold buffers are RVT already, and a trial of a slower-Vt pass
# on the clock-tree database of run cts_leaf_merge (508 swaps) took hold
# only from -124.0 to -121.9 ps at FF, while the worst setup slack that the
# timer reported went from -22.5 to -822.6 ps on a path that report_checks
# did not show. The hold margin of the repair above is 10 ps instead.

# The same cell one Vt faster (step -1) or slower (step +1), in the order
# SLVT, LVT, RVT; empty where there is none.
proc vt_neighbour {master_name step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base vt]} {
    return ""
  }
  set index [expr {[lsearch {SL L R} $vt] + $step}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set name $base[lindex {SL L R} $index]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc is_register_master {master_name} {
  return [expr {[string match *DF* $master_name] || [string match ICG* $master_name]
                || [string match fakeram* $master_name]}]
}

# Worst setup and hold slack through an instance's output pins, in ps.
proc output_slack {inst kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A cell whose output net is a clock net.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Slew: the driver of each net with a pin over the limit at SS goes one Vt
# faster, where its hold slack at FF keeps hold_keep_ps. The pins over the
# limit are read from the slew report; a line that does not parse stops
# the stage.
proc slew_vt_pass {hold_keep_ps report} {
  set block [ord::get_db_block]
  report_check_types -scenes slow -max_slew -violators > $report
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set drivers [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin_name]} {
      utl::error FLW 615 "Unparsed line in the slew report: $line"
    }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    if {$slash < 0 || ![dict exists $by_name $inst_name]} {
      utl::info FLW 611 "Slew over the limit at $pin_name, not on a cell pin: kept."
      continue
    }
    set iterm [[dict get $by_name $inst_name] findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      utl::info FLW 611 "Slew over the limit at $pin_name, on a net without a cell driver: kept."
      continue
    }
    dict set drivers [[[$net getFirstOutput] getInst] getName] $pin_name
  }
  close $stream
  set swaps 0
  dict for {name pin_name} $drivers {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    set faster [vt_neighbour $master_name -1]
    if {$faster eq "" || [is_register_master $master_name] || [drives_clock $inst]
        || [output_slack $inst min] < $hold_keep_ps} {
      utl::info FLW 611 "Slew over the limit at $pin_name, driver $name ($master_name) kept."
      continue
    }
    replace_cell $name $faster
    incr swaps
  }
  return $swaps
}

# extract_parasitics drops the router's patches from the database in this
# session, so the swaps are not written here: they go to a list that
# flow/eco_swaps.tcl applies to the database written before the extraction.
# In run leaf_merge they were written here, and the routing and drc checks
# of its sign-off (signoff_merge) then found 8,925 corner-spacing markers
# and 28,911 VIA12 pads without their M2 end-caps.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set slew_swaps [slew_vt_pass 10 $reports_dir/8_eco_slew.rpt]
utl::info FLW 613 "$slew_swaps slew drivers one Vt faster."
if {[sta::worst_slack -max -scene slow] < 0} {
  repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100 -verbose
}
set swap_list [open $flow_dir/8_eco_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ne [dict get $masters_before [$inst getName]]} {
    puts $swap_list "[$inst getName] $master_name"
    incr swapped
  }
}
close $swap_list
utl::info FLW 616 "$swapped cells listed for a Vt swap."
violation_summary "after Vt swaps"
