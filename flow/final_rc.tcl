# ============================================================================
# final_rc.tcl
# Mesh layer resistance for the final report
# ============================================================================

# Values from the kit's extraction rules, in the platform's units.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
