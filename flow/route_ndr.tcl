# ============================================================================
# route_ndr.tcl
# Clock rules before global routing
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
