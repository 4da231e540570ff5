# ============================================================================
# place.mk
# Placement settings for squall_cfg
# ============================================================================

export PLACE_DENSITY = 0.62

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/detail_place.tcl

# Slew is repaired to 80% of the Liberty limit before routing. A routed
# wire runs longer than its placement estimate, and run 15 ended with a
# select net of 41 loads at 340 ps against the 320 ps limit.
export SLEW_MARGIN = 20
