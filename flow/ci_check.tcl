# ============================================================================
# ci_check.tcl
# Constraint, macro and supply checks on a placed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

set block    [ord::get_db_block]
set mode     $::env(CHECK_MODE)
set failures 0

proc fail {message} {
  upvar failures failures
  puts "FAIL: $message"
  incr failures
}

proc to_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Constraints
# ============================================================================
# Any warning while the mode's SDC is read is a name that matches nothing or
# a command the timer did not take.
set sdc_file [dict get {func FUNC_SDC_FILE shift SHIFT_SDC_FILE} $mode]
sta::redirect_string_begin
set read_error [catch {read_sdc $::env($sdc_file)} message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {$read_error} {
  fail "$mode: $::env($sdc_file) stopped: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
    fail "$mode: $line"
  }
}

sta::redirect_string_begin
set setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock \
                   -multiple_clock -loops -generated_clocks]
set setup_log [sta::redirect_string_end]
puts $setup_log

# Spare flops keep their clock pin tied low until an ECO uses them, so they
# are taken off the list of unclocked register pins.
set kept        {}
set spare_pins  0
set unclocked   {}
set in_list     0
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
    set in_list 1
  } elseif {$in_list && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[regexp {^spare_g\d+_flop/CLK$} $pin]} {
      incr spare_pins
    } else {
      lappend unclocked $line
    }
  } else {
    set in_list 0
    lappend kept $line
  }
}
if {[llength $unclocked]} {
  lappend kept "Warning: There are [llength $unclocked] unclocked register/latch pins." {*}$unclocked
}
puts "check_setup: $spare_pins spare flop clock pins tied low, left out"
if {[string trim [join $kept "\n"]] ne "" || (!$setup_clean && !$spare_pins)} {
  fail "$mode: check_setup is not clean"
}

# ============================================================================
# Macros
# ============================================================================
set core   [$block getCoreArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "$name has orientation [$inst getOrient], which turns its M4 pins upright"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst &&
        min([$box xMax], [$next xMax]) > max([$box xMin], [$next xMin]) &&
        min([$box yMax], [$next yMax]) > max([$box yMin], [$next yMin])} {
      fail "$name overlaps [$other getName]"
    }
  }
}
puts "Macros checked: [llength $macros]"

# ============================================================================
# Supplies
# ============================================================================
# Logical: every supply pin is on its net.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {[incr open_pins] <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}

# Physical: the grid is one piece with its pins, and each macro's M4 supply
# pins meet an M5 strap of the same net through V4. Standard cells are only
# judged once they are legal.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid is not connected: $message"
  }

  set cuts {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [expr {[$wire getTechVia] ne "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "M4" && [[$via getTopLayer] getName] eq "M5"} {
        lappend cuts [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach inst $macros {
    set count 0
    set box [$inst getBBox]
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
        incr count
      }
    }
    if {$count == 0} {
      fail "[$inst getName] has no $net connection from M4 to M5"
    }
  }
}

# ============================================================================
# Floorplan record
# ============================================================================
# The layout and the settings it was made with, for check_floorplan.py.
if {$mode eq "func"} {
  write_def $::env(CHECK_DIR)/placed.def
  set settings [open $::env(CHECK_DIR)/settings.txt w]
  foreach name {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER
                MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TECH_LEF SC_LEF ADDITIONAL_LEFS} {
    puts $settings "$name=[string trim $::env($name)]"
  }
  close $settings
}

if {$failures} {
  puts "ci_check ($mode): $failures failures"
  exit 1
}
puts "ci_check ($mode): clean"
