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
source $::env(PROJECT_FLOW)/late_branches.tcl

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
# Late branches move up the tree (late_branches.tcl), timed with the M6
# model. A branch is late over 12 ps after the window's mean. The constraints
# are read here for the clocks, and again below for the port budgets on the
# final tree.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

set late_margin  12.0
set early_margin 2.0
set setup_margin 20.0
estimate_parasitics -placement

# Each sink's arrival and its register's setup slack
set arrival {}
set slack   {}
foreach pin [sink_pins $root] {
  dict set arrival [get_full_name $pin] [late_arrival $pin]
  dict set slack   [get_full_name $pin] [data_slack $pin]
}
set times     [dict values $arrival]
set threshold [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $late_margin}]
set floor     [expr {[tcl::mathfunc::min {*}$times] + $early_margin}]
lassign [move_late_branches $arrival $slack $threshold $floor $setup_margin $::macro_gates] moved dead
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
