# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics from the routed wires
# ----------------------------------------------------------------------------
# flow/eco_extract.tcl wrote them in a session of its own, because extraction
# drops the detailed router's patches. One SPEF is read for each corner: read
# once, the fast corner kept the slow corner's annotation.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# The timer returns seconds.
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before  [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::info FLW 940 [format "ECO: routed worst setup slack %.1f ps, hold slack %.1f ps" $setup_before $hold_before]
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup misses are repaired by swapping the cells of each failing path to
# SLVT, which keeps every footprint and wire. The resizer can't do it here:
# its swaps mark the nets for incremental global routing, which takes their
# wires off. In run 9 a round with hold buffers, an incremental global route
# and the detailed router had 1,034,867 markers at 30% of the router's first
# iteration, so hold misses are reported and left to the next placement.
set swapped 0
for {set round 0} {$round < 10 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set before $swapped
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      set odb_inst [sta::sta_to_db_inst $inst]
      set master_name [[$odb_inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> cell]} {
        continue
      }
      set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
      if {$master ne "NULL" && [$odb_inst swapMaster $master]} {
        incr swapped
      }
    }
  }
  if {$swapped == $before} {
    break
  }
}
utl::info FLW 942 [format "ECO: %d cells swapped to SLVT, worst setup slack %.1f ps, hold slack %.1f ps" \
  $swapped [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_tns

write_db  $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
