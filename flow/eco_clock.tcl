# ============================================================================
# eco_clock.tcl
# Late clock branches on the routed tree, in the ECO rounds
# ============================================================================
# The tree stage's estimate draws every clock wire straight. Run 26 routed
# the net to row writer 6's branch over 86 um between buffers 42 um apart,
# round the crowded channel between the row macros and the staging macros,
# and rows 4, 5 and 6 ended the extracted window at 345.1 ps, 18.7 ps over
# the tree stage's 326.4 ps and over the flow's final target of 340 ps. The
# tree stage cannot mend such a detour by moving branches, since a branch
# moved onto the detoured net loads it (run 28).
#
# On the extracted wires, the branches over the late target move up the tree
# as at the tree stage (late_branches.tcl). The late target leaves 8 ps of
# the final target for the moved pins' new wires and for the sign-off's own
# extraction. A moved register may be left up to 10 ps short of setup: the
# round's threshold swaps that follow take every path under the ECO's setup
# margin to SLVT (run 26's first round took -36.3 ps to +20.1 ps). The nets
# whose loads changed are routed again with the round's other changed nets.
# This runs after the incremental global route has started, so that it
# follows the edits.
source $::env(PROJECT_FLOW)/late_branches.tcl

# Returns the nets whose loads changed, by name
proc eco_late_branches {} {
  set late_target  332.0
  set early_margin 2.0
  set setup_floor  -10.0

  # Arrivals count from the clock port, as in scripts/clock_table.tcl. With
  # both corners loaded, the late arrival is the slow corner's.
  set block        [ord::get_db_block]
  set port_arrival [get_property [sta::get_port_pin [get_ports cfg_clk]] arrival_max_rise]
  set root         [[[$block findInst u_clock_mux.u_mux] findITerm Y] getNet]
  set arrival {}
  set slack   {}
  foreach pin [sink_pins $root] {
    dict set arrival [get_full_name $pin] [expr {[late_arrival $pin] - $port_arrival}]
    dict set slack   [get_full_name $pin] [data_slack $pin]
  }
  set times [dict values $arrival]
  set floor [expr {[tcl::mathfunc::min {*}$times] + $early_margin}]
  utl::info FLW 984 [format "ECO: clock window %.1f to %.1f ps over %d sinks, late target %.1f ps" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times] $late_target]

  lassign [move_late_branches $arrival $slack $late_target $floor $setup_floor {}] moved dead names
  set nets {}
  foreach name $names {
    dict set nets $name [$block findNet $name]
  }
  utl::info FLW 985 "ECO: late clock branches: $moved moved, $dead feed buffers removed,\
    [dict size $nets] clock nets to route again"
  return $nets
}
set clock_nets [eco_late_branches]
