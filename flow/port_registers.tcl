# ============================================================================
# port_registers.tcl : port registers of clk and their offsets
# ============================================================================

# Registers on paths from a data input or to an output, the ports whose
# budgets count from the mean clk arrival, in either mode: the scan
# controls are left free while the paths are traced, so that the set holds
# the shift mode's too, where the reset synchronizers' bypass takes rst_n
# to every register with a synchronous reset (sign-off counts 4,666 port
# registers on clk in functional mode and 4,753 in shift mode). In run
# port_offset the stage valid registers stood 31.3 to 42.0 ps after the
# mean in shift mode at SS, though within 30 ps in functional mode.
proc port_register_names {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk axi_clk scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set names [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  return $names
}

# Offset of each register on clk from the mean arrival, at the worse of SS
# and FF, in ps; only those named in registers, or every one.
proc port_offsets {{registers ""}} {
  lassign [::clock_arrival::measure clk] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set inst_name [get_full_name [$pin instance]]
    if {$registers ne "" && ![dict exists $registers $inst_name]} {
      continue
    }
    set offset 0.0
    dict for {corner seconds} $corners {
      set value [expr {($seconds - [dict get $means $corner]) * 1e12}]
      if {abs($value) > abs($offset)} {
        set offset $value
      }
    }
    dict set offsets $inst_name $offset
  }
  return $offsets
}

proc worst_offset {offsets} {
  return [tcl::mathfunc::max 0.0 {*}[lmap offset [dict values $offsets] {expr {abs($offset)}}]]
}
