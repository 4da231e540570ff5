# ============================================================================
# route.mk
# Routing settings for squall_cfg
# ============================================================================

# Global routing clears the overflow beside the row macros slowly (1,929
# congested tiles after 5 extra iterations in run 7, 142 after 25, at over a
# minute each), so it stops after 10 and the detailed router takes the rest.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/route_ndr.tcl

# After the resizer's repairs, incremental global routing went back into the
# congested tiles and had not ended after 35 minutes in run 8. Timing is
# repaired on the routed database instead (flow/eco.tcl).
export SKIP_INCREMENTAL_REPAIR = 1

# The kit has no antenna rules and no diode cell. The stage's antenna repair
# still ran, and the parasitic estimate after it found no global routes
# (EST-0005 in run 8).
export SKIP_ANTENNA_REPAIR = 1

export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/connect.tcl

# Detailed routing stops after 24 iterations. In run 9 the last 20 markers
# took about 2 minutes an iteration from the fifth on, and the stock limit of
# 64 would have spent two more hours on them. What is left goes to the ECO
# stage and is reported by the sign-off's routing check.
export DETAILED_ROUTE_END_ITERATION = 24
