# ============================================================================
# detail_place.tcl
# Scan chains and scan enable tree after detailed placement
# ============================================================================

set ::env(SCAN_CHAIN_FILE) $::env(RESULTS_DIR)/scan_chains.txt
source $::env(PROJECT_FLOW)/scan_stitch.tcl

# Chain ends reach the west-edge scan ports over long wires, and scan_en
# reaches every flop and clock gate. The resizer leaves a net under case
# analysis alone, so the functional mode's hold on scan_en is lifted while
# these nets are buffered, and set again after.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement
global_connect
