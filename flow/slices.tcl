# ============================================================================
# slices.tcl : bit-sliced placement of the sample and plane registers
# ============================================================================

# ----------------------------------------------------------------------------
# Stage columns
# ----------------------------------------------------------------------------
# West edge of each stage's column, as a fraction of the core width from the
# west core edge. The gaps are widest where the decode lanes (DEC to MRG) and
# the fitter lanes (EVL to GATHER) sit, and the output column lies within
# 20 um of the east core edge. The ingress column holds four slot registers
# for each input bit with their hold buffers and issue multiplexers, so it
# takes the width that IN to DEC can spare.

set stage_columns {
  ing     0.010
  in      0.140
  lk      0.175
  pc      0.210
  dec     0.250
  mrg     0.380
  pair    0.430
  pd      0.480
  fpc     0.530
  evl     0.580
  gather  0.730
  fit     0.790
  hold    0.860
  out     0.925
}

# ----------------------------------------------------------------------------
# Sample registers
# ----------------------------------------------------------------------------
# Names are those of the synthesized netlist. A register that drives a port
# takes the port's name (pipe.out_depth). Bits [w*i + w-1 : w*i] of each
# register belong to sample i and are placed in that sample's band.

set sample_registers {
  ingress.slot[0].h0_depth   ing     24
  ingress.slot[0].h1_depth   ing     24
  ingress.slot[1].h0_depth   ing     24
  ingress.slot[1].h1_depth   ing     24
  ingress.slot[0].h0_cover   ing      1
  ingress.slot[0].h1_cover   ing      1
  ingress.slot[1].h0_cover   ing      1
  ingress.slot[1].h1_cover   ing      1
  pipe.in_depth_q            in      24
  pipe.in_cover_q            in       1
  pipe.lk_depth_q            lk      24
  pipe.lk_cover_q            lk       1
  pipe.pc_depth_q            pc      24
  pipe.pc_cover_q            pc       1
  pipe.dec_depth_q           dec     24
  pipe.dec_cover_q           dec      1
  pipe.dec_select_q          dec      1
  pipe.mrg_depth_q           mrg     24
  pipe.mrg_cover_q           mrg      1
  pipe.pair_depth_q          pair    24
  pipe.pair_cover_q          pair     1
  pipe.pd_depth_q            pd      24
  pipe.pd_cover_q            pd       1
  pipe.fpc_depth_q           fpc     24
  pipe.fpc_cover_q           fpc      1
  pipe.evl_depth_q           evl     24
  pipe.evl_cover_q           evl      1
  pipe.gather_depth_q        gather  24
  pipe.gather_cover_q        gather   1
  pipe.gather_match_a_q      gather   1
  pipe.gather_match_b_q      gather   1
  pipe.fit_depth_q           fit     24
  pipe.fit_cover_q           fit      1
  pipe.fit_match_a_q         fit      1
  pipe.fit_match_b_q         fit      1
  pipe.hold_depth_q          hold    24
  pipe.out_depth             out     24
  pipe.out_byte_mask         out      3
}

# ----------------------------------------------------------------------------
# Plane registers
# ----------------------------------------------------------------------------
# Placed in the spine beside their stage column. Registers that drive output
# pins follow those pins north to south; the others are spread over the
# height of the bands in bit order.

set plane_registers {
  pipe.pc_plane0_q           pc      -
  pipe.pc_plane1_q           pc      -
  pipe.pc_select_q           pc      -
  pipe.dec_row_0_q           dec     -
  pipe.dec_row_1_q           dec     -
  pipe.dec_column            dec     -
  pipe.fpc_plane_a_q         fpc     -
  pipe.fpc_plane_b_q         fpc     -
  pipe.evl_row_q             evl     -
  pipe.evl_column            evl     -
  pipe.gather_plane_a_q      gather  -
  pipe.gather_plane_b_q      gather  -
  pipe.out_plane0            out     out_plane0
  pipe.out_plane1            out     out_plane1
  pipe.out_select            out     out_select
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
# Register lookup
# ----------------------------------------------------------------------------
# A flop is named after its register with the bit index and the cell type
# that synthesis appends, e.g. pipe.in_depth_q\[5\]$_DFF_P_. Clones keep the
# register's name ahead of their own suffix.

set register_insts [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [lindex [split [$inst getName] $] 0]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> register index]} {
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
# Exit check
# ----------------------------------------------------------------------------
# Every instance that carries a slice register's name, clones and resized
# cells included, must lie inside the band or spine recorded at placement.
# A resized register may grow east by up to the widest scan flop.

if {$mode eq "check"} {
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

  set growth 1674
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
  exit
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# The bands take the rows that run the full core width, from the south core
# edge up to the SRAM strip.

set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_spans]]

