# ============================================================================
# clock_post.tcl
# SRAM clock pins onto the tree, constraints again, timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# A macro's clock pins load a leaf as much as 20 registers do, so each macro
# has a clock cell of its own beside its clock pins, and each is fed so that
# the macro is clocked within its registers' window. Hold repair then gives
# its inputs the delay for their 50 ps hold time. With every macro fed one
# level higher (run 11), the staging macros came 86 ps ahead of the latest
# registers.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets below a root net through tree buffers, as {net x y} for each load
# that the filter picks
proc tree_loads {root filter} {
  set found   {}
  set pending [list $root]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[{*}$filter $inst]} {
        lassign [$inst getLocation] x y
        lappend found [list $net $x $y]
      } elseif {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_branch {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf_group_* [$inst getName]]}]
}

# The candidate nearest a point with no macro between them (apart_by_macro
# of clock_tree.tcl)
proc nearest {candidates x y} {
  set best     NULL
  set distance inf
  foreach candidate $candidates {
    lassign $candidate net candidate_x candidate_y
    set here [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$here < $distance && ![apart_by_macro $candidate_x $candidate_y $x $y]} {
      set best     $candidate
      set distance $here
    }
  }
  return $best
}

# The spot just outside a macro's pin edge, level with one of its pins;
# detailed placement legalizes the cells put there.
proc beside_pin {inst pin} {
  set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
  set box       [[$inst findITerm $pin] getBBox]
  set pin_x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$inst getBBox]
  set side      [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
  return [list [expr {$pin_x + $side * 3 * $dbu}] $pin_y]
}

# A new clock cell at a point, and the new net for its output
proc clock_cell {master_name name net_name x y} {
  set block [ord::get_db_block]
  set cell  [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net   [odb::dbNet_create $block $net_name]
  if {$cell eq "NULL" || $net eq "NULL"} {
    utl::error FLW 933 "Cannot add clock cell $name ($master_name) with net $net_name"
  }
  $net setSigType CLOCK
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return [list $cell $net]
}

set root     [[[$block findInst u_clock_mux.u_mux] findITerm Y] getNet]
set branches [tree_loads $root is_branch]
set leaves   {}
foreach leaf [lsort -unique [lmap load [tree_loads $root is_register] {lindex $load 0}]] {
  set driver [net_driver $leaf]
  if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    lassign [$driver getLocation] x y
    lappend leaves [list [[$driver findITerm A] getNet] $x $y]
  }
}

# Macro gates
# Release 1.2 gates the staging registers, so no register leaf of the root
# lies near the staging band, and the nearest one fed a staging gate over up
# to 55 um of wire (337.3 ps at SS against the tree target of 330). Each gate
# is fed instead from the root-tree net of the nearest gate or group buffer,
# through a BUFx12f and a BUFx24 that stand in for that branch cell and the
# first level below it. A net behind one of the tree's delay buffers is left
# out, because that buffer makes up for a short branch: a staging gate fed
# from one reached 353.1 ps at the tree stage (run 26).
set feeds {}
foreach branch $branches {
  set driver [net_driver [lindex $branch 0]]
  if {$driver eq "NULL" || ![string match delaybuf_* [$driver getName]]} {
    lappend feeds $branch
  }
}

set index 0
dict for {gate_name macro_name} $::macro_gates {
  set gate [$block findInst $gate_name]
  lassign [beside_pin [$block findInst $macro_name] clk] cell_x cell_y
  set feed [lindex [nearest $feeds $cell_x $cell_y] 0]

  lassign [clock_cell BUFx12f_ASAP7_75t_SL clkbuf_macro_${index}_0 clknet_macro_${index}_0 $cell_x $cell_y] first first_net
  lassign [clock_cell BUFx24_ASAP7_75t_SL  clkbuf_macro_${index}_1 clknet_macro_${index}_1 $cell_x $cell_y] second second_net
  [$first findITerm A] connect $feed
  [$first findITerm Y] connect $first_net
  [$second findITerm A] connect $first_net
  [$second findITerm Y] connect $second_net
  [$gate findITerm CLK] connect $second_net
  $gate setLocation $cell_x $cell_y
  $gate setPlacementStatus PLACED
  utl::info FLW 931 "$macro_name clock by its gate $gate_name ([[$gate getMaster] getName]),\
    from [$feed getName] through clkbuf_macro_${index}_0 and _1"
  incr index
}

