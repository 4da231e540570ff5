# ============================================================================
# route_ndr.tcl
# Clock rules and overflow terms before global routing
# ============================================================================

# The tree builder gives its nets a double-spacing rule. Where global routing
# overflows, it takes such a rule off one net at a time and starts its
# overflow iterations again, which more than doubled its run time. Only the
# two trunks keep their rule.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [regexp {^(cfg_clk|scan_clk)(_trunk_\d+)?$} [$net getName]]} {
    continue
  }
  $net setNonDefaultRule NULL
  incr relaxed
}
utl::info FLW 950 "Clock rules: $relaxed tree nets back to the default rule, trunks kept"

source $::env(PROJECT_FLOW)/route_layers.tcl

# The flow's incremental routes after the first one run the router's default
# of 50 overflow iterations and then stop on any overflow left (GRT-0116 in
# run 8). They get the first route's terms, and the detailed router clears
# what is left.
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {"-congestion_iterations" ni $args} {
      lappend args -congestion_iterations 10
    }
    global_route_stock {*}$args
  }
}
