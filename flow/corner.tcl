# ============================================================================
# corner.tcl : Liberty views of a single process corner
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Run after read_db. Views and clock figures are taken in a session with one
# corner, because with both loaded every arc gets the slow clock-to-output.
proc read_corner {corner} {
  global lib_dir
  set code [dict get {slow SS fast FF typical TT} $corner]
  define_corners $corner

  foreach vt {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  }

  # The SRAMs have a typical view only, derated in the SDC
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Extracted parasitics when the database is routed, written to spef and read
# back, else an estimate from placement. Returns the source used.
proc load_parasitics {corner spef} {
  global platform_dir
  set_kit_parasitics

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    estimate_parasitics -placement
    return "estimated from placement"
  }

  file mkdir [file dirname $spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner $corner $spef
  return "extracted into $spef"
}
