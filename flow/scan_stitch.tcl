# ============================================================================
# scan_stitch.tcl
# Scan chain stitching by location after placement
# ============================================================================

# Flops in one region, as {x y name} in DBU, ordered in horizontal bands that
# alternate direction.
proc scan_serpentine {points bands from_top from_east} {
  set low  [tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]]
  set high [tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]]
  set band_height [expr {max(1.0, double($high - $low) / $bands)}]

  set rows [lrepeat $bands {}]
  foreach point $points {
    set band [expr {min($bands - 1, int(([lindex $point 1] - $low) / $band_height))}]
    lset rows $band [concat [lindex $rows $band] [list $point]]
  }
  if {$from_top} {
    set rows [lreverse $rows]
  }

  set order {}
  set eastward [expr {!$from_east}]
  foreach row $rows {
    set row [lsort -index 2 $row]
    set row [lsort -integer -index 1 $row]
    set row [lsort -integer -index 0 $row]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Manhattan length from the input port through the flops to the output port
proc scan_wire {order input output} {
  set wire     0
  set previous $input
  foreach point [concat $order [list $output]] {
    incr wire [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
    set previous $point
  }
  return $wire
}

# The shortest serpentine of a set of points between two ends, over
# horizontal and upright bands from each corner. With no band count given,
# bands are about 2 um high.
proc best_serpentine {points input output bands_limit} {
  set best {}
  foreach upright {0 1} {
    set swapped $points
    set ends    [list $input $output]
    if {$upright} {
      set swapped [lmap point $points {list [lindex $point 1] [lindex $point 0] {*}[lrange $point 2 end]}]
      set ends    [list [lreverse $input] [lreverse $output]]
    }
    if {$bands_limit} {
      set counts {}
      for {set bands 1} {$bands <= $bands_limit} {incr bands} {
        lappend counts $bands
      }
    } else {
      set height  [expr {[tcl::mathfunc::max {*}[lmap point $swapped {lindex $point 1}]] - \
                         [tcl::mathfunc::min {*}[lmap point $swapped {lindex $point 1}]]}]
      set nominal [expr {max(1, round($height / (2.0 * [[ord::get_db_block] getDbUnitsPerMicron])))}]
      set counts  [list $nominal [expr {$nominal + 1}]]
    }
    foreach bands $counts {
      foreach from_top {0 1} {
        foreach from_east {0 1} {
          set order [scan_serpentine $swapped $bands $from_top $from_east]
          set wire  [scan_wire $order {*}$ends]
          if {![llength $best] || $wire < [lindex $best 0]} {
            if {$upright} {
              set order [lmap point $order {list [lindex $point 1] [lindex $point 0] {*}[lrange $point 2 end]}]
            }
            set best [list $wire $order]
          }
        }
      }
    }
  }
  return [lindex $best 1]
}

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Scan flops and ports
# ============================================================================
# Spare flops stay off the chains, with every input tied low.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 960 "Scan flop [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                      [expr {([$box yMin] + [$box yMax]) / 2}] \
                      [$inst getName]]
}
set flop_count [llength $flops]

# No chain ends on a synchronizer stage, so that no scan output comes from a
# flop that samples the asynchronous rst_n or directly follows one that does.
set synchronizer {}
foreach flop $flops {
  if {[string match {u_reset.sync_stage*} [lindex $flop 2]]} {
    lappend synchronizer [lindex $flop 2]
  }
}
if {[llength $synchronizer] != 2} {
  utl::error FLW 961 "Expected 2 reset synchronizer flops, found [llength $synchronizer]"
}

set chains      16
set scan_enable [[$block findBTerm scan_en] getNet]
set ports       {}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach direction {in out} {
    set port [$block findBTerm "scan_${direction}\[$chain\]"]
    if {$port eq "NULL"} {
      utl::error FLW 962 "Port scan_${direction}\[$chain\] not found"
    }
    lassign [$port getFirstPinLocation] placed x y
    if {!$placed} {
      utl::error FLW 962 "Port scan_${direction}\[$chain\] is not placed"
    }
    dict set ports $chain $direction [list $x $y]
  }
}

# ============================================================================
# Regions and order
# ============================================================================
source $::env(PROJECT_FLOW)/clock_groups.tcl
set ::macro_boxes    [macro_boxes]
set register_groups [register_groups]

# Four columns of equal count by x, then four rows of equal count by y in
# each column. Region r feeds chain r, so chain 0 is the south-west corner.
set columns 4
set rows    4

