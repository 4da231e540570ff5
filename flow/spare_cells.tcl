# ============================================================================
# spare_cells.tcl
# Spare cell groups for metal-only ECOs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Group mix
# ----------------------------------------------------------------------------
# Two rows of abutting cells, lower row first. The kit has no MUX2, so the
# AO22x1 and the INVx1 beside it make the multiplexer. One TIELOx1 holds
# every input of its group through the net ${group}_tie. A net may not share
# its name with an instance in the written netlist, hence tielo for the cell.
set lower_row {
  flop  SDFHx1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  inv_1 INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  inv_3 INVx2_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}
set upper_row {
  nand2_1 NAND2x1_ASAP7_75t_L
  nand2_2 NAND2x2_ASAP7_75t_L
  nor2_1  NOR2x1_ASAP7_75t_L
  nor2_2  NOR2x2_ASAP7_75t_L
  aoi21   AOI21x1_ASAP7_75t_L
  oai21   OAI21x1_ASAP7_75t_L
  inv_2   INVx1_ASAP7_75t_L
}

proc row_width {cells} {
  set width 0
  foreach {role master_name} $cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 975 "Spare cell master $master_name not found"
    }
    incr width [$master getWidth]
  }
  return $width
}

set group_width [expr {max([row_width $lower_row], [row_width $upper_row])}]

# ----------------------------------------------------------------------------
# Free row stretches
# ----------------------------------------------------------------------------
# Rows are keyed by their lower edge, each with the stretches that no fixed
# cell or blockage covers, widened to whole sites. The rows are already cut
# at the macro halos. Two sets are kept: one clear of every blockage, and
# one that leaves the soft blockages of the staging channels open.
set row_height [[[[ord::get_db] findMaster INVx1_ASAP7_75t_L] getSite] getHeight]

proc cut_box {rows box} {
  set core       [[ord::get_db_block] getCoreArea]
  set site       [[[ord::get_db] findMaster INVx1_ASAP7_75t_L] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign $box x0 y0 x1 y1
  set from [expr {$x0 - ($x0 - [$core xMin]) % $site_width}]
  set to   [expr {$x1 + ($site_width - ($x1 - [$core xMin]) % $site_width) % $site_width}]
  for {set y [expr {$y0 - ($y0 - [$core yMin]) % $row_height}]} {$y < $y1} {incr y $row_height} {
    if {![dict exists $rows $y]} {
      continue
    }
    set kept {}
    foreach stretch [dict get $rows $y] {
      lassign $stretch start end
      if {$to <= $start || $from >= $end} {
        lappend kept $stretch
        continue
      }
      if {$from > $start} {
        lappend kept [list $start $from]
      }
      if {$to < $end} {
        lappend kept [list $to $end]
      }
    }
    dict set rows $y $kept
  }
  return $rows
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set open_rows {}
set orients   {}
foreach row [$block getRows] {
  lassign [box_of $row] x0 y0 x1 y1
  dict lappend open_rows $y0 [list $x0 $x1]
  dict set orients $y0 [$row getOrient]
}
foreach y [dict keys $open_rows] {
  dict set open_rows $y [lsort -integer -index 0 [dict get $open_rows $y]]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set open_rows [cut_box $open_rows [box_of $inst]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set open_rows [cut_box $open_rows [box_of $blockage]]
  }
}
set free_rows $open_rows
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set free_rows [cut_box $free_rows [box_of $blockage]]
  }
}

