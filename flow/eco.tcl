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
# One SPEF is read for each corner: read once, the fast corner kept the slow
# corner's annotation.
proc extract_and_annotate {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
extract_and_annotate $::env(RESULTS_DIR)/5_4_eco_before.spef

# The timer returns seconds.
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_before  [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::info FLW 940 [format "ECO: routed worst setup slack %.1f ps, hold slack %.1f ps" $setup_before $hold_before]
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup misses are repaired by threshold swaps only, which keep every
# footprint and wire. In run 9 a round with hold buffers, an incremental
# global route and the detailed router had 1,034,867 markers at 30% of its
# first iteration, as if it routed the whole block again, so hold misses are
# reported and left to the next placement.
if {$setup_before < 0} {
  repair_timing -setup -setup_margin 0 -sequence vt_swap -verbose
  utl::info FLW 942 [format "ECO: after, worst setup slack %.1f ps, hold slack %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_tns
} else {
  utl::info FLW 943 "ECO: no setup miss on the routed database, nothing changed"
}

write_db  $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
