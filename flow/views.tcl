# ============================================================================
# views.tcl
# Hand-off timing view and abstract for one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner [lindex $::env(CORNERS) 0]
set views  $::env(VIEWS_DIR)
file mkdir $views

# ----------------------------------------------------------------------------
# Constraints without the port drivers
# ----------------------------------------------------------------------------
# write_timing_model would count the constraints' input driver into every
# arc, and the integrator's own driver would then be counted twice.
set source   [open $::env(RESULTS_DIR)/6_final.sdc]
set filtered [open $views/view_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
read_sdc $views/view_$corner.sdc

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# write_abstract_lef gives the supply pins on M9 only and obstructs every
# layer, M8 and M9 over the pins included, short of the east core margin. The
# supply pins and obstructions are therefore written again from the database,
# the pins on the M8 and M9 straps and the obstructions on M1 to M7 over the
# whole die. The block routes nothing on M8 and M9 besides the grid.
proc microns {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc supply_pin {net use} {
  set lines [list "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer {M8 M9} {
    set rects {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        lappend rects "        RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
      }
    }
    if {![llength $rects]} {
      error "views: $net has no strap on $layer"
    }
    lappend lines "      LAYER $layer ;" {*}[lsort -unique $rects]
  }
  lappend lines "    END" "  END $net"
  return $lines
}

if {$corner eq "slow"} {
  set abstract $views/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # signal pins as written
  set source [open $abstract]
  set kept {}
  set skip ""
  foreach line [split [read $source] "\n"] {
    if {$skip ne ""} {
      if {[string trim $line] eq $skip} {
        set skip ""
      }
      continue
    }
    if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
      set skip "END $net"
    } elseif {$line eq "  OBS"} {
      set skip "END"
    } elseif {$line eq "END $::env(DESIGN_NAME)"} {
      break
    } else {
      lappend kept $line
    }
  }
  close $source

  # supply pins and obstructions
  lappend kept {*}[supply_pin VDD POWER] {*}[supply_pin VSS GROUND] "  OBS"
  set die [[ord::get_db_block] getDieArea]
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend kept "    LAYER $layer ;" \
      "      RECT [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;"
  }
  lappend kept "  END" "END $::env(DESIGN_NAME)" "" "END LIBRARY"

  set target [open $abstract w]
  puts $target [join $kept "\n"]
  close $target
}
