# ============================================================================
# macro_slack.tcl
# Worst setup and hold slack at the SRAM macros' pins
# ============================================================================

foreach name {ODB SDC SPEF CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "macro_slack: set $name"
  }
}
foreach name {ODB SDC SPEF} {
  if {![file readable $::env($name)]} {
    error "macro_slack: $name $::env($name) can't be read"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  error "macro_slack: CORNER must be SS or FF, not $corner"
}

# ============================================================================
# Design at one corner
# ============================================================================
# The macros have a typical view only, which the constraints derate.
source [file join [file dirname [info script]] sta_common.tcl]
read_corner_libraries $corner
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_full_spef macro_slack $::env(SPEF)

# ============================================================================
# Macro input pins
# ============================================================================
set macros [get_cells -filter "ref_name == fakeram_256x64 || ref_name == fakeregfile_128x64" *]
if {[llength $macros] != 15} {
  error "macro_slack: found [llength $macros] macros, not 15"
}

set pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  if {![regexp {clk$} [get_property $pin lib_pin_name]]} {
    lappend pins $pin
  }
}
if {![llength $pins]} {
  error "macro_slack: no data, address or enable pin found"
}

# ============================================================================
# Worst paths
# ============================================================================
set lines {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "macro_slack: no constrained $check path ends at a macro pin"
  }
  set path  [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set pin   [get_full_name [get_property $path endpoint]]
  lappend lines [format "macro_slack: %s %s %s worst %.1f ps at %s" \
                   [file rootname [file tail $::env(SDC)]] $corner $check $slack $pin]
}
lappend lines "macro_slack: [llength $pins] pins of [llength $macros] macros, parasitics $::env(SPEF)"

foreach line $lines {
  puts $line
}
