# ============================================================================
# power_modes.tcl
# Power of the final database at one corner on one activity
# ============================================================================

set corner        $::env(POWER_CORNER)
set activity_file $::env(POWER_ACTIVITY)
set libraries     $::env(POWER_LIBS)

foreach library $libraries {
  read_liberty $library
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# A .saif.tcl file comes from the project's own bench run on the final
# netlist, by net or by cell pin, and every pin of a net takes the figure
# found for any of them. Another Tcl file is sign-off's record of its own run,
# which sets its pins itself. Leakage needs neither.
proc plain {name} {
  return [string map {\\ {}} $name]
}

switch -glob -- $activity_file {
  none {
  }
  *.saif.tcl {
    source $activity_file
    set nets  0
    set found 0
    foreach net [get_nets *] {
      incr nets
      set key [plain [get_full_name $net]]
      if {![info exists activity($key)]} {
        foreach pin [get_pins -quiet -of_objects $net] {
          set key "[plain [get_full_name [$pin instance]]]/[get_property $pin lib_pin_name]"
          if {[info exists activity($key)]} break
        }
      }
      if {![info exists activity($key)]} continue
      incr found
      foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin {*}$activity($key)
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
          sta::set_power_input_port_activity $port {*}$activity($key)
        }
      }
    }
    puts "POWER NETS $nets FOUND $found"
  }
  *.tcl {
    namespace eval ::so {}
    source $activity_file
  }
  default {
    error "power_modes: unknown activity $activity_file"
  }
}

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------
set scene  [sta::cmd_scene]
set totals [dict create]
set macros [dict create]
foreach group {cell macro} {
  foreach name {count internal switching leakage total} {
    dict set totals "$group,$name" 0
  }
}
set pins   0
set unset  0
set cells  {}
foreach instance [sta::network_leaf_instances] {
  set cell [get_property $instance ref_name]
  if {[$instance liberty_cell] eq "NULL"} {
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
        error "power_modes: no Liberty for $cell, which has signal pins"
      }
    }
    continue
  }
  set group [expr {[string match fake* $cell] ? "macro" : "cell"}]
  if {$group eq "macro"} {
    dict incr macros $cell
  }
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  lappend cells $instance $cell $total
  dict incr totals "$group,count"
  foreach {name value} [list internal $internal switching $switching leakage $leakage total $total] {
    dict set totals "$group,$name" [expr {[dict get $totals "$group,$name"] + $value}]
  }
  if {$activity_file eq "none"} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ni {user vcd saif}} {
      incr unset
    }
  }
}

foreach group {cell macro} {
  set line "POWER $corner $group [dict get $totals $group,count]"
  foreach name {internal switching leakage total} {
    append line " [format %.6f [expr {[dict get $totals $group,$name] * 1e3}]]"
  }
  puts $line
}
puts "POWER PINS $pins UNANNOTATED $unset"
dict for {cell count} $macros {
  puts "POWER MACRO $cell $count"
}

# ----------------------------------------------------------------------------
# Clock gates of the units and SRAM wrappers, with their clones
# ----------------------------------------------------------------------------
# The row macros' gate clones of the tree stage (clkgate_sram_*) follow their
# row's gate and are not counted.
set gates   0
set running {}
foreach instance [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set name [plain [get_full_name $instance]]
  if {![string match u_* $name]} continue
  incr gates
  set density [lindex [get_property [get_pins -of_objects $instance -filter "direction == output"] activity] 0]
  if {$density > 0} {
    lappend running $name
  }
}
puts "POWER GATES [llength $running] $gates"
foreach name [lsort $running] {
  puts "POWER RUNNING $name"
}

# ----------------------------------------------------------------------------
# Power by cell
# ----------------------------------------------------------------------------
# The clock pins' share of a register or macro is the drop in its power when
# those pins alone are stilled. An output without an annotated activity is
# held at its derived one first, because the tool would otherwise derive it
# again from the stilled clock. Every activity is read before any is set,
# since each read after a change propagates them all again.
if {[info exists ::env(POWER_CELLS)] && $activity_file ne "none"} {
  set clocked [dict create]
  set held    {}
  foreach pin [get_pins -quiet */* -filter "is_register_clock"] {
    set instance [$pin instance]
    if {[string match ICG* [get_property $instance ref_name]]} continue
    if {![dict exists $clocked $instance]} {
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        lassign [get_property $output activity] density duty origin
        if {$origin ni {user vcd saif}} {
          lappend held $output $density $duty
        }
      }
    }
    dict lappend clocked $instance $pin
    lappend held $pin 0 [lindex [get_property $pin activity] 1]
  }
  foreach {pin density duty} $held {
    sta::set_power_pin_activity $pin $density $duty
  }

  set file [open $::env(POWER_CELLS) w]
  foreach {instance cell total} $cells {
    set clock 0
    if {[dict exists $clocked $instance]} {
      set clock [expr {$total - [lindex [sta::instance_power $instance $scene] 3]}]
    }
    puts $file [format "%s %s %.6e %.6e" [plain [get_full_name $instance]] $cell [expr {$total * 1e3}] \
                  [expr {$clock * 1e3}]]
  }
  close $file
  puts "POWER CELLS [expr {[llength $cells] / 3}] CLOCKED [dict size $clocked]"
}
