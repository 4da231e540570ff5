# ============================================================================
# route.mk
# Routing settings for squall_cfg
# ============================================================================

export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/connect.tcl
