# ============================================================================
# final.mk
# Final report settings for squall_cfg
# ============================================================================

# M8 and M9 carry the supply mesh, and the platform gives them no resistance,
# which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW)/final_rc.tcl