set flops [lsort -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set chain_order {}
for {set column 0} {$column < $columns} {incr column} {
  set first  [expr {$flop_count * $column / $columns}]
  set last   [expr {$flop_count * ($column + 1) / $columns - 1}]
  set strip  [lsort -index 2 [lrange $flops $first $last]]
  set strip  [lsort -integer -index 0 $strip]
  set strip  [lsort -integer -index 1 $strip]
  set length [llength $strip]

  for {set row 0} {$row < $rows} {incr row} {
    set chain  [expr {$column * $rows + $row}]
    set region [lrange $strip [expr {$length * $row / $rows}] [expr {$length * ($row + 1) / $rows - 1}]]
    set input  [dict get $ports $chain in]
    set output [dict get $ports $chain out]

    # Register groups in serpentine order of their centers, and each group's
    # registers in serpentine order from the previous group's end. A link
    # between two groups' registers needs hold delay in shift mode, because
    # their clock paths part at the root and the derates count on both.
    set members {}
    foreach point $region {
      set name [lindex $point 2]
      set group [expr {[dict exists $register_groups $name] ? [dict get $register_groups $name] : "none"}]
      dict lappend members $group $point
    }
    set centers {}
    dict for {group points} $members {
      set count [llength $points]
      lappend centers [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
                            [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}] $group]
    }
    set centers [lsort -index 2 $centers]
    set order [best_serpentine $centers $input $output [expr {max(1, min(6, [llength $centers]))}]]

    set sequence {}
    set previous $input
    for {set index 0} {$index < [llength $order]} {incr index} {
      set next [expr {$index + 1 < [llength $order] ? [lrange [lindex $order [expr {$index + 1}]] 0 1] : $output}]
      set points [lsort -index 2 [dict get $members [lindex $order $index 2]]]
      set part [best_serpentine $points $previous $next 0]
      lappend sequence {*}$part
      set previous [lrange [lindex $part end] 0 1]
    }
    set names [lmap point $sequence {lindex $point 2}]

    # synchronizer stage at the end swapped with the nearest other flop
    set last [lindex $names end]
    if {$last in $synchronizer} {
      set inner [expr {[lindex $names end-1] in $synchronizer ? "end-2" : "end-1"}]
      set names [lreplace $names end end [lindex $names $inner]]
      set names [lreplace $names $inner $inner $last]
    }
    dict set chain_order $chain $names
  }
}

# ============================================================================
# Stitching
# ============================================================================
set old_nets {}
dict for {chain names} $chain_order {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach name $names {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      dict set old_nets [[$scan_input getNet] getName] 1
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      utl::error FLW 964 "Scan flop $name has no net on its QN pin"
    }
  }

  # The tie cell that held scan_out low drives nothing else and is removed.
  set port     [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]] || ![$iterm isOutputSignal]} {
        utl::error FLW 963 "scan_out\[$chain\] drives [$tie getName], which is not its tie cell"
      }
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
    $port disconnect
    odb::dbNet_destroy $port_net
  }
  if {[llength [$previous getBTerms]]} {
    utl::error FLW 964 "Last flop [lindex $names end] already drives a port"
  }
  $port connect $previous
}

# A buffer that fed only the placeholder scan input now drives nothing.
set dead_buffers 0
foreach net_name [dict keys $old_nets] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  set buffer [$driver getInst]
  if {[$driver isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr dead_buffers
  }
}

# ============================================================================
# Checks
# ============================================================================
# Each chain is walked again from its input port through the netlist, so the
# check does not trust the order that was meant.
set seen       {}
set total_wire 0
set lengths    {}
dict for {chain names} $chain_order {
  set net      [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {"scan_out\[$chain\]" in [lmap port [$net getBTerms] {$port getName}] && ![llength $loads]} {
      break
    }
    if {[llength $loads] != 1} {
      utl::error FLW 965 "Chain $chain: [$net getName] feeds [llength $loads] scan inputs at position $position"
    }
    set name [lindex $loads 0]
    if {$name ne [lindex $names $position]} {
      utl::error FLW 965 "Chain $chain: $name at position $position, [lindex $names $position] expected"
    }
    if {[dict exists $seen $name]} {
      utl::error FLW 965 "Chain $chain: $name is already on chain [dict get $seen $name]"
    }
    dict set seen $name $chain
    set inst [$block findInst $name]
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      utl::error FLW 965 "Chain $chain: $name has no scan_en on its SE pin"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 965 "Chain $chain: $name has no net on its QN pin"
    }
    incr position
  }

  set last [lindex $names end]
  if {$position != [llength $names] || $position == 0} {
    utl::error FLW 966 "Chain $chain reaches scan_out\[$chain\] after $position of [llength $names] flops"
  }
  if {$last in $synchronizer} {
    utl::error FLW 966 "Chain $chain ends on the reset synchronizer flop $last"
  }

  set points {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set wire [expr {[scan_wire $points [dict get $ports $chain in] [dict get $ports $chain out]] / double($micron)}]
  set total_wire [expr {$total_wire + $wire}]
  lappend lengths $position
  utl::info FLW 967 [format "chain %2d  length %4d  wire %7.1f um  first %s  last %s" \
                       $chain $position $wire [lindex $names 0] $last]
}

if {[dict size $seen] != $flop_count} {
  utl::error FLW 968 "[expr {$flop_count - [dict size $seen]}] of $flop_count scan flops are on no chain"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  utl::error FLW 968 "Chain lengths range from $shortest to $longest"
}
utl::info FLW 969 [format "Scan stitch: %d chains, %d flops, %d to %d long, wire %.0f um, %d buffers removed" \
                     $chains $flop_count $shortest $longest $total_wire $dead_buffers]

# ============================================================================
# Chain file
# ============================================================================
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "scan_chains.txt"}]
set stream     [open $chain_file w]
dict for {chain names} $chain_order {
  set position 0
  foreach name $names {
    puts $stream "$chain $position $name"
    incr position
  }
}
close $stream
