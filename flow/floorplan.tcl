# ============================================================================
# floorplan.tcl : outline, SRAM strip, rows, taps and pins
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $flow_dir/1_synth.v
link_design menkar_zc
read_sdc $project_root/constraints/func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Height to width is 4:3 with west and east as the long edges. The outline
# holds the routed design at 54% (specification, section Outline): the die
# is the smallest 4:3 die whose snapped core holds the cells, taps and SRAMs
# of the routed layout at 54% or just above it.
set die_width  165.60
set die_height 220.80

# Core edges snap to the row and track grid: rows start on a multiple of the
# row height, and the top edge also lies on the M4 pitch so that the SRAM pins
# along it land on tracks.
set core_margin 1.08
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + floor(($die_width - 2 * $core_margin) / 0.108) * 0.108}]
set core_top    [expr {floor(($die_height - $core_margin) / 2.16) * 2.16}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site      asap7sc7p5t

source $platform_dir/openRoad/make_tracks.tcl
set_kit_parasitics

# ----------------------------------------------------------------------------
# SRAM strip
# ----------------------------------------------------------------------------

# West to east along the north edge: lookup and register-file logic, tag_ram
# facing west, entry_ram_0 and entry_ram_1 facing each other across a pin
# channel, entry_ram_2 and entry_ram_3 likewise, then the L2 link and output
# control. fakeram pins lie on the west side of the master, so MY turns them
# east.
set lookup_width  21.6
set pin_channel   10.8
set group_gap     1.08

set strip [list \
  tag_ram.macro     R0 0 \
  entry_ram_0.macro MY $group_gap \
  entry_ram_1.macro R0 $pin_channel \
  entry_ram_2.macro MY $group_gap \
  entry_ram_3.macro R0 $pin_channel]

set x [expr {$core_left + $lookup_width}]
foreach {name orient gap} $strip {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "SRAM instance $name is missing from the netlist"
  }
  set gap_before($name) [list $x [expr {$x + $gap}]]
  set x [expr {$x + $gap}]
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  place_macro -macro_name $name -location [list $x [expr {$core_top - $height}]] -orientation $orient
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
}

set strip_east $x
set east_logic [expr {$core_right - $strip_east}]
puts [format "SRAM strip ends at %.3f um, leaving %.3f um for the L2 link and output control" $strip_east $east_logic]
if {$east_logic < 15} {
  error "the SRAM strip leaves only $east_logic um at its east end"
}

# The gaps between tag_ram and entry_ram_0, and between the two entry pairs,
# carry no logic, so they are blocked for placement.
set strip_bottom [expr {$core_top - 84.0}]
foreach name {entry_ram_0.macro entry_ram_2.macro} {
  lassign $gap_before($name) left right
  odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set ::env(TAP_CELL_NAME)      TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X)  2
set ::env(MACRO_ROWS_HALO_Y)  2
source $platform_dir/openRoad/tapcell.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins sit on every other track or sparser, evenly spread over a stretch of an
# edge and ordered from its north or west end.
proc place_edge_pins {names layer edge from to} {
  global die_width die_height
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set track_pitch  0.048
  set track_offset 0.012
  set step [expr {floor(abs($to - $from) / $count / $track_pitch) * $track_pitch}]
  if {$step < 2 * $track_pitch} {
    error "[lindex $names 0] and [expr {$count - 1}] more pins do not fit on the $edge edge from $from to $to"
  }
  set direction [expr {$to > $from ? 1 : -1}]
  set start [expr {$from + $direction * $step / 2}]
  set start [expr {$track_offset + round(($start - $track_offset) / $track_pitch) * $track_pitch}]
  set index 0
  foreach name $names {
    set along [expr {$start + $direction * $index * $step}]
    switch $edge {
      west  { set location [list 0 $along];           set size {0.24 0.024} }
      east  { set location [list $die_width $along];  set size {0.24 0.024} }
      north { set location [list $along $die_height]; set size {0.024 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Ports of a bus in ascending bit order, or the scalar port itself.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend port_bits $bus [list $bit $name]
  } else {
    dict lappend port_bits $name [list 0 $name]
  }
}

proc bus_bits {bus} {
  global port_bits
  if {![dict exists $port_bits $bus]} {
    error "no port is named $bus"
  }
  return [lmap entry [lsort -integer -index 0 [dict get $port_bits $bus]] {lindex $entry 1}]
}

proc bus_list {buses} {
  set names {}
  foreach bus $buses {
    lappend names {*}[bus_bits $bus]
  }
  return $names
}

# The 32 sample bands fill the core from the strip's south halo down to the
# core's south edge, sample 0 at the north. Each band's pins face the band.
set bands_top [expr {$strip_bottom - $::env(MACRO_ROWS_HALO_Y)}]
set band      [expr {($bands_top - $core_bottom) / 32.0}]
puts [format "Sample bands: %.3f um each, from %.3f down to %.3f um" $band $bands_top $core_bottom]

for {set sample 0} {$sample < 32} {incr sample} {
  set north [expr {$bands_top - $sample * $band}]
  set south [expr {$north - $band}]

  set west_pins [list in_cover\[$sample\]]
  set east_pins {}
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend east_pins out_byte_mask\[[expr {3 * $sample + $bit}]\]
  }
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend west_pins in_depth\[[expr {24 * $sample + $bit}]\]
    lappend east_pins out_depth\[[expr {24 * $sample + $bit}]\]
  }
  place_edge_pins $west_pins M4 west $north $south
  place_edge_pins $east_pins M4 east $north $south
}

# West link control beside the lookup logic
set west_control [bus_list {in_valid in_ready in_half in_op in_clear_index in_addr}]
place_edge_pins $west_control M4 west $core_top $bands_top

# Output control and the L2 link beside the east end of the strip
set east_control [bus_list {
  out_valid out_half out_addr out_spill out_state out_clear_index
  out_plane0 out_plane1 out_select
  l2_req_valid l2_req_evict l2_req_addr l2_req_credit l2_req_data
  l2_fill_valid l2_fill_addr l2_fill_data
}]
place_edge_pins $east_control M4 east $core_top $bands_top

# North edge: the register port and its clock above the lookup logic, the core
# clock and resets in the gap between the entry pairs, where the clock trunk
# starts, and the scan port above the east logic.
set register_pins [bus_list {
  axi_clk axi_rst_n
  axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb
  axi_bvalid axi_bready axi_bresp
  axi_arvalid axi_arready axi_araddr axi_rvalid axi_rready axi_rdata axi_rresp
}]
place_edge_pins $register_pins M5 north $core_left [expr {$core_left + $lookup_width}]

lassign $gap_before(entry_ram_2.macro) gap_left gap_right
place_edge_pins [bus_list {rst_n clk scan_en scan_mode}] M5 north $gap_left $gap_right

set scan_pins {}
foreach scan_input [bus_bits scan_in] scan_output [bus_bits scan_out] {
  lappend scan_pins $scan_input $scan_output
}
place_edge_pins $scan_pins M5 north $strip_east $core_right

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]"
}

set core_area  [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2)" \
  $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $core_area]
puts [format "Standard cells and taps %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

write_db $flow_dir/2_floorplan.odb
