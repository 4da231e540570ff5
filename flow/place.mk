# ============================================================================
# place.mk
# Placement settings for squall_cfg
# ============================================================================

export PLACE_DENSITY = 0.62

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/detail_place.tcl
