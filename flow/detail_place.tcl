# ============================================================================
# detail_place.tcl
# Scan chains after detailed placement
# ============================================================================

set ::env(SCAN_CHAIN_FILE) $::env(RESULTS_DIR)/scan_chains.txt
source $::env(PROJECT_FLOW)/scan_stitch.tcl

# Chain ends reach the west-edge scan ports over long wires, so those nets
# are buffered before the tree is built.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect
