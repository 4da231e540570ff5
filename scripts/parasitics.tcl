# ============================================================================
# parasitics.tcl
# Reads a SPEF and stops on a net it misses
# ============================================================================

# A net missing from the SPEF would be timed without its wire. Drivers with
# no net at all (the tree's dummy loads, open ports) have none to miss, nor
# has a net with no load, which has no wire. Those are listed.
proc read_full_spef {tag spef} {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> drivers partial]} {
    error "$tag: report_parasitic_annotation not understood:\n$annotation"
  }

  set missing {}
  set unloaded {}
  foreach driver [split [string trim $drivers] "\n"] {
    set driver [string trim $driver]
    set pin    [sta::find_pin $driver]
    if {$pin eq "NULL"} {
      lappend missing $driver
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {$ends < 2} {
      lappend unloaded $driver
    } else {
      lappend missing $driver
    }
  }
  if {[llength $unloaded]} {
    puts "$tag: [llength $unloaded] drivers without a load, and so without a wire: [lrange $unloaded 0 9]"
  }
  if {[llength $missing] || $partial} {
    error "$tag: $spef misses the nets of [llength $missing] drivers\
           ([lrange $missing 0 9]), and $partial more are partly annotated"
  }
}
