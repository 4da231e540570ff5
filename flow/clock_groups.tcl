# ============================================================================
# clock_groups.tcl
# Register groups of the clock tree, by location
# ============================================================================

# A gate over several hundred registers is cloned, and the root's registers
# are grouped, each copy or group taking at most 96 registers of a compact
# area split at the median along the longer side. The tree stage builds the
# groups, and scan stitching orders each chain by the same groups.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]

  # Ties are broken by pin name. Sorted by the handle, they followed the
  # memory addresses, and two builds of one commit split groups differently.
  set named  [lsort -index 0 [lmap sink $sinks {list [[lindex $sink 0] getName] $sink}]]
  set sorted [lsort -integer -index $axis [lmap pair $named {lindex $pair 1}]]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

# A group with registers on both sides of a macro gets its gate or buffer on
# one side and its subtree's first buffer on the other, and the router takes
# that wire round the macro, whose obstructions reach M4 (row writer 1 in run
# 11: 95 um for a 23 um gap, 46 ps late). Such a group is split at the
# macro's middle, in x or in y. Run 13 left the row macros (8.4 um wide) out
# and was late by the same cause there: row writer 6's gate to its first
# buffer was routed over 60 um round its own row macro for a 14 um gap (43 ps
# late at SS), and row writers 1 and 5 by 18 and 32 ps. Every macro counts
# now.
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Whether a macro stands between two points, in x or in y
proc apart_by_macro {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    set across_x [expr {min($x0, $x1) < $left && max($x0, $x1) > $right \
                        && min($y0, $y1) < $top && max($y0, $y1) > $bottom}]
    set across_y [expr {min($y0, $y1) < $bottom && max($y0, $y1) > $top \
                        && min($x0, $x1) < $right && max($x0, $x1) > $left}]
    if {$across_x || $across_y} {
      return 1
    }
  }
  return 0
}

proc split_at_macros {groups} {
  set result {}
  while {[llength $groups]} {
    set group  [lindex $groups 0]
    set groups [lrange $groups 1 end]
    set split  {}
    foreach box $::macro_boxes {
      foreach axis {1 2} {
        set low  [lindex $box [expr {$axis - 1}]]
        set high [lindex $box [expr {$axis + 1}]]
        set across_low  [lindex $box [expr {2 - $axis}]]
        set across_high [lindex $box [expr {4 - $axis}]]
        set across [lmap sink $group {lindex $sink [expr {3 - $axis}]}]
        if {[tcl::mathfunc::min {*}$across] >= $across_high || [tcl::mathfunc::max {*}$across] <= $across_low} {
          continue
        }
        set middle [expr {($low + $high) / 2}]
        set before {}
        set after  {}
        set outside_before 0
        set outside_after  0
        foreach sink $group {
          set value [lindex $sink $axis]
          if {$value < $middle} {
            lappend before $sink
            incr outside_before [expr {$value < $low}]
          } else {
            lappend after $sink
            incr outside_after [expr {$value > $high}]
          }
        }
        if {$outside_before && $outside_after} {
          set split [list $before $after]
          break
        }
      }
      if {[llength $split]} {
        break
      }
    }
    if {[llength $split]} {
      lappend groups {*}$split
    } else {
      lappend result $group
    }
  }
  return $result
}

# The group of each register, as the tree stage will form it: a gate's name
# or "root", then the group's index. Clones do not exist yet at this point.
proc register_groups {} {
  set block  [ord::get_db_block]
  set groups {}
  set root   [[[$block findInst u_clock_mux.u_mux] findITerm Y] getNet]
  foreach driver [concat [list $root] [$block getInsts]] {
    if {$driver eq $root} {
      set net  $root
      set name root
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set net  [[$driver findITerm GCLK] getNet]
      set name [$driver getName]
    } else {
      continue
    }
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ($driver ne $root || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]])} {
        lassign [$inst getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    set index 0
    foreach group [split_at_macros [split_sinks $sinks 96]] {
      foreach sink $group {
        dict set groups [[[lindex $sink 0] getInst] getName] $name/$index
      }
      incr index
    }
  }
  return $groups
}
