# ============================================================================
# slices.tcl : bit-sliced placement of the sample and plane registers
# ============================================================================

# ----------------------------------------------------------------------------
# Stage columns
# ----------------------------------------------------------------------------
# West edge of each stage's column, as a fraction of the core width from the
# west core edge. The output register stays within 20 um of the east edge.

set stage_columns {
  in      0.010
  lk      0.080
  pc      0.150
  dec     0.230
  mrg     0.310
  pair    0.365
  pd      0.420
  fpc     0.500
  evl     0.575
  gather  0.680
  fit     0.780
  hold    0.855
  out     0.925
}

# ----------------------------------------------------------------------------
# Sample registers
# ----------------------------------------------------------------------------
# Bits [w*i + w-1 : w*i] of each register belong to sample i and are placed in
# band i, west to east by stage.

set sample_registers {
  in_depth_q          in      24
  in_cover_q          in       1
  lk_depth_q          lk      24
  lk_cover_q          lk       1
  pc_depth_q          pc      24
  pc_cover_q          pc       1
  dec_depth_q         dec     24
  dec_cover_q         dec      1
  dec_select_q        dec      1
  mrg_depth_q         mrg     24
  mrg_cover_q         mrg      1
  pair_depth_q        pair    24
  pair_cover_q        pair     1
  pd_depth_q          pd      24
  pd_cover_q          pd       1
  fpc_depth_q         fpc     24
  fpc_cover_q         fpc      1
  evl_depth_q         evl     24
  evl_cover_q         evl      1
  gather_depth_q      gather  24
  gather_cover_q      gather   1
  gather_match_a_q    gather   1
  gather_match_b_q    gather   1
  fit_depth_q         fit     24
  fit_cover_q         fit      1
  fit_match_a_q       fit      1
  fit_match_b_q       fit      1
  hold_depth_q        hold    24
  out_depth_q         out     24
  out_byte_mask_q     out      3
}

# ----------------------------------------------------------------------------
# Plane registers
# ----------------------------------------------------------------------------
# Placed in the spine beside their stage column, north to south in the order
# of the output pins named here, else in bit order.

set plane_registers {
  pc_plane0_q         pc      -
  pc_plane1_q         pc      -
  dec_row_q           dec     -
  dec_column_q        dec     -
  fpc_plane_a_q       fpc     -
  fpc_plane_b_q       fpc     -
  evl_row_q           evl     -
  evl_column_q        evl     -
  gather_plane_a_q    gather  -
  gather_plane_b_q    gather  -
  out_plane0_q        out     out_plane0
  out_plane1_q        out     out_plane1
}

set sample_count 32

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

if {[info exists ::env(SLICE_CHECK_DB)]} {
  set mode check
  read_db $::env(SLICE_CHECK_DB)
} else {
  set mode place
  read_db $flow_dir/3_1_scan.odb
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# The bands take the rows that run the full core width, from the south core
# edge up to the SRAM strip.

set row_segments [dict create]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict lappend row_segments $y $row
}

