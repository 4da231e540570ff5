# ============================================================================
# pdn.tcl
# Power grid of squall_cfg
# ============================================================================

# Strap pitches follow from the cipher region, the densest part of the block
# at about 7.5 W/mm2, or J = 7.5 / 0.63 = 11.9 uA/um2 at SS. The budget is 3%
# of 0.63 V (18.9 mV) per rail: rails and M5 take half, the mesh the other.
# Sheet resistances are the platform's per-um figures at minimum width.
#
#   layer  width  pitch  current      ohm/um  fed every  drop
#   M1+M2  0.018   0.54    6.4 uA/um   28.0    10.8 um   2.6 mV, 1.0 in vias
#   M5     0.216  10.8   128   uA/um    2.14    5.4 um   1.0 mV
#   M6     0.288   5.4    64   uA/um    1.32   10.8 um   1.2 mV
#   M7     0.544  10.8   128   uA/um    0.74   10.8 um   1.4 mV
#   M8     1.6    10.8   128   uA/um    0.44   21.6 um   3.3 mV, 1.5 in vias
#
# Rails and M5 take 4.6 mV (0.7%), M6 to M8 7.4 mV (1.2%), 1.9% in all, which
# leaves room for the die's bumps. The M9 straps are the block's pins. The
# macros draw less (4 mW per 256x64 over 700 um2, 9 uA/um2), but their M4
# pins need M5 straps of their own at a finer pitch, since the core pitch can
# miss a regfile 8.36 um wide. M6 and M7 are real straps rather than via
# stacks: a stack from M5 to M8 leaves M6 pads taller than the deck's 640 nm.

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