set band_rows {}
foreach y $row_ys {
  set reach [$core xMin]
  foreach span [lsort -integer -index 0 [dict get $row_spans $y]] {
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
# floorplan shares out the edges between the samples' pins.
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

set sample_pin_y {}
for {set sample 0} {$sample < $sample_count} {incr sample} {
  set sum 0
  for {set bit 0} {$bit < 24} {incr bit} {
    set y [pin_y "in_depth\[[expr {24 * $sample + $bit}]\]"]
    if {$y eq ""} {
      utl::error FLW 203 "Pin in_depth\[[expr {24 * $sample + $bit}]\] is not placed."
    }
    incr sum $y
  }
  lappend sample_pin_y [list $sample $sum]
}

set band_of_sample [dict create]
set band 0
foreach pair [lsort -integer -decreasing -index 1 $sample_pin_y] {
  dict set band_of_sample [lindex $pair 0] $band
  incr band
}

# Rank of each depth bit within its sample, from the pins of sample 0
set keyed {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend keyed [list $bit [pin_y "in_depth\[$bit\]"]]
}
set depth_rank [dict create]
set rank 0
foreach pair [lsort -integer -decreasing -index 1 $keyed] {
  dict set depth_rank [lindex $pair 0] $rank
  incr rank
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

# Per stage: the bits of one sample that the netlist holds, ordered for the
# band, and the column pitch. Depth bits of all registers of a stage
# interleave by rank, so each row holds the same bits of every register.
set stage_slots [dict create]
set stage_pitch [dict create]
foreach {register stage width} $sample_registers {
  set pitch 0
  set present [dict create]
  foreach entry [register_bits $register] {
    lassign $entry index inst
    set pitch [expr {max($pitch, [[$inst getMaster] getWidth])}]
    dict set present [expr {$index % $width}] 1
  }
  if {![dict exists $stage_pitch $stage] || [dict get $stage_pitch $stage] < $pitch} {
    dict set stage_pitch $stage $pitch
  }
  foreach bit [lsort -integer [dict keys $present]] {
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

# The slot registers are spread over the whole ingress column, one site short
# of IN, so that their hold buffers and the issue multiplexers are placed
# between them and not stacked at the west edge.
set ingress_span [expr {[dict get $stage_x in] - [dict get $stage_x ing] - $site_width}]
set ingress_columns [expr {([llength [dict get $stage_slots ing]] + $rows_per_band - 1) / $rows_per_band}]
set ingress_pitch [expr {($ingress_span / $ingress_columns / $site_width) * $site_width}]
dict set stage_pitch ing [expr {max([dict get $stage_pitch ing], $ingress_pitch)}]

proc stage_columns {stage} {
  global stage_slots rows_per_band
  return [expr {([llength [dict get $stage_slots $stage]] + $rows_per_band - 1) / $rows_per_band}]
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
  global row_ys row_height site_width core
  set x0 [expr {[$core xMin] + (([$box xMin] - [$core xMin]) / $site_width) * $site_width}]
  foreach y $row_ys {
    if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
      mark $x0 [$box xMax] $y
    }
  }
}

proc free_site {x width y} {
  global occupied site_width row_spans
  if {![dict exists $row_spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $row_spans $y] {
    if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  for {set s $x} {$s < $x + $width} {incr s $site_width} {
    if {[dict exists $occupied "$y $s"]} {
      return 0
    }
  }
  return 1
}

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

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Place one instance at the nearest free sites of its row within 200 sites,
# alternately east and west of the target, or east only.
proc place_bit {inst x y {directions {1 -1}}} {
  global site_width row_orient
  set width [[$inst getMaster] getWidth]
  for {set step 0} {$step <= 200} {incr step} {
    foreach direction $directions {
      set candidate [expr {$x + $direction * $step * $site_width}]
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
  global stage_slots stage_x stage_pitch band_of_sample
  set columns [stage_columns $stage]
  set slot_of_bit [dict create]
  set slot 0
  foreach entry [dict get $stage_slots $stage] {
    lassign $entry key slot_register bit
    if {$slot_register eq $register} {
      dict set slot_of_bit $bit $slot
    }
    incr slot
  }
  foreach entry [register_bits $register] {
    lassign $entry index inst
    set sample [expr {$index / $width}]
    if {![dict exists $band_of_sample $sample]} {
      utl::error FLW 207 "Register $register has bit $index beyond the $width-bit samples."
    }
    set slot [dict get $slot_of_bit [expr {$index % $width}]]
    set x [expr {[dict get $stage_x $stage] + ($slot % $columns) * [dict get $stage_pitch $stage]}]
    place_bit $inst $x [band_row [dict get $band_of_sample $sample] [expr {$slot / $columns}]]
  }
  return [llength [register_bits $register]]
}

# Row nearest to a height
proc nearest_row {y} {
  global row_ys
  set best [lindex $row_ys 0]
  foreach row_y $row_ys {
    if {abs($row_y - $y) < abs($best - $y)} {
      set best $row_y
    }
  }
  return $best
}

# Place the plane registers of one stage in its spine, one site east of the
# stage's sample columns. Returns the spine's bounding box.
proc place_plane_registers {stage registers} {
  global band_rows site_width stage_x stage_pitch row_height
  set x0 [expr {[dict get $stage_x $stage] + [stage_columns $stage] * [dict get $stage_pitch $stage] + $site_width}]

  set spread {}
  set pinned {}
  set pitch 0
  foreach {register port} $registers {
    foreach entry [register_bits $register] {
      lassign $entry index inst
      set pitch [expr {max($pitch, [[$inst getMaster] getWidth])}]
      if {$port eq "-"} {
        lappend spread $inst
      } else {
        set y [pin_y "$port\[$index\]"]
        if {$y eq ""} {
          utl::error FLW 212 "Pin $port\[$index\] is not placed."
        }
        lappend pinned [list $inst $y]
      }
    }
  }

  # Spread over the bands, row-major over as many columns as the height needs
  set row_count [llength $band_rows]
  set columns [expr {max(1, ([llength $spread] + $row_count - 1) / $row_count)}]
  set per_column [expr {max(1, ([llength $spread] + $columns - 1) / $columns)}]
  set slot 0
  foreach inst $spread {
    set row [expr {int(($slot / $columns + 0.5) * $row_count / $per_column)}]
    place_bit $inst [expr {$x0 + ($slot % $columns) * $pitch}] [lindex $band_rows $row]
    incr slot
  }

  # Level with the output pins, several to a row, so east towards the pins
  foreach pair [lsort -integer -decreasing -index 1 $pinned] {
    lassign $pair inst y
    place_bit $inst $x0 [nearest_row [expr {$y - $row_height / 2}]] 1
  }

  set x1 $x0
  set y0 ""
  set y1 ""
  foreach inst [concat $spread [lmap pair $pinned {lindex $pair 0}]] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
    set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
  }
  return [list $x0 $x1 $y0 $y1 [expr {[llength $spread] + [llength $pinned]}]]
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
  lassign [place_plane_registers $stage $registers] x0 x1 y0 y1 count
  dict set spine_boxes $stage [list $x0 $x1 $y0 $y1]
  utl::info FLW 209 "Spine $stage: $count bits in ([um $x0], [um $y0]) to ([um $x1], [um $y1]) um."
}

# ----------------------------------------------------------------------------
# Statistics counters
# ----------------------------------------------------------------------------
# The counters are read only through the register file's read multiplexer,
# so they are placed with the register file, west of tag_ram in the strip:
# 64 bits in columns of counter_rows from counter_top down, tiles first.

set counter_registers {statistics.tiles statistics.spills}
set counter_west  2.0
set counter_top   190.0
set counter_rows  8
set counter_pitch 1.404

if {$mode eq "place"} {
  set slot 0
  set top_row [nearest_row [expr {round($counter_top * 1000)}]]
  foreach register $counter_registers {
    foreach entry [register_bits $register] {
      set inst [lindex $entry 1]
      set offset [expr {round(($counter_west + ($slot / $counter_rows) * $counter_pitch) * 1000)}]
      set x [expr {[$core xMin] + ($offset / $site_width) * $site_width}]
      set row_index [expr {[lsearch -exact $row_ys $top_row] - ($slot % $counter_rows)}]
      place_bit $inst $x [lindex $row_ys $row_index]
      incr slot
    }
  }
  utl::info FLW 213 "Placed $slot statistics counter bits west of tag_ram from y = $counter_top um down."
}

# ----------------------------------------------------------------------------
# Report and records
# ----------------------------------------------------------------------------

puts [format "  %-8s %10s %8s" stage x_um columns]
dict for {stage x} $stage_x {
  puts [format "  %-8s %10s %8d" $stage [um $x] [stage_columns $stage]]
}

# Band and spine boxes for the exit check
set geometry [open $flow_dir/slices.tsv w]
dict for {sample band} $band_of_sample {
  set top [expr {[band_row $band 0] + $row_height}]
  set bottom [band_row $band [band_last_row $band]]
  puts $geometry "band\t$sample\t$band\t$bottom\t$top"
}
dict for {stage box} $spine_boxes {
  puts $geometry "spine\t$stage\t[join $box \t]"
}
close $geometry

write_db $flow_dir/3_2_slices.odb