set band_rows {}
foreach y [lsort -integer [dict keys $row_segments]] {
  set spans {}
  foreach row [dict get $row_segments $y] {
    set box [$row getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
  set reach [$core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $reach} {
      break
    }
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  if {$reach < [$core xMax]} {
    break
  }
  lappend band_rows $y
}

# Bands are counted from the north and share the rows out evenly, as the
# floorplan shares out the edge between the samples' pins.
set band_rows [lreverse $band_rows]
set row_total [llength $band_rows]
if {$row_total < 7 * $sample_count} {
  utl::error FLW 201 "Only $row_total full-width rows under the SRAM strip, too few for $sample_count bands."
}
set band_first {}
for {set band 0} {$band <= $sample_count} {incr band} {
  lappend band_first [expr {$band * $row_total / $sample_count}]
}
set rows_per_band [expr {$row_total / $sample_count}]

proc band_row {band row} {
  global band_rows band_first
  return [lindex $band_rows [expr {[lindex $band_first $band] + $row}]]
}

proc band_last_row {band} {
  global band_first
  return [expr {[lindex $band_first [expr {$band + 1}]] - [lindex $band_first $band] - 1}]
}

set region_top    [expr {[lindex $band_rows 0] + $row_height}]
set region_bottom [lindex $band_rows end]
utl::info FLW 202 "Bands: $sample_count over $row_total rows from [um $region_bottom] to [um $region_top] um, at least $rows_per_band rows each."

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# Band k holds the sample whose in_depth pins are k-th from the north, and
# the bits of a sample run north to south in the order of its pins.

proc pin_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set box [$pin getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return ""
}

proc order_by_pins {port indices} {
  set keyed {}
  foreach index $indices {
    set y [pin_y "$port\[$index\]"]
    if {$y eq ""} {
      return $indices
    }
    lappend keyed [list $index $y]
  }
  set order {}
  foreach pair [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $keyed]] {
    lappend order [lindex $pair 0]
  }
  return $order
}

set sample_pin_y {}
for {set sample 0} {$sample < $sample_count} {incr sample} {
  set sum 0
  for {set bit 0} {$bit < 24} {incr bit} {
    set y [pin_y "in_depth\[[expr {24 * $sample + $bit}]\]"]
    if {$y eq ""} {
      set sum ""
      break
    }
    incr sum $y
  }
  if {$sum eq ""} {
    set sample_pin_y {}
    break
  }
  lappend sample_pin_y [list $sample $sum]
}

set band_of_sample [dict create]
if {[llength $sample_pin_y] == $sample_count} {
  set band 0
  foreach pair [lsort -integer -decreasing -index 1 $sample_pin_y] {
    dict set band_of_sample [lindex $pair 0] $band
    incr band
  }
} else {
  utl::warn FLW 203 "in_depth pins are not placed; bands follow sample order."
  for {set sample 0} {$sample < $sample_count} {incr sample} {
    dict set band_of_sample $sample $sample
  }
}

# Rank of each depth bit within its sample, from the pins of sample 0
set depth_bits {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend depth_bits $bit
}
set depth_rank [dict create]
set rank 0
foreach bit [order_by_pins in_depth $depth_bits] {
  dict set depth_rank $bit $rank
  incr rank
}

# ----------------------------------------------------------------------------
# Register lookup
# ----------------------------------------------------------------------------
# Flat netlists keep the RTL name with an escaped index and a cell suffix,
# e.g. pipe.in_depth_q\[5\]$_DFF_P_, so a register is found by its name
# after the last hierarchy separator.

set register_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(?:^|[./])([a-z][a-z0-9_]*_q)\\?\[(\d+)\\?\]} $name -> register index]} {
    dict lappend register_insts $register [list $index $inst]
  }
}

proc register_bits {register} {
  global register_insts
  if {![dict exists $register_insts $register]} {
    utl::error FLW 204 "No instance of register $register in the netlist."
  }
  return [lsort -integer -index 0 [dict get $register_insts $register]]
}

# ----------------------------------------------------------------------------
# Stage geometry
# ----------------------------------------------------------------------------

set core_width [expr {[$core xMax] - [$core xMin]}]
set stage_x [dict create]
dict for {stage fraction} $stage_columns {
  set x [expr {[$core xMin] + round($fraction * $core_width / $site_width) * $site_width}]
  dict set stage_x $stage $x
}

set out_reach [expr {[$core xMax] - [dict get $stage_x out]}]
if {$out_reach > 20000} {
  utl::error FLW 205 "The output column lies [um $out_reach] um from the east core edge."
}

# Per stage: the bits of one sample, ordered for the band, and the column pitch
set stage_slots [dict create]
set stage_pitch [dict create]
foreach {register stage width} $sample_registers {
  set pitch 0
  foreach entry [register_bits $register] {
    lassign $entry index inst
    set pitch [expr {max($pitch, [[$inst getMaster] getWidth])}]
  }
  if {![dict exists $stage_pitch $stage] || [dict get $stage_pitch $stage] < $pitch} {
    dict set stage_pitch $stage $pitch
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    if {$width == 24} {
      set key [format "0 %02d" [dict get $depth_rank $bit]]
    } else {
      set key [format "1 %s %02d" $register $bit]
    }
    dict lappend stage_slots $stage [list $key $register $bit]
  }
}
dict for {stage slots} $stage_slots {
  dict set stage_slots $stage [lsort -index 0 $slots]
}

