# ============================================================================
# eco1_layout.tcl
# Metal-only busy flag change on release 1.3
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

proc net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1001 "ECO 1: no cell $inst_name in the start database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1002 "ECO 1: $inst_name/$pin is not connected"
  }
  return $net
}

proc expect_master {inst_name pattern} {
  set master [[[ord::get_db_block] findInst $inst_name] getMaster]
  if {![string match $pattern [$master getName]]} {
    utl::error FLW 1003 "ECO 1: $inst_name is a [$master getName], not $pattern"
  }
}

# ----------------------------------------------------------------------------
# The cone of u_status.sts_busy
# ----------------------------------------------------------------------------
# The names are those of release 1.3's synthesis. The AND4 joins the idle
# terms of the decompressor, and its input A is the AND2 of the zero detect
# of index_q and the inverse of half_q. Each link is checked before the edit,
# so that a netlist with other names or other logic stops the stage.
set busy_and   _122535_
set quiet_and  _085067_
set zero_and   _084945_

expect_master $busy_and  AND4x*
expect_master $quiet_and AND2x*
expect_master $zero_and  AND3x*

set idle_term [net_of $busy_and A]
set zero_net  [net_of $zero_and Y]
set half_net  [net_of $quiet_and A]
if {[net_of $quiet_and Y] ne $idle_term || [net_of $quiet_and B] ne $zero_net} {
  utl::error FLW 1004 "ECO 1: $busy_and/A is not the AND of the zero detect and half_q"
}
set half_driver ""
foreach iterm [$half_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set half_driver [[$iterm getInst] getName]
  }
}
if {![string match {u_decomp.half_q*} $half_driver]} {
  utl::error FLW 1005 "ECO 1: $quiet_and/A is driven by $half_driver, not by u_decomp.half_q"
}

set start_loads [llength [$zero_net getITerms]]
utl::info FLW 1006 "ECO 1: $busy_and/A moves from [$idle_term getName] to [$zero_net getName] ($start_loads pins)"

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
# The change needs no cell: the zero detect already stands alone, so the AND4
# input is moved to it and half_q leaves the cone. The spare cells are not
# used, and no cell is added, moved or resized.
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_FLOW)/route_layers.tcl
global_route -start_incremental

set pin [[$block findInst $busy_and] findITerm A]
$pin disconnect
$pin connect $zero_net

# Both nets lose their wires, the AND2's because its loads changed.
set changed [list $idle_term $zero_net]
foreach net $changed {
  odb::dbWire_destroy [$net getWire]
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
