# ============================================================================
# sta_common.tcl
# Libraries and parasitics for the own timing scripts
# ============================================================================

# The kit's cells at one corner, and the macros' typical views
proc read_corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {L SL R} {
    foreach family [list AO_${vt}VT_${corner}_nldm_211120.lib.gz \
                         INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                         OA_${vt}VT_${corner}_nldm_211120.lib.gz \
                         SEQ_${vt}VT_${corner}_nldm_220123.lib \
                         SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$family
    }
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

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