# ----------------------------------------------------------------------------
# Site map
# ----------------------------------------------------------------------------

set occupied [dict create]

proc mark {x0 x1 y} {
  global occupied site_width
  for {set x $x0} {$x < $x1} {incr x $site_width} {
    dict set occupied "$y $x" 1
  }
}

proc mark_box {box} {
  global band_rows row_height site_width core
  foreach y $band_rows {
    if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set x0 [expr {[$core xMin] + (([$box xMin] - [$core xMin]) / $site_width) * $site_width}]
    mark $x0 [$box xMax] $y
  }
}

proc free_site {x width y} {
  global occupied site_width core
  if {$x < [$core xMin] || $x + $width > [$core xMax]} {
    return 0
  }
  for {set s $x} {$s < $x + $width} {incr s $site_width} {
    if {[dict exists $occupied "$y $s"]} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set row_orient [dict create]
dict for {y rows} $row_segments {
  dict set row_orient $y [[lindex $rows 0] getOrient]
}

# Place one instance at the nearest free sites of its row, searching east
# first, then west, within 40 sites.
proc place_bit {inst x y} {
  global site_width row_orient
  set width [[$inst getMaster] getWidth]
  for {set step 0} {$step <= 40} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      if {[free_site $candidate $width $y]} {
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $candidate $y
        $inst setPlacementStatus FIRM
        mark $candidate [expr {$candidate + $width}] $y
        return
      }
    }
  }
  utl::error FLW 206 "No free site for [$inst getName] near ([um $x], [um $y]) um."
}

# Place one register vector as slices: bit w*i + b of a sample register goes
# to band i at the slot of bit b, row-major over the stage's columns.
proc place_sample_register {register stage width} {
  global stage_slots stage_x stage_pitch rows_per_band band_of_sample
  set slots [dict get $stage_slots $stage]
  set columns [expr {([llength $slots] + $rows_per_band - 1) / $rows_per_band}]
  set slot_of_bit [dict create]
  set slot 0
  foreach entry $slots {
    lassign $entry key slot_register bit
    if {$slot_register eq $register} {
      dict set slot_of_bit $bit $slot
    }
    incr slot
  }
  set placed 0
  foreach entry [register_bits $register] {
    lassign $entry index inst
    set sample [expr {$index / $width}]
    if {![dict exists $band_of_sample $sample]} {
      utl::error FLW 207 "Register $register has bit $index beyond the $width-bit samples."
    }
    set slot [dict get $slot_of_bit [expr {$index % $width}]]
    set row [expr {$slot / $columns}]
    set column [expr {$slot % $columns}]
    set x [expr {[dict get $stage_x $stage] + $column * [dict get $stage_pitch $stage]}]
    place_bit $inst $x [band_row [dict get $band_of_sample $sample] $row]
    incr placed
  }
  return $placed
}

# The spine of a stage starts one site east of its sample columns. Its bits
# are spread evenly over the height of the bands.
proc spine_box {stage} {
  global stage_x stage_pitch stage_slots rows_per_band site_width
  set x [dict get $stage_x $stage]
  if {[dict exists $stage_slots $stage]} {
    set columns [expr {([llength [dict get $stage_slots $stage]] + $rows_per_band - 1) / $rows_per_band}]
    set x [expr {$x + $columns * [dict get $stage_pitch $stage] + $site_width}]
  }
  return $x
}

