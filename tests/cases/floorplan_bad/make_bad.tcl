# ============================================================================
# make_bad.tcl : placed design altered to miss every floorplan target
# ============================================================================

source [file join [file dirname [info script]] .. .. .. flow common.tcl]

read_db $flow_dir/4_place.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]
set bad_dir $flow_dir/bad
file mkdir $bad_dir

# ----------------------------------------------------------------------------
# Macro turned and moved off the north edge
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[string match entry_ram_2.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation [[$inst getBBox] xMin] [expr {[[$inst getBBox] yMin] - 2160}]
  }
}

# ----------------------------------------------------------------------------
# Cell inside the halo of tag_ram
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[string match tag_ram.* [$inst getName]]} {
    set halo_box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$halo_box xMax] + 540}] [expr {[$halo_box yMin] + 2700}]
    break
  }
}

# ----------------------------------------------------------------------------
# Input pin on the east edge, near the south corner
# ----------------------------------------------------------------------------

set die [$block getDieArea]
place_pin -pin_name {in_depth[0]} -layer M4 -pin_size {0.24 0.024} -force_to_die_boundary \
  -location [list [expr {[$die xMax] / 1000.0}] 5.004]

# ----------------------------------------------------------------------------
# First flops of chains 0 and 31 swapped between the chains
# ----------------------------------------------------------------------------

set first [dict create]
set file [open $flow_dir/scan_chains.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> index]} {
    set chain $index
  } elseif {[regexp {^  (\S+)$} $line -> name] && ![dict exists $first $chain]} {
    dict set first $chain [$block findInst $name]
  }
}
close $file
set si_0  [[dict get $first 0] findITerm SI]
set si_31 [[dict get $first 31] findITerm SI]
set net_0  [$si_0 getNet]
set net_31 [$si_31 getNet]
$si_0 connect $net_31
$si_31 connect $net_0
file copy -force $flow_dir/scan_chains.txt $bad_dir/scan_chains.txt

# ----------------------------------------------------------------------------
# Slice register moved two bands south
# ----------------------------------------------------------------------------

set slice [$block findInst {pipe.in_depth_q\[0\]$_DFF_P_}]
$slice setPlacementStatus PLACED
$slice setLocation [[$slice getBBox] xMin] [expr {[[$slice getBBox] yMin] - 26 * 270}]

# ----------------------------------------------------------------------------
# Spare clusters within 30 um of the core centre removed, and a spare flop
# of another cluster clocked from clk
# ----------------------------------------------------------------------------

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set removed {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_tie$} [$inst getName] -> prefix]} {
    set box [$inst getBBox]
    if {hypot([$box xMin] - $centre_x, [$box yMin] - $centre_y) < 30000} {
      lappend removed $prefix
    }
  }
}
foreach prefix $removed {
  set low [$block findNet ${prefix}_low]
  $low setDoNotTouch 0
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $low
}

set spare_flop [$block findInst spare_00_flop_0]
set spare_clock [[$spare_flop findITerm CLK] getNet]
$spare_clock setDoNotTouch 0
$spare_flop setDoNotTouch 0
[$spare_flop findITerm CLK] disconnect
[$spare_flop findITerm CLK] connect [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# Cell area raised by 5% of the core
# ----------------------------------------------------------------------------

set filler_master [$db findMaster BUFx24_ASAP7_75t_L]
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set count [expr {int(ceil(0.05 * $core_area / ([$filler_master getWidth] * [$filler_master getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $filler_master "extra_area_$index"
}

write_db $bad_dir/4_place.odb
