# ============================================================================
# route_ndr.tcl
# Clock rules and overflow terms before global routing
# ============================================================================

# The tree builder gives its nets a double-spacing rule. Where global routing
# overflows, it takes such a rule off one net at a time and starts its
# overflow iterations again, which more than doubled its run time. Only the
# two trunks keep a rule.
set relaxed 0
set trunks  {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[regexp {^(cfg_clk|scan_clk)(_trunk_\d+)?$} [$net getName]]} {
    lappend trunks [$net getName]
    continue
  }
  $net setNonDefaultRule NULL
  incr relaxed
}

# The trunks' double width breaks the kit's rect-only rule where they meet
# the clock pins, the trunk buffers and the mux, and detailed routing kept
# those 18 markers through its later iterations in run 9. The trunks keep
# double spacing at the default width.
create_ndr -name clock_trunk_spacing -spacing {M4:M7 *2} -width {M4:M7 *1}
foreach name $trunks {
  assign_ndr -ndr clock_trunk_spacing -net $name
}
utl::info FLW 950 "Clock rules: $relaxed tree nets back to the default rule, [llength $trunks] trunk nets at double spacing"

source $::env(PROJECT_FLOW)/route_layers.tcl

# The flow's incremental routes after the first one run the router's default
# of 50 overflow iterations and then stop on any overflow left (GRT-0116 in
# run 8). They get the first route's terms, and the detailed router clears
# what is left.
#
# Every route of this stage weighs the layers' resistance. Without it, run 26
# routed the clock net to row writer 6's branch over 86 um between buffers
# 42 um apart, up over a staging macro and back, in place of across the
# channel between the row macros and the staging macros, and its extracted
# clock window ended at 345.1 ps against the flow's 340 ps target (runs 28
# and 29). On run 26's tree stage, a resistance-aware global route took that
# net's guides from 59 boxes to 22, and its estimate of the latest clock sink
# from 383.3 to 335.3 ps and of the mean from 326.9 to 312.3 ps (run 30).
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    if {"-congestion_iterations" ni $args} {
      lappend args -congestion_iterations 10
    }
    if {"-resistance_aware" ni $args} {
      lappend args -resistance_aware
    }
    global_route_stock {*}$args
  }
}
