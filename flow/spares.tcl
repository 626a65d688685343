# ============================================================================
# spares.tcl : spare gate and flop clusters for metal-only fixes
# ============================================================================
# Sourced by place.tcl after the tie repair, before global placement.

set spare_block [ord::get_db_block]
set spare_core  [$spare_block getCoreArea]
set spare_dbu   [$spare_block getDbUnitsPerMicron]
set spare_site  [[lindex [$spare_block getRows] 0] getSite]
set site_width  [$spare_site getWidth]
set row_height  [$spare_site getHeight]

# ----------------------------------------------------------------------------
# Cluster contents and spacing
# ----------------------------------------------------------------------------
# Kind, master and count of each cluster. One tie cell holds every input of
# its cluster low, the clock and scan pins of the flops included.

set spare_kinds {
  flop   SDFHx1_ASAP7_75t_L   4
  xor    XOR2x1_ASAP7_75t_L   1
  aoi22  AOI22x1_ASAP7_75t_L  1
  oai22  OAI22x1_ASAP7_75t_L  1
  aoi21  AOI21x1_ASAP7_75t_L  1
  oai21  OAI21x1_ASAP7_75t_L  1
  nand   NAND2x1_ASAP7_75t_L  3
  nor    NOR2x1_ASAP7_75t_L   3
  buf    BUFx2_ASAP7_75t_L    2
  inv    INVx1_ASAP7_75t_L    4
}
set spare_tie_master TIELOx1_ASAP7_75t_L

# A 6 x 8 grid gives a pitch of about 27 um, so a point midway between four
# clusters lies about 19 um from each. Clusters whose grid point falls in a
# macro move to the nearest free core, and further clusters fill what is
# then left beyond spare_fill_reach.
set spare_columns    6
set spare_rows       8
set spare_reach      25.0
set spare_fill_reach 21.0
set spare_merge      12.0
set spare_halo       2.0

