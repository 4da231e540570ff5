# ============================================================================
# floorplan.tcl
# Macro, keep-out and pin placement for squall_cfg
# ============================================================================

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of one macro master whose name matches a pattern, by name.
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    utl::error FLW 910 "No $master_name matches $pattern"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Locked macro at a lower-left corner in microns. place_macro snaps the macro
# so that its M4 pins lie on track, which can push it up to half a track past
# the core edge; it is then moved back by whole tracks.
proc place_at {inst x y orientation} {
  set core  [[ord::get_db_block] getCoreArea]
  set track 0.048
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box     [$inst getBBox]
    set over_x  [expr {max(0, [$box xMax] - [$core xMax])}]
    set over_y  [expr {max(0, [$box yMax] - [$core yMax])}]
    set under_x [expr {max(0, [$core xMin] - [$box xMin])}]
    set under_y [expr {max(0, [$core yMin] - [$box yMin])}]
    if {$over_x + $over_y + $under_x + $under_y == 0} {
      return
    }
    set x [expr {$x + ($under_x > 0 ? $track : 0) - ($over_x > 0 ? $track : 0)}]
    set y [expr {$y + ($under_y > 0 ? $track : 0) - ($over_y > 0 ? $track : 0)}]
  }
  utl::error FLW 912 "[$inst getName] does not fit inside the core at its place"
}

# Soft placement blockage: global placement keeps out, legalization may not.
proc add_soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
                  [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $blockage setSoft
}

# Removes the rows inside a box, in whole sites, before tap cells go in.
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [to_dbu $x0] || [$box xMin] >= [to_dbu $x1] ||
        [$box yMax] <= [to_dbu $y0] || [$box yMin] >= [to_dbu $y1]} {
      continue
    }
    set site       [$row getSite]
    set site_width [$site getWidth]
    set name       [$row getName]
    set orient     [$row getOrient]
    set direction  [$row getDirection]
    set count      [$row getSiteCount]
    set west       [expr {max(0, ([to_dbu $x0] - [$box xMin]) / $site_width)}]
    set east_start [expr {min($count, ([to_dbu $x1] - [$box xMin] + $site_width - 1) / $site_width)}]
    set x          [$box xMin]
    set y          [$box yMin]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient $direction $west $site_width
    }
    if {$east_start < $count} {
      odb::dbRow_create $block ${name}_e $site [expr {$x + $east_start * $site_width}] $y \
        $orient $direction [expr {$count - $east_start}] $site_width
    }
  }
}

# Port names matching a pattern, buses in bit order.
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0    [to_um [$core xMin]]
set core_y0    [to_um [$core yMin]]
set core_x1    [to_um [$core xMax]]
set core_y1    [to_um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]

# ============================================================================
# Macros
# ============================================================================
set staging  [find_macros fakeram_256x64     {^u_staging[./]u_sram_[ab][0-9][./]u_macro$}]
set mask     [find_macros fakeram_256x64     {^u_mask_store[./]}]
set row_sram [find_macros fakeregfile_128x64 {^u_row_writer_[0-7][./]}]

if {[llength $staging] != 6 || [llength $mask] != 1 || [llength $row_sram] != 8} {
  utl::error FLW 911 "Expected 6 staging, 1 mask and 8 row macros, found\
    [llength $staging], [llength $mask] and [llength $row_sram]"
}

set ram_master     [[lindex $staging 0] getMaster]
set ram_width      [to_um [$ram_master getWidth]]
set ram_height     [to_um [$ram_master getHeight]]
set regfile_height [to_um [[[lindex $row_sram 0] getMaster] getHeight]]
set regfile_width  [to_um [[[lindex $row_sram 0] getMaster] getWidth]]

# ----------------------------------------------------------------------------
# Row macros and mask macro
# ----------------------------------------------------------------------------
# The core is cut into four columns, one for each north row and the south
# row below it. Row N is flush north in column N (0 to 3), and row N + 4 is
# flush south in the same column, mirrored about x. The mask macro sits on
# the column line between rows 1 and 2, which leaves the pins of the mask
# macro and of row 2 an eighth of the core width less 12.5 um of open core
# (15 um at this outline).
set column_width [expr {$core_width / 4.0}]
set row_x {}
foreach inst $row_sram {
  regexp {u_row_writer_([0-7])} [$inst getName] -> row
  set column [expr {$row % 4}]
  set x [expr {$core_x0 + ($column + 0.5) * $column_width - $regfile_width / 2.0}]
  if {$row < 4} {
    place_at $inst $x [expr {$core_y1 - $regfile_height}] R0
  } else {
    place_at $inst $x $core_y0 MX
  }
  dict set row_x $row $x
}

set mask_x [expr {$core_x0 + $core_width / 2.0 - $ram_width / 2.0}]
set mask_y [expr {$core_y1 - $ram_height}]
place_at [lindex $mask 0] $mask_x $mask_y R0

