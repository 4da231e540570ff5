# ============================================================================
# clock_tree.tcl
# Clock trunk, root placement and SRAM pins before CTS
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock wire model
# ----------------------------------------------------------------------------
# The platform's clock wire estimate is for M2; the tree is routed on M4 to
# M7. Against run 11's routed and extracted clock, an M5 model put every
# group 20 to 25 ps late, and an M6 model put group minimum and maximum
# within 10 ps, apart from groups whose wires went round a macro.
set_wire_rc -clock -layer M6

# ----------------------------------------------------------------------------
# SRAM wrapper gates
# ----------------------------------------------------------------------------
# A staging or mask macro is clocked by the gate in its wrapper, which drives
# nothing but the macro's clock pin. That gate is the macro's own clock cell
# and is placed at the pin once the tree is built (clock_post.tcl), so it is
# neither cloned nor grouped here.
set ::macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || $net eq "NULL"} {
      continue
    }
    set driver  NULL
    set foreign 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } elseif {![[[$pin getInst] getMaster] isBlock]} {
        incr foreign
      }
    }
    if {$driver ne "NULL" && !$foreign && [string match ICG* [[$driver getMaster] getName]]} {
      dict set ::macro_gates [$driver getName] [$inst getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock path cells
# ----------------------------------------------------------------------------
# Synthesis leaves the mux and the clock gates in RVT at the smallest drive.
# They sit in every sink's insertion, so they go to SLVT and the gates to x2.
# The whole clock path is SLVT: SLVT alone took about 75 ps off the insertion
# at SS. A macro gate drives a 25 fF clock pin in place of release 1.1's
# BUFx12, and of the kit's gates only ICGx8DC is as fast into that load.
proc swap_clock_cell {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 920 "Cannot swap [$inst getName] to $master_name"
  }
}

set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} {
    continue
  }
  if {[dict exists $::macro_gates [$inst getName]]} {
    swap_clock_cell $inst ICGx8DC_ASAP7_75t_SL
  } else {
    swap_clock_cell $inst ICGx2_ASAP7_75t_SL
    incr gates
  }
}
foreach {name master_name} {
  u_clock_mux.u_mux      AO22x2_ASAP7_75t_SL
  u_clock_mux.u_select   AND2x2_ASAP7_75t_SL
  u_clock_mux.u_select_n INVx2_ASAP7_75t_SL
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "Clock mux cell $name not found"
  }
  swap_clock_cell $inst $master_name
}
utl::info FLW 922 "Clock path: $gates clock gates to ICGx2, [dict size $::macro_gates] macro gates to ICGx8DC\
  and the clock mux, all SLVT"

# ----------------------------------------------------------------------------
# Root at the core center
# ----------------------------------------------------------------------------
# The core center lies in the 6 um strip that the floorplan keeps free in the
# channel between the first two staging pairs. The mux output is the root of
# the tree, so the mux goes there.
set core   [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]

set offset 0
foreach name {u_clock_mux.u_mux u_clock_mux.u_select u_clock_mux.u_select_n} {
  set inst [$block findInst $name]
  $inst setLocation [expr {$root_x + $offset}] $root_y
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + 2 * $dbu}]
}

# ----------------------------------------------------------------------------
# Trunks
# ----------------------------------------------------------------------------
# Both clock pins sit at the middle of the west edge. Each trunk is one
# BUFx24 at the pin driving about 110 um of double-width wire to the mux.
# Stops would come every 120 um, and one that would land on a macro is pulled
# west of it, since the wire can cross a macro on M5 and up but a cell can't
# sit there.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - 3 * $dbu}] [expr {[$box yMin] - 3 * $dbu}] \
                              [expr {[$box xMax] + 3 * $dbu}] [expr {[$box yMax] + 3 * $dbu}]]
  }
}

proc clear_of_macros {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return [expr {$x0 - 1000}]
    }
  }
  return $x
}

create_ndr -name clock_trunk -spacing {M4:M7 *2} -width {M4:M7 *2}

