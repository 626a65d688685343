# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================
# Sourced by place.tcl after global placement, on the open database.

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]

set chain_count    32
set chain_file     $flow_dir/scan_chains.txt
set buffer_master  BUFx2_ASAP7_75t_L

# Stripes of 14 rows, about one sample band
set stripe_height  [expr {14 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# The clock port behind a clock pin, through clock gates, buffers and
# inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [single_input $inst]
      if {$input eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_out"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  global core
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set domains [dict create]
set domain_of [dict create]
# Spare flops stay off the chains, with their clock and scan pins tied low
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 301 "Scan flop [$inst getName] has no clock port behind its clock pin."
  }
  dict lappend domains $clock $inst
  dict set domain_of $inst $clock
}

dict for {clock flops} $domains {
  utl::info FLW 302 "Domain $clock: [llength $flops] scan flops."
}
utl::info FLW 313 "$spare_flops spare flops left off the chains."


# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# A synchronizer's first stage may only feed its second stage, so the chain
# runs from each first stage straight into its second stage and never ends
# on a first stage. sync_cell names its first flop first_stage, and the
# second stage is the flop behind it, through inverters or buffers.

set follower [dict create]
foreach inst [$block getInsts] {
  if {![regexp {(^|\.)first_stage(\$|$)} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  set next ""
  for {set depth 0} {$depth < 8 && $next eq ""} {incr depth} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {[string match SDFH* [[$load_inst getMaster] getName]]} {
      set next $load_inst
    } else {
      set net [[lindex [lmap iterm [$load_inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
  }
  if {$next eq "" || [dict get $domain_of $next] ne [dict get $domain_of $inst]} {
    utl::error FLW 303 "Synchronizer stage [$inst getName] does not feed one flop of its own domain."
  }
  dict set follower $inst $next
}
utl::info FLW 304 "[dict size $follower] synchronizer first stages kept ahead of their second stage."

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Flops are taken stripe by stripe from the north, west to east in one
# stripe and east to west in the next, which follows the bands and the strip.
# Second stages of synchronizers are taken out and put back behind their
# first stage.

proc serpentine {flops} {
  global stripe_height core follower
  set second_stages [dict values $follower]
  set keyed {}
  foreach inst $flops {
    if {[lsearch -exact $second_stages $inst] >= 0} {
      continue
    }
    set box [$inst getBBox]
    set stripe [expr {([$core yMax] - [$box yMax]) / $stripe_height}]
    set x [$box xMin]
    if {$stripe % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $stripe $x [$box yMin] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -decreasing -index 2 $keyed]] {
    lappend by_stripe([lindex $entry 0]) [lindex $entry 3]
  }
  foreach stripe [lsort -integer [array names by_stripe]] {
    foreach inst $by_stripe($stripe) {
      lappend order $inst
      if {[dict exists $follower $inst]} {
        lappend order [dict get $follower $inst]
      }
    }
  }
  return $order
}

# Cut an ordered list into equal chains, moving a cut that would fall just
# behind a first stage one flop on.
proc cut_chains {order count} {
  global follower
  set chains {}
  set start 0
  set total [llength $order]
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count - 1}]
    if {$end < $total - 1 && [dict exists $follower [lindex $order $end]]} {
      incr end
    }
    lappend chains [lrange $order $start $end]
    set start [expr {$end + 1}]
  }
  return $chains
}

# One chain for axi_clk, the rest for clk
set clocks [dict keys $domains]
if {[lsort $clocks] ne [lsort {clk axi_clk}]} {
  utl::error FLW 305 "Scan flops are clocked from {$clocks}, expected clk and axi_clk."
}
set chains [cut_chains [serpentine [dict get $domains clk]] [expr {$chain_count - 1}]]
lappend chains [serpentine [dict get $domains axi_clk]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFH has QN only, so the data at scan_out[k] is inverted once for every
# flop of chain k.

set buffer [$db findMaster $buffer_master]
set chain_list [open $chain_file w]
puts $chain_list "# chain domain length scan_in scan_out, then the flops from scan_in to scan_out; each flop inverts"

set index 0
foreach flops $chains {
  set domain [dict get $domain_of [lindex $flops 0]]
  set in_port  [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 306 "The block has no scan_in\[$index\] or scan_out\[$index\] port."
  }

  # Input port through a buffer of its own, or through the port buffer if
  # one is there already
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $in_net
  }
  set loads [$in_net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $buffer} {
    set chain_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    if {$chain_net eq "NULL" || [llength [$chain_net getITerms]] > 1} {
      utl::error FLW 307 "Port scan_in\[$index\] already drives logic."
    }
  } elseif {[llength $loads] == 0} {
    set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$index"]
    set chain_net [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$in_buffer findITerm A] connect $in_net
    [$in_buffer findITerm Y] connect $chain_net
    place_near $in_buffer {*}[pin_center $in_port]
  } else {
    utl::error FLW 307 "Port scan_in\[$index\] already drives logic."
  }

  # Flops
  foreach inst $flops {
    [$inst findITerm SI] connect $chain_net
    set chain_net [output_net $inst]
  }

  # Output port: the buffer that drove the tie-off now takes the last flop
  set out_net [$out_port getNet]
  set driver [expr {$out_net eq "NULL" ? "NULL" : [driver_of $out_net]}]
  if {$driver ne "NULL" && [single_input [$driver getInst]] ne "NULL"} {
    set old_input [single_input [$driver getInst]]
    set old_net [$old_input getNet]
    $old_input connect $chain_net
    # Remove the tie-off cells that now drive nothing
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set old_driver [driver_of $old_net]
      if {$old_driver eq "NULL"} {
        break
      }
      set old_inst [$old_driver getInst]
      set next_input [single_input $old_inst]
      set next_net [expr {$next_input eq "NULL" ? "NULL" : [$next_input getNet]}]
      odb::dbInst_destroy $old_inst
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }
  } else {
    if {$out_net ne "NULL"} {
      $out_port disconnect
    }
    set out_net [odb::dbNet_create $block "scan_out_port_$index"]
    $out_port connect $out_net
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
    [$out_buffer findITerm A] connect $chain_net
    [$out_buffer findITerm Y] connect $out_net
    place_near $out_buffer {*}[pin_center $out_port]
  }

  puts $chain_list "chain $index $domain [llength $flops] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $flops {
    puts $chain_list "  [$inst getName]"
  }
  incr index
}
close $chain_list

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lengths [lmap flops $chains {llength $flops}]
set clk_lengths [lrange $lengths 0 end-1]
utl::info FLW 309 "Stitched $chain_count chains: clk [tcl::mathfunc::min {*}$clk_lengths] to [tcl::mathfunc::max {*}$clk_lengths] flops, axi_clk [lindex $lengths end] flops."