proc spare_um {value} {
  return [expr {$value / double($::spare_dbu)}]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Macros with their halo and hard blockages, in DBU

set spare_keep_outs {}
set halo [expr {round($spare_halo * $spare_dbu)}]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$spare_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend spare_keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Inside a keep-out, or within margin of one
proc spare_blocked {x y {margin 0}} {
  foreach box $::spare_keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# Points of the core on a lattice of step um that no keep-out covers
proc spare_open_points {step} {
  global spare_core spare_dbu
  set points {}
  set pitch [expr {round($step * $spare_dbu)}]
  for {set x [expr {[$spare_core xMin] + $pitch / 2}]} {$x < [$spare_core xMax]} {incr x $pitch} {
    for {set y [expr {[$spare_core yMin] + $pitch / 2}]} {$y < [$spare_core yMax]} {incr y $pitch} {
      if {![spare_blocked $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc spare_distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Worst distance from any point to its nearest centre, and that point
proc spare_worst_point {points centres} {
  set worst 0
  set worst_point ""
  foreach point $points {
    set nearest ""
    foreach centre $centres {
      set distance [spare_distance $point $centre]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point $point
    }
  }
  return [list $worst $worst_point]
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------

set open_points [spare_open_points 1.0]
set margin [expr {round(3.0 * $spare_dbu)}]
set core_width  [expr {[$spare_core xMax] - [$spare_core xMin]}]
set core_height [expr {[$spare_core yMax] - [$spare_core yMin]}]

set centres {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set point [list [expr {round([$spare_core xMin] + ($column + 0.5) * $core_width / $spare_columns)}] \
                    [expr {round([$spare_core yMin] + ($row + 0.5) * $core_height / $spare_rows)}]]

    # Off a macro to the nearest point with room around it
    if {[spare_blocked {*}$point $margin]} {
      set best ""
      foreach candidate $open_points {
        if {[spare_blocked {*}$candidate $margin]} {
          continue
        }
        set distance [spare_distance $point $candidate]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $candidate]
        }
      }
      set point [lindex $best 1]
    }

    set merged 0
    foreach centre $centres {
      if {[spare_distance $point $centre] < $spare_merge * $spare_dbu} {
        set merged 1
      }
    }
    if {!$merged} {
      lappend centres $point
    }
  }
}
set grid_clusters [llength $centres]

# Top up the pin channels and corners that the grid left uncovered
set sample_points [spare_open_points 2.0]
for {set added 0} {$added < 16} {incr added} {
  lassign [spare_worst_point $sample_points $centres] worst point
  if {$worst <= $spare_fill_reach * $spare_dbu} {
    break
  }
  lappend centres $point
}
utl::info FLW 340 "Spare clusters: $grid_clusters from the grid, [expr {[llength $centres] - $grid_clusters}] added for coverage."

# ----------------------------------------------------------------------------
# Site map
# ----------------------------------------------------------------------------

set spare_row_spans [dict create]
set spare_row_orient [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend spare_row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set spare_row_orient [$box yMin] [$row getOrient]
}
set spare_row_ys [lsort -integer [dict keys $spare_row_spans]]

set spare_occupied [dict create]

proc spare_mark {x0 x1 y0 y1} {
  global spare_occupied spare_row_ys row_height site_width spare_core
  set x0 [expr {[$spare_core xMin] + (($x0 - [$spare_core xMin]) / $site_width) * $site_width}]
  foreach y $spare_row_ys {
    if {$y + $row_height > $y0 && $y < $y1} {
      for {set x $x0} {$x < $x1} {incr x $site_width} {
        dict set spare_occupied "$y $x" 1
      }
    }
  }
}

proc spare_free {x width y} {
  global spare_occupied spare_row_spans site_width
  set inside 0
  foreach span [dict get $spare_row_spans $y] {
    if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  for {set s $x} {$s < $x + $width} {incr s $site_width} {
    if {[dict exists $spare_occupied "$y $s"]} {
      return 0
    }
  }
  return 1
}

foreach inst [$spare_block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    spare_mark [$box xMin] [$box xMax] [$box yMin] [$box yMax]
  }
}
foreach box $spare_keep_outs {
  lassign $box x0 y0 x1 y1
  spare_mark $x0 $x1 $y0 $y1
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Nearest free sites to (x, y) within six rows and 200 sites either way,
# by Manhattan distance from the cell's centre. FIRM is written as FIXED in
# DEF, and neither the placer nor repair moves such a cell.
proc spare_place {inst x y} {
  global spare_row_ys spare_row_orient site_width row_height spare_core
  set width [[$inst getMaster] getWidth]
  set left [expr {[$spare_core xMin] + (($x - $width / 2 - [$spare_core xMin]) / $site_width) * $site_width}]
  set best ""
  foreach row_y $spare_row_ys {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > 6 * $row_height} {
      continue
    }
    for {set step 0} {$step <= 200} {incr step} {
      set found 0
      foreach candidate [list [expr {$left + $step * $site_width}] [expr {$left - $step * $site_width}]] {
        if {[spare_free $candidate $width $row_y]} {
          set cost [expr {abs($candidate + $width / 2 - $x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $candidate $row_y]
          }
          set found 1
        }
      }
      if {$found} {
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 341 "No free sites for [$inst getName] near ([spare_um $x], [spare_um $y]) um."
  }
  lassign $best cost left row_y
  $inst setOrient [dict get $spare_row_orient $row_y]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  spare_mark $left [expr {$left + $width}] $row_y [expr {$row_y + $row_height}]
}

set spare_db  [ord::get_db]
set tie_master [$spare_db findMaster $spare_tie_master]
set spare_count 0
set spare_area  0.0
set cluster 0
foreach centre [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $centres]] {
  set prefix [format spare_%02d $cluster]

  # Tie cell at the centre, the largest cells nearest to it
  set tie [odb::dbInst_create $spare_block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $spare_block ${prefix}_low]
  [$tie findITerm L] connect $low
  spare_place $tie {*}$centre

  foreach {kind master_name count} $spare_kinds {
    set master [$spare_db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $spare_block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      spare_place $inst {*}$centre
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($spare_dbu * $spare_dbu)}]
    }
  }
  incr cluster
}

# Supplies first, since global_connect passes over a dont_touch cell. The
# mark keeps the spares and their tie nets from repair, buffering and tie
# splitting in every later stage.
global_connect
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$spare_block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Measured from the placed clusters: the centre of each cluster's cells

set placed_centres {}
for {set index 0} {$index < $cluster} {incr index} {
  set xs {}
  set ys {}
  foreach inst [$spare_block getInsts] {
    if {[string match [format spare_%02d_* $index] [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  lappend placed_centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
lassign [spare_worst_point [spare_open_points 1.0] $placed_centres] worst point
utl::info FLW 342 [format "Spare cells: %d in %d clusters, %.1f um2 with %d tie cells; every open core point within %.1f um of a cluster, the worst at (%.1f, %.1f) um." \
  $spare_count $cluster $spare_area $cluster [spare_um $worst] [spare_um [lindex $point 0]] [spare_um [lindex $point 1]]]
if {$worst > $spare_reach * $spare_dbu} {
  utl::error FLW 343 [format "A core point lies %.1f um from the nearest spare cluster." [spare_um $worst]]
}