# ----------------------------------------------------------------------------
# Spot search
# ----------------------------------------------------------------------------
# The spot nearest a point, by Manhattan distance from the group's centre,
# where two free stretches one above the other hold the group and the centre
# stays inside the point's grid cell. Returns {x y} or nothing.
proc nearest_spot {rows width point_x point_y cell} {
  set site       [[[ord::get_db] findMaster INVx1_ASAP7_75t_L] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin     [[[ord::get_db_block] getCoreArea] xMin]
  lassign $cell left bottom right top

  set best     {}
  set distance inf
  foreach y [dict keys $rows] {
    set above [expr {$y + $row_height}]
    set rise  [expr {abs($above - $point_y)}]
    if {![dict exists $rows $above] || $above < $bottom || $above > $top || $rise >= $distance} {
      continue
    }
    foreach lower [dict get $rows $y] {
      foreach upper [dict get $rows $above] {
        set start [expr {max([lindex $lower 0], [lindex $upper 0])}]
        set end   [expr {min([lindex $lower 1], [lindex $upper 1]) - $width}]
        set x     [expr {min(max($point_x - $width / 2, $start), $end)}]
        set x     [expr {$x - ($x - $origin) % $site_width}]
        if {$x < $start} {
          incr x $site_width
        }
        set center_x [expr {$x + $width / 2}]
        if {$x > $end || $center_x < $left || $center_x > $right} {
          continue
        }
        set here [expr {abs($center_x - $point_x) + $rise}]
        if {$here < $distance} {
          set best     [list $x $y]
          set distance $here
        }
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
proc place_row {group x y orient cells tie_net} {
  foreach {role master_name} $cells {
    set master [[ord::get_db] findMaster $master_name]
    set inst   [odb::dbInst_create [ord::get_db_block] $master ${group}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || ($role eq "tielo" && [$iterm isOutputSignal])} {
        $iterm connect $tie_net
      }
    }
    incr x [$master getWidth]
  }
}

# A 15 um pitch puts every point of the core within 15 um of a grid point,
# which keeps an ECO's wire to about 28 ps at SS. The core is split into
# equal cells no larger than the pitch, with a target point at each centre.
# A cell that is all macro, halo or blockage gets its group inside a staging
# channel's soft blockage if it can, because the channels hold the staging
# bus buffers and the macros' hold buffers, and a group with no wires takes
# none of the tracks that the blockage keeps free.
set pitch   [expr {15.0 * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set lines   [expr {int(ceil([$core dy] / $pitch))}]

set groups     0
set in_channel 0
set skipped    0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set cell [list [expr {[$core xMin] + $column * [$core dx] / $columns}] \
                   [expr {[$core yMin] + $line * [$core dy] / $lines}] \
                   [expr {[$core xMin] + ($column + 1) * [$core dx] / $columns}] \
                   [expr {[$core yMin] + ($line + 1) * [$core dy] / $lines}]]
    lassign $cell left bottom right top
    set point_x [expr {($left + $right) / 2}]
    set point_y [expr {($bottom + $top) / 2}]

    set spot [nearest_spot $free_rows $group_width $point_x $point_y $cell]
    if {![llength $spot]} {
      set spot [nearest_spot $open_rows $group_width $point_x $point_y $cell]
      if {![llength $spot]} {
        incr skipped
        continue
      }
      incr in_channel
    }
    lassign $spot x y

    set group   [format spare_g%03d $groups]
    set above   [expr {$y + $row_height}]
    set tie_net [odb::dbNet_create $block ${group}_tie]
    place_row $group $x $y [dict get $orients $y] $lower_row $tie_net
    place_row $group $x $above [dict get $orients $above] $upper_row $tie_net

    set taken     [list $x $y [expr {$x + $group_width}] [expr {$above + $row_height}]]
    set free_rows [cut_box $free_rows $taken]
    set open_rows [cut_box $open_rows $taken]
    incr groups
  }
}

# ----------------------------------------------------------------------------
# Supplies, dont_touch and summary
# ----------------------------------------------------------------------------
# global_connect skips a dont_touch cell, so the spares are joined to their
# supplies first.
global_connect

set cells 0
set area  0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 976 [format "Spare cells: %d groups (%d in staging channels), %d cells, %.1f um2" \
                     $groups $in_channel $cells $area]
utl::info FLW 977 "Spare cells: $skipped of [expr {$columns * $lines}] grid points skipped, their cells all macro or halo"
