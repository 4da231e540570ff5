# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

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
if {$setup_before < 0 || $hold_before < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  source $::env(FASTROUTE_TCL)
  source $::env(PROJECT_FLOW)/route_layers.tcl
  global_route -start_incremental
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  repair_timing -setup -setup_margin 0 -verbose
  repair_timing -hold -hold_margin 5 -verbose

  # Cells that kept their master stay where they are; new and resized cells
  # are legalized around them.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new, resized or moved cell is routed again.
  set touched 0
  foreach inst [$block getInsts] {
    set name  [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr touched
      }
    }
  }
  utl::info FLW 941 "ECO: $touched nets to route again"

  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -or_seed $::env(OR_SEED) -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement

  extract_and_annotate $::env(RESULTS_DIR)/5_4_eco_after.spef
  utl::info FLW 942 [format "ECO: after, worst setup slack %.1f ps, hold slack %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_tns
} else {
  utl::info FLW 943 "ECO: no timing miss on the routed database, nothing changed"
}

write_db  $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
