# ============================================================================
# clock_post.tcl
# SRAM clock pins onto the tree, constraints again, timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# A macro's clock pins load a leaf as much as 20 registers do, so each macro
# gets a cell of its own beside its clock pins. A staging or the mask macro
# gets a buffer fed from the net that feeds the register tree's leaf buffer
# nearest the pins. A row macro gets a clone of its row's clock gate, whose
# delay is about a buffer level more, fed one level higher. Each macro is then
# clocked within its registers' window, and hold repair gives its inputs the
# delay for their 50 ps hold time. With every macro fed one level higher (run
# 11), the staging macros came 86 ps ahead of the latest registers.
proc tree_leaf_nets {net} {
  set leaves  {}
  set pending [list $net]
  set seen    {}
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The net that feeds the tree's leaf buffer nearest a point, or the net
# one level higher
proc early_feed {root x y levels} {
  set feed     $root
  set distance inf
  foreach leaf [tree_leaf_nets $root] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set here [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$here < $distance} {
      set distance $here
      set feed     [[$driver findITerm A] getNet]
    }
  }
  if {$levels > 1} {
    set upper [net_driver $feed]
    if {$upper ne "NULL" && [regexp {^BUF} [[$upper getMaster] getName]]} {
      set feed [[$upper findITerm A] getNet]
    }
  }
  return $feed
}

# The two clock pins of a row macro load 50 fF, which an ICGx2 drives with
# 300 ps of slew.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set gate_master   [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
set dbu           [$block getDbUnitsPerMicron]
set macro_pins    {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend macro_pins [list $inst_name $net_name] $pin
}

set index 0
dict for {key pins} $macro_pins {
  lassign $key inst_name net_name
  set inst  [$block findInst $inst_name]
  set box   [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # The new cell stands just outside the macro's pin edge; detailed placement
  # legalizes it below.
  set macro_box [$inst getBBox]
  set side      [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
  set cell_x    [expr {$pin_x + $side * 3 * $dbu}]
  set feed      [$block findNet $net_name]
  set gate      [net_driver $feed]

  # The row's own gate sits among the row's registers, often far from the
  # macro, so the clone is fed from the register tree instead.
  if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
    set clone [odb::dbInst_create $block $gate_master clkgate_sram_$index]
    set net   [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set root [[[$block findInst u_clock_mux.u_mux] findITerm Y] getNet]
    set feed [early_feed $root $pin_x $pin_y 2]
    [$clone findITerm CLK] connect $feed
    [$clone findITerm GCLK] connect $net
    $clone setLocation $cell_x $pin_y
    $clone setPlacementStatus PLACED
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    utl::info FLW 930 "$inst_name clock ([join $pins {, }]) by clkgate_sram_$index, a clone of [$gate getName], from [$feed getName]"
    incr index
    continue
  }

  set feed [early_feed $feed $pin_x $pin_y 1]

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  $buffer setLocation $cell_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  utl::info FLW 930 "$inst_name clock ([join $pins {, }]) by clkbuf_sram_$index from [$feed getName]"
  incr index
}
detailed_placement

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
