# ============================================================================
# floorplan.mk
# Outline, macro, pin and power grid settings for squall_cfg
# ============================================================================

# ----------------------------------------------------------------------------
# Outline (frozen at RTL freeze)
# ----------------------------------------------------------------------------
# From 'make outline' on the trial synthesis: 52% starting utilization and
# a die 1.5 times as wide as it is tall. Rows and sites stay on their grid
# (die height a multiple of 0.54 um, width a multiple of 0.81 um).
export DIE_AREA  = 0.000 0.000 223.560 149.040
export CORE_AREA = 2.160 2.160 221.400 146.880

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL  = $(PROJECT_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW)/floorplan.tcl
export PDN_TCL             = $(PROJECT_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_FLOW)/spare_cells.tcl

# ----------------------------------------------------------------------------
# Macros, keep-outs and pins
# ----------------------------------------------------------------------------
# Rows are cut this far around every macro.
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# M8 and M9 carry only the power mesh.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