set ::clock_trunk_nets {}
foreach port {cfg_clk scan_clk} {
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMax]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set count [expr {int(ceil(($root_x - $pin_x) / (120.0 * $dbu))) + 1}]

  set stops {}
  for {set index 1} {$index < $count} {incr index} {
    set x [expr {$pin_x + 4 * $dbu + ($root_x - $pin_x) * ($index - 1) / ($count - 1)}]
    lappend stops [clear_of_macros $x $pin_y $macro_boxes]
  }

  # Buffers go in from the mux back to the pin, each taking the port net's
  # loads, so the port net ends on the first one.
  set index [llength $stops]
  foreach x [lreverse $stops] {
    incr index -1
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_SL -net $port \
      -location [list [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name ${port}_trunk_$index -net_name ${port}_trunk_$index
  }
  foreach net [$block getNets] {
    if {[string match "${port}_trunk_*" [$net getName]] || [$net getName] eq $port} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      lappend ::clock_trunk_nets [$net getName]
    }
  }
  utl::info FLW 923 "$port trunk: [llength $stops] buffers to the mux at the core center"
}

# ----------------------------------------------------------------------------
# Clock gate cloning
# ----------------------------------------------------------------------------
# A gate over several hundred registers needs a subtree of four levels below
# it, and the whole tree is then balanced to that branch. Such a gate is
# cloned until each copy clocks at most 96 registers of one compact group,
# split at the median along the longer side, so that every gated subtree is
# one or two levels deep. Clones share the gate's enable and test enable.
source $::env(PROJECT_FLOW)/clock_groups.tcl
set ::macro_boxes [macro_boxes]

# Moves a group of sinks onto a net and places its driver at their center
proc drive_group {driver net group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $net
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $driver setPlacementStatus PLACED
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match *_clone_* [$gate getName]]
      || [dict exists $::macro_gates [$gate getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set groups [split_at_macros [split_sinks $sinks 96]]
  # The gate moves to its first group's center when the group was split, or
  # when a macro stands between the gate and its registers.
  set group [lindex $groups 0]
  set center_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
  set center_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
  lassign [$gate getLocation] gate_x gate_y
  if {[llength $groups] > 1 || [apart_by_macro $gate_x $gate_y $center_x $center_y]} {
    $gate setLocation $center_x $center_y
  }
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
    set net   [odb::dbNet_create $block [$gated getName]_clone_$index]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    drive_group $clone $net $group
    incr clones
  }
}
utl::info FLW 925 "Clock gates: $clones clones added"

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# The registers on the root would get a tree of their own, four levels deep
# across the whole core, which the tree builder then balances against the
# gated branches with a chain of delay buffers. They are split the same way
# as the gates' registers, each group behind one buffer at its center, so
# that every branch below the root is a gate or a buffer over a group of at
# most 96 registers.
set root_net [[[$block findInst u_clock_mux.u_mux] findITerm Y] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
}

set group_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set groups 0
foreach group [split_at_macros [split_sinks $sinks 96]] {
  set buffer [odb::dbInst_create $block $group_master clkbuf_group_$groups]
  set net    [odb::dbNet_create $block clknet_group_$groups]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  drive_group $buffer $net $group
  incr groups
}
utl::info FLW 926 "Root registers: $groups groups, each behind one buffer"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. The row macros' clock pins come off now, and so do
# the macro gates' clock inputs, each gate keeping its macro. All of them go
# onto the register tree once it is built (clock_post.tcl).
set ::sram_clock_pins {}
set gated_macros [dict values $::macro_gates]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getName] in $gated_macros} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {clk rclk wclk}} {
      set net [$iterm getNet]
      lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
}

# A macro gate is fed from the register tree's leaves, which holds only if it
# took the root clock. Behind another gate it would also put a second ICG in
# the macro's clock path.
dict for {gate_name macro_name} $::macro_gates {
  set clock [[$block findInst $gate_name] findITerm CLK]
  if {[$clock getNet] ne $root_net} {
    utl::error FLW 927 "$gate_name, the gate of $macro_name, is clocked from [[$clock getNet] getName], not the root"
  }
  $clock disconnect
}
utl::info FLW 924 "[llength $::sram_clock_pins] SRAM clock pins and [dict size $::macro_gates] macro gates held off the tree"

detailed_placement