# Row macros
# The two clock pins of a row macro load 50 fF, which an ICGx2 drives with
# 300 ps of slew. The row's own gate sits among the row's registers, often
# far from the macro, so the clone is fed from the register tree instead.
# The clone is about a buffer level slower than a leaf buffer, so it takes
# the net one level above the feed of the nearest leaf buffer on its side of
# every macro. Fed from across its own macro, row 6's clone clocked the macro
# at 333.5 ps at SS.
set macro_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend macro_pins [list $inst_name $net_name] $pin
}

set index 0
dict for {key pins} $macro_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set gate [net_driver [$block findNet $net_name]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 932 "$inst_name clock ([join $pins {, }]) is on $net_name, which no clock gate drives"
  }
  lassign [beside_pin $inst [lindex $pins 0]] cell_x cell_y
  set feed  [lindex [nearest $leaves $cell_x $cell_y] 0]
  set upper [net_driver $feed]
  if {$upper ne "NULL" && [regexp {^BUF} [[$upper getMaster] getName]]} {
    set feed [[$upper findITerm A] getNet]
  }

  lassign [clock_cell ICGx8DC_ASAP7_75t_SL clkgate_sram_$index clknet_sram_$index $cell_x $cell_y] clone net
  foreach pin {ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$clone findITerm CLK] connect $feed
  [$clone findITerm GCLK] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  utl::info FLW 930 "$inst_name clock ([join $pins {, }]) by clkgate_sram_$index, a clone of [$gate getName], from [$feed getName]"
  incr index

  # A gate clone that clocked only the macro is left without a load
  set old_net [$block findNet $net_name]
  if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 && [string match *_clone_* [$gate getName]]} {
    utl::info FLW 938 "[$gate getName] removed, since it clocked only $inst_name"
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $old_net
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Late branches
# ----------------------------------------------------------------------------
# The tree builder pads shallow branches with delay buffers to the latency of
# the slowest one, and its own estimate overshot by up to 20 ps for branches
# of a few registers (run 19: root group 13, two registers behind two delay
# buffers, ended the routed window at 345.3 ps). Where every sink below a
# delay buffer arrives late, the buffer is bypassed, and where every sink of
# a gate or group buffer arrives late, that branch cell takes its clock from
# the net above its feeding buffer. The latest goes first. Nothing moves
# that would put a sink before the window's earliest, or leave one of its
# registers less than 20 ps of setup slack, since an earlier clock takes
# its capture time. The constraints are read here for the clocks, and again
# below for the port budgets on the final tree.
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

set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

set late_margin  12.0
set early_margin 2.0
set setup_margin 20.0
estimate_parasitics -placement

# Sinks by buffer, and each sink's arrival, updated by the delay of every
# buffer bypassed above it
set arrival {}
set slack   {}
foreach pin [sink_pins $root] {
  dict set arrival [get_full_name $pin] [late_arrival $pin]
  dict set slack   [get_full_name $pin] [data_slack $pin]
}
set times     [dict values $arrival]
set threshold [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $late_margin}]
set floor     [expr {[tcl::mathfunc::min {*}$times] + $early_margin}]
set candidates {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match delaybuf_* $name]} {
    set feeder $inst
    set output Y
  } elseif {([string match ICG* $master] && ![dict exists $::macro_gates $name]) || [string match clkbuf_group_* $name]} {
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
    odb::dbInst_destroy $feeder
    odb::dbNet_destroy $output
    incr dead
  }
}
utl::info FLW 937 "Late branches: $moved moved, unloaded feed buffers removed: $dead"

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which exists only now.
# ORFS has unset SDC_FILE by this stage, so the path comes under its own name.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The gate clones share their gate's enable net, which nothing has buffered
# since placement. In run 10 those nets reached the clones with up to 458 ps
# of slew at SS, against the 320 ps limit.
repair_design -slew_margin $::env(SLEW_MARGIN)

# The SRAM inputs and the scan paths need hold delay, which the kit's hold
# buffers give in a quarter of the area of a buffer chain.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

report_clock_skew
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
