# ============================================================================
# late_branches.tcl
# Late clock branches moved up the tree, in the ECO rounds
# ============================================================================
# The tree stage applies the same rule with its own copy of these procedures
# (clock_post.tcl), which release 1.4's tree stage was built with.
# The tree builder pads shallow branches with delay buffers to the latency of
# the slowest one, and its own estimate overshot by up to 20 ps for branches
# of a few registers (run 19: root group 13, two registers behind two delay
# buffers, ended the routed window at 345.3 ps). Where every sink below a
# delay buffer arrives late, the buffer is bypassed, and where every sink of
# a gate or group buffer arrives late, that branch cell takes its clock from
# the net above its feeding buffer. The latest goes first. Nothing moves
# that would put a sink before the window's earliest, or leave one of its
# registers less than 20 ps of setup slack, since an earlier clock takes
# its capture time.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] || [[$inst getMaster] isBlock]} {
      lappend pins [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend pins {*}[sink_pins [$output getNet]]
      }
    }
  }
  return $pins
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Setup slack at a clock pin's register, at its data input
proc data_slack {clock_pin} {
  set name [get_full_name $clock_pin]
  set data [get_pins -quiet "[string range $name 0 [string last / $name]]D"]
  if {![llength $data]} {
    return inf
  }
  set slack [get_property $data slack_max]
  return [expr {[string is double -strict $slack] ? $slack : "inf"}]
}

# Moves the late branches, given each sink's arrival and its register's
# setup slack by full pin name, the arrival above which a branch is late, the
# earliest arrival that a sink may take, the setup slack that a moved sink
# keeps, and the branch cells that stay where they are. It returns the count
# of moves, the count of feed buffers removed, and the nets whose loads
# changed.
proc move_late_branches {arrival slack threshold floor setup_margin skip} {
  set block   [ord::get_db_block]
  set changed {}
  set candidates {}
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match delaybuf_* $name]} {
      set feeder $inst
      set output Y
    } elseif {([string match ICG* $master] && ![dict exists $skip $name]) || [string match clkbuf_group_* $name]} {
      set input  [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
      set feeder [net_driver [$input getNet]]
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      if {$feeder eq "NULL" || ![regexp {^BUF} [[$feeder getMaster] getName]]} {
        continue
      }
    } else {
      continue
    }
    set below [lmap pin [sink_pins [[$inst findITerm $output] getNet]] {get_full_name $pin}]
    set feeder_name [$feeder getName]
    set delay [expr {[late_arrival [get_pins $feeder_name/Y]] - [late_arrival [get_pins $feeder_name/A]]}]
    if {[llength $below]} {
      dict set candidates $name [list $below $delay $feeder_name]
    }
  }

  set moved      0
  set moved_from {}
  while {1} {
    set best      ""
    set best_late 0
    dict for {name entry} $candidates {
      lassign $entry below delay
      set below_times [lmap pin $below {dict get $arrival $pin}]
      set low   [tcl::mathfunc::min {*}$below_times]
      set high  [tcl::mathfunc::max {*}$below_times]
      set worst [tcl::mathfunc::min {*}[lmap pin $below {dict get $slack $pin}]]
      if {$high > $threshold && $low - $delay >= $floor && $worst >= $delay + $setup_margin && $high > $best_late} {
        set best      $name
        set best_late $high
      }
    }
    if {$best eq ""} {
      break
    }

    lassign [dict get $candidates $best] below delay feeder_name
    foreach pin $below {
      dict set arrival $pin [expr {[dict get $arrival $pin] - $delay}]
      dict set slack   $pin [expr {[dict get $slack $pin] - $delay}]
    }
    dict unset candidates $best
    set feeder [$block findInst $feeder_name]
    set input  [[$feeder findITerm A] getNet]
    if {$feeder_name eq $best} {
      set output [[$feeder findITerm Y] getNet]
      dict set changed [$input getName] 1
      dict unset changed [$output getName]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $feeder} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $feeder
      odb::dbNet_destroy $output
      dict for {name entry} $candidates {
        if {[lindex $entry 2] eq $best} {
          dict unset candidates $name
        }
      }
      set action "bypassed"
    } else {
      set inst  [$block findInst $best]
      set clock [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      dict set changed [[$clock getNet] getName] 1
      dict set changed [$input getName] 1
      $clock disconnect
      $clock connect $input
      lappend moved_from $feeder_name
      set action "moved above $feeder_name"
    }
    incr moved
    utl::info FLW 936 [format "%s %s (%.1f ps): its sinks arrived up to %.1f ps against %.1f ps" \
      $best $action $delay $best_late $threshold]
  }

  # A buffer whose every load moved above it now drives nothing. Run 22 kept
  # one (delaybuf_8), whose output net had no wire and no place in the SPEF.
  set dead 0
  foreach name [lsort -unique $moved_from] {
    set feeder [$block findInst $name]
    if {$feeder eq "NULL"} {
      continue
    }
    set output [[$feeder findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      dict set changed [[[$feeder findITerm A] getNet] getName] 1
      odb::dbInst_destroy $feeder
      odb::dbNet_destroy $output
      incr dead
    }
  }
  set nets {}
  foreach name [dict keys $changed] {
    if {[$block findNet $name] ne "NULL"} {
      lappend nets $name
    }
  }
  return [list $moved $dead $nets]
}
