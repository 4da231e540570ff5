# ============================================================================
# eco1_layout.tcl
# Metal-only edits of release 1.3.1 on release 1.3
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# Both edits move one input pin to a net that the base already has, so no
# spare cell is used and no cell is added, moved or resized. The fragment
# checks each cell and net before it edits them.
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_FLOW)/route_layers.tcl
global_route -start_incremental

source $::env(PROJECT_ROOT)/eco/eco1_edit.tcl

# Every net whose pins changed loses its wires.
set changed {}
foreach name $::eco1_nets {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  lappend changed $net
}
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt \
               -output_maze $::env(RESULTS_DIR)/maze_eco1.log \
               -or_seed $::env(OR_SEED) \
               -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
               -verbose 1

set stream [open $::env(REPORTS_DIR)/eco1_drc.rpt]
set markers [regexp -all {violation type} [read $stream]]
close $stream
if {$markers} {
  utl::error FLW 1007 "ECO 1: $markers routing markers after the change"
}

# ----------------------------------------------------------------------------
# Record and write
# ----------------------------------------------------------------------------
set stream [open $::env(REPORTS_DIR)/eco1_nets.txt w]
foreach net $changed {
  puts $stream [$net getName]
}
close $stream
utl::info FLW 1008 "ECO 1: [llength $changed] nets rerouted, no routing marker"

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