# ----------------------------------------------------------------------------
# Staging macros
# ----------------------------------------------------------------------------
# Three back-to-back pairs (a0 b0, a1 b1, a2 b2) east of the core center. The
# west macro of a pair keeps its pins west (N) and the east one faces east
# (FN), so every pin side opens onto a channel. The channel between the first
# two pairs is centred on the core, where the clock root and the verify-error
# OR stage go, and the east edge leaves at least one channel width. The band
# sits midway between the south row macros and the mask macro.
set channel    12.0
set pair_width [expr {2.0 * $ram_width}]
set center_x   [expr {$core_x0 + $core_width / 2.0}]
set band_y     [expr {($core_y0 + $regfile_height + $mask_y - $ram_height) / 2.0}]

set east_gap [expr {$core_x1 - ($center_x + $channel / 2.0 + $channel + 2.0 * $pair_width)}]
if {$east_gap < $channel} {
  utl::error FLW 913 "The staging band leaves [format %.1f $east_gap] um at the east edge"
}

set staging_a [lrange $staging 0 2]
set staging_b [lrange $staging 3 5]
set staging_x {}
for {set pair 0} {$pair < 3} {incr pair} {
  set x [expr {$center_x + $channel / 2.0 + ($pair - 1) * ($pair_width + $channel)}]
  place_at [lindex $staging_a $pair] $x $band_y R0
  place_at [lindex $staging_b $pair] [expr {$x + $ram_width}] $band_y MY
  lappend staging_x $x
}

# ============================================================================
# Keep-outs
# ============================================================================
# Rows are cut around every macro by the tap cell step (MACRO_ROWS_HALO_X/Y).
# A gap under 10 um between two macros stacked in y holds only short rows
# that are hard to reach, so its rows go too. Hard placement blockages would
# not do: the tap cell step ignores them and the detailed placer then finds
# taps inside.
set macros [concat $staging $mask $row_sram]
foreach lower $macros {
  foreach upper $macros {
    set low  [$lower getBBox]
    set high [$upper getBBox]
    set gap  [to_um [expr {[$high yMin] - [$low yMax]}]]
    set x0   [to_um [expr {max([$low xMin], [$high xMin])}]]
    set x1   [to_um [expr {min([$low xMax], [$high xMax])}]]
    if {$gap > 0 && $gap < 10.0 && $x1 > $x0} {
      cut_rows_in $x0 [to_um [$low yMax]] $x1 [to_um [$high yMin]]
    }
  }
}

# Logic in the staging channels leaves global routing short of tracks at
# their mouths, so global placement keeps the channels free, and the staging
# control and read mux sit at the mouths. The channel at the core center
# keeps a 6 um strip down its middle for the verify-error OR stage and the
# clock root. A partial blockage would not do: the detailed placer treats it
# as a hard one.
set band_top [expr {$band_y + $ram_height}]
set strip    [expr {($channel - 6.0) / 2.0}]
foreach x $staging_x {
  if {$x == [lindex $staging_x 1]} {
    add_soft_blockage [expr {$x - $channel}] $band_y [expr {$x - $channel + $strip}] $band_top
    add_soft_blockage [expr {$x - $strip}] $band_y $x $band_top
  } else {
    add_soft_blockage [expr {$x - $channel}] $band_y $x $band_top
  }
}
set east_x [expr {[lindex $staging_x end] + $pair_width}]
add_soft_blockage $east_x $band_y [expr {$east_x + $channel}] $band_top

# ============================================================================
# Pins
# ============================================================================
# Pins are spread evenly over a stretch of one edge, in name order, so that
# buses keep their bit order.
proc spread_pins {names edge from to} {
  set die   [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along];                  set layer M4 }
      north { set location [list $along [to_um [$die yMax]]]; set layer M5 }
      south { set location [list $along 0];                  set layer M5 }
    }
    set size [expr {$layer eq "M4" ? {0.084 0.024} : {0.024 0.084}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set die_height [to_um [$die yMax]]
set middle     [expr {$die_height / 2.0}]

# Every pin is snapped to its track, which place_pin reports one by one.
suppress_message PPL 70

# West edge: clocks and reset at the middle, packet and key above, status
# and scan below.
spread_pins {cfg_clk scan_clk rst_n} west [expr {$middle - 1.5}] [expr {$middle + 1.5}]
spread_pins [concat [port_names {^pkt_}] [port_names {^key_}]] west [expr {$middle + 4}] [expr {$die_height - 4}]
spread_pins [concat [port_names {^sts_}] [port_names {^scan_(en|mode|in|out)}]] west 4 [expr {$middle - 4}]

# Row pins over their macro's column, rows 0 to 3 north and 4 to 7 south.
for {set row 0} {$row < 8} {incr row} {
  set center [expr {[dict get $row_x $row] + $regfile_width / 2.0}]
  set reach  [expr {$column_width / 2.0 - 1.0}]
  set edge   [expr {$row < 4 ? "north" : "south"}]
  spread_pins [port_names "^row${row}_"] $edge [expr {$center - $reach}] [expr {$center + $reach}]
}

unsuppress_message PPL 70

# Fixed pins are kept by the flow's own pin placement step.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
