# ============================================================================
# eco_check.tcl
# Slew target on the ECO stage's output
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
}
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

# Same target as the ECO rounds, with the scan enable's branches timed too
set_max_transition 288 [current_design]
unset_case_analysis [get_ports scan_en]

utl::info FLW 981 [format "ECO check: setup slack %.1f ps, hold slack %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set misses [regexp -all {\(VIOLATED\)} $text]
if {$misses} {
  puts $text
  utl::error FLW 982 "ECO check: $misses pins over the flow's slew or capacitance target after the last round"
}
utl::info FLW 983 "ECO check: no pin over the slew target of 288 ps or the capacitance limit"
