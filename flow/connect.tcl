# ============================================================================
# connect.tcl
# Supply connection of cells added by a stage
# ============================================================================

# Buffers from port buffering and repair arrive without supply pins on a net,
# and ORFS connects them only in its final report.
global_connect
