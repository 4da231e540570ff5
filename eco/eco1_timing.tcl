# ============================================================================
# eco1_timing.tcl
# Slack of the edited paths before and after
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob $lib_dir/asap7sc7p5t_*_*VT_SS_nldm_*.lib*] {
  if {![string match "*SRAM*" $file] && ![string match "*FAKE*" $file]} {
    read_liberty $file
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Both sides are timed on placement estimates, because the routed
# parasitics hold no wire for a moved pin.
set endpoints {
  {u_scrubber.enabled_q$_SDFF_PP0_/D} {u_status.sts_busy$_DFF_P_/D}
}
set through {_084945_/Y _122535_/Y place9757/Y}

proc slack_row {side} {
  foreach pin $::endpoints {
    set setup [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay min] 0] slack]
    puts [format "eco1_timing: %-8s to   %-34s setup %7.1f  hold %7.1f" $side $pin $setup $hold]
  }
  foreach pin $::through {
    set setup [get_property [lindex [find_timing_paths -through [get_pins $pin] -path_delay max] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -through [get_pins $pin] -path_delay min] 0] slack]
    puts [format "eco1_timing: %-8s thru %-34s setup %7.1f  hold %7.1f" $side $pin $setup $hold]
  }
}

estimate_parasitics -placement
slack_row release

source $::env(ECO_FRAGMENT)
estimate_parasitics -placement
slack_row edited

foreach pin [concat $endpoints $through] {
  foreach side {max min} {
    set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $side] 0]
    if {[get_property $path slack] < 0} {
      utl::error FLW 1120 "eco1_timing: negative $side slack through $pin after the edit"
    }
  }
}