proc place_plane_registers {stage registers} {
  global band_rows site_width
  set bits {}
  set pitch 0
  foreach {register port} $registers {
    set entries [register_bits $register]
    if {$port ne "-"} {
      set order [order_by_pins $port [lmap entry $entries {lindex $entry 0}]]
      set by_index [dict create {*}[concat {*}$entries]]
      set entries [lmap index $order {list $index [dict get $by_index $index]}]
    }
    foreach entry $entries {
      set inst [lindex $entry 1]
      lappend bits $inst
      set pitch [expr {max($pitch, [[$inst getMaster] getWidth])}]
    }
  }
  set row_count [llength $band_rows]
  set columns [expr {([llength $bits] + $row_count - 1) / $row_count}]
  set per_column [expr {([llength $bits] + $columns - 1) / $columns}]
  set x0 [spine_box $stage]
  set slot 0
  foreach inst $bits {
    set row [expr {int(($slot / $columns + 0.5) * $row_count / $per_column)}]
    set x [expr {$x0 + ($slot % $columns) * $pitch}]
    place_bit $inst $x [lindex $band_rows $row]
    incr slot
  }
  return [list $x0 [expr {$x0 + $columns * $pitch}] [llength $bits]]
}

if {$mode eq "place"} {
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      mark_box [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      mark_box [$blockage getBBox]
    }
  }

  # Sample slices
  set total 0
  foreach {register stage width} $sample_registers {
    incr total [place_sample_register $register $stage $width]
  }
  utl::info FLW 208 "Placed $total sample register bits in $sample_count bands."

  # Plane spine
  set spine [dict create]
  foreach {register stage port} $plane_registers {
    dict lappend spine $stage $register $port
  }
  set spine_boxes [dict create]
  dict for {stage registers} $spine {
    lassign [place_plane_registers $stage $registers] x0 x1 count
    dict set spine_boxes $stage [list $x0 $x1]
    utl::info FLW 209 "Spine $stage: $count bits from [um $x0] to [um $x1] um."
  }

  # Column table
  puts [format "  %-8s %10s %8s" stage x_um columns]
  dict for {stage x} $stage_x {
    set columns 0
    if {[dict exists $stage_slots $stage]} {
      set columns [expr {([llength [dict get $stage_slots $stage]] + $rows_per_band - 1) / $rows_per_band}]
    }
    puts [format "  %-8s %10s %8d" $stage [um $x] $columns]
  }

  # Band and spine boxes, kept for the exit check
  set geometry [open $flow_dir/slices.tsv w]
  dict for {sample band} $band_of_sample {
    set top [expr {[band_row $band 0] + $row_height}]
    set bottom [band_row $band [band_last_row $band]]
    puts $geometry "band\t$sample\t$band\t$bottom\t$top"
  }
  dict for {stage box} $spine_boxes {
    puts $geometry "spine\t$stage\t[join $box \t]\t$region_bottom\t$region_top"
  }
  close $geometry

  write_db $flow_dir/3_2_slices.odb
  exit
}

# ----------------------------------------------------------------------------
# Exit check
# ----------------------------------------------------------------------------
# Every instance that carries a slice register's name, clones and resized
# cells included, must lie inside the band or spine recorded at placement.

set band_box [dict create]
set spine_box [dict create]
set geometry [open $flow_dir/slices.tsv]
while {[gets $geometry line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    band  { dict set band_box [lindex $fields 1] [lrange $fields 3 4] }
    spine { dict set spine_box [lindex $fields 1] [lrange $fields 2 5] }
  }
}
close $geometry

set misses 0
set checked 0
foreach {register stage width} $sample_registers {
  foreach entry [register_bits $register] {
    lassign $entry index inst
    lassign [dict get $band_box [expr {$index / $width}]] bottom top
    set box [$inst getBBox]
    incr checked
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
      puts "  outside its band: [$inst getName] at ([um [$box xMin]], [um [$box yMin]]) um"
      incr misses
    }
  }
}

# A resized plane register may grow east by up to the widest scan flop
set growth 1674
foreach {register stage port} $plane_registers {
  lassign [dict get $spine_box $stage] x0 x1 bottom top
  foreach entry [register_bits $register] {
    lassign $entry index inst
    set box [$inst getBBox]
    incr checked
    if {[$box yMin] < $bottom || [$box yMax] > $top
        || [$box xMin] < $x0 || [$box xMax] > $x1 + $growth} {
      puts "  outside spine $stage: [$inst getName] at ([um [$box xMin]], [um [$box yMin]]) um"
      incr misses
    }
  }
}

if {$misses > 0} {
  utl::error FLW 210 "$misses of $checked slice registers lie outside their band."
}
utl::info FLW 211 "All $checked slice registers lie inside their bands."
