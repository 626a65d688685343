# ============================================================================
# cell_models.tcl : simulation models of the kit cells from Liberty
# ============================================================================
# Run as yosys -c. The models are written at run time and never committed.

set out_dir  [expr {[info exists ::env(OWN_OUT)] ? $::env(OWN_OUT) : "build/own/scan"}]
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set models   $out_dir/cells.v

# ----------------------------------------------------------------------------
# Logic and flops
# ----------------------------------------------------------------------------
# Functions are the same at every corner, so the slow views serve.

set libraries {}
foreach vt {L R SL} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$release.lib.gz
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach library $libraries {
  yosys read_liberty -ignore_miss_func -ignore_miss_data_latch $library
}
yosys write_verilog -noattr $models.raw

# Flops get 1 ps from clock to output. Without it a register whose clock
# passes more buffers than its neighbour's would take the neighbour's new
# value in the same zero-delay step.
set file [open $models.raw]
set text [read $file]
close $file
regsub -all { <= } $text { <= #1 } text

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# read_liberty leaves out integrated clock gates. Each is modelled from its
# Liberty pin roles as a latch that is open while the clock is low.

proc gate_model {cell roles} {
  foreach role {clock enable test out} {
    if {![dict exists $roles $role]} {
      error "clock gate $cell has no $role pin"
    }
  }
  dict with roles {
    return [join [list \
      "module $cell ($clock, $enable, $test, $out);" \
      "  input $clock, $enable, $test;" \
      "  output $out;" \
      "  reg enable_latch;" \
      "  always @($clock or $enable or $test)" \
      "    if (!$clock)" \
      "      enable_latch = $enable | $test;" \
      "  assign $out = $clock & enable_latch;" \
      "endmodule"] "\n"]
  }
}

set gates {}
foreach library [glob $lib_dir/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib] {
  set file [open $library]
  set cell ""
  set gating 0
  while {[gets $file line] >= 0} {
    if {[regexp {^  cell \((\w+)\)} $line -> next]} {
      if {$gating} {
        lappend gates [gate_model $cell $roles]
      }
      set cell $next
      set gating 0
      set roles [dict create]
    } elseif {[regexp {clock_gating_integrated_cell : latch_posedge_precontrol} $line]} {
      set gating 1
    } elseif {[regexp {^    pin \((\w+)\)} $line -> pin]} {
      set current_pin $pin
    } elseif {[regexp {clock_gate_(\w+)_pin : true} $line -> role]} {
      dict set roles $role $current_pin
    }
  }
  if {$gating} {
    lappend gates [gate_model $cell $roles]
  }
  close $file
}

# ----------------------------------------------------------------------------
# Cells without logic
# ----------------------------------------------------------------------------

set empty {}
set physical_list $out_dir/physical_cells.txt
if {[file exists $physical_list]} {
  set file [open $physical_list]
  foreach cell [split [string trim [read $file]]] {
    lappend empty "module $cell;\nendmodule"
  }
  close $file
}

set file [open $models w]
puts $file "`timescale 1ps/1ps"
puts $file $text
puts $file [join $gates "\n\n"]
puts $file [join $empty "\n\n"]
close $file
file delete $models.raw
puts "[llength $gates] clock gates and [llength $empty] cells without logic modelled"
