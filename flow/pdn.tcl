# ============================================================================
# pdn.tcl
# Power grid of squall_cfg
# ============================================================================

# Strap pitches are set by the cipher region, the densest part of the block
# at about 7.5 W/mm2, so that rails and M5 drop under half of the 3% budget.
# M6 and M7 are real straps rather than via stacks, because a stack from M5
# to M8 leaves M6 pads taller than the deck allows.

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 5.184 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4  -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 9.2   -pitch 21.6 -offset 5.4

# pdngen's default cut arrays break the V6 and V8 spacing rules, so those
# cut pitches are set by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_128x64} -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54

# The generated via would fill the whole 96 nm height of the SRAM pin, which
# breaks M4.W.3, so the grid uses its own via (flow/sram_via.lef).
add_pdn_connect -grid sram -layers {M4 M5} -fixed_vias sram_via45
add_pdn_connect -grid sram -layers {M5 M6}
