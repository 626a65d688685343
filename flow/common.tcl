# ============================================================================
# common.tcl : kit views and corners for the openroad stages
# ============================================================================

set project_root [file normalize [file join [file dirname [info script]] ..]]
set flow_dir     [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "$project_root/build/flow"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

# Delay cell that only hold repair uses
set hold_delay_cells */HB1xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# Run before linking a netlist, or after reading a database, which already
# holds the LEF views.
proc read_kit {} {
  global lef_dir lib_dir
  set vt_tags {L R SL}
  set macros  {fakeram_256x64 fakeram_256x128}

  if {[llength [[ord::get_db] getLibs]] == 0} {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_tags {
      read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
      read_lef $lef_dir/$macro.lef
    }
  }

  define_corners slow fast
  foreach {corner code} {slow SS fast FF} {
    foreach vt $vt_tags {
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_$release.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
    }

    # The SRAMs have a typical view only, derated in the SDC
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics and layers
# ----------------------------------------------------------------------------

# Run once a design is linked or read.
proc set_kit_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The kit leaves M8 and M9 without resistance, which stops the IR analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  set_routing_layers -signal M2-M7 -clock M4-M7
}

# ----------------------------------------------------------------------------
# Legalization after a repair
# ----------------------------------------------------------------------------

# Location and master of every instance, taken before a repair.
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# A Vt swap keeps the cell's footprint and pins, so such a cell may stay
# where it is.
proc cell_footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}

proc same_cell {snapshot inst} {
  set name [$inst getName]
  if {![dict exists $snapshot $name]} {
    return 0
  }
  lassign [dict get $snapshot $name] location master_name
  return [expr {$location eq [$inst getLocation]
                && [cell_footprint $master_name] eq [cell_footprint [[$inst getMaster] getName]]}]
}

# Legalizes only the cells that a repair added, resized or moved: the rest,
# clock-tree buffers and registers among them, are locked meanwhile, so
# that their nets keep their routes and the clock its skew. Returns the
# number of cells that were free to move.
proc legalize_changed {snapshot} {
  set kept {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[same_cell $snapshot $inst]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}
