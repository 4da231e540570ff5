# ============================================================================
# synth_memory.tcl
# Array to flop mapping ahead of synthesis
# ============================================================================

# Arrays become flops here, before synthesis sees them. Its memory passes
# drop constant lanes and number the rest anew (slot_far[0][13] of the
# netlist held bit 15 of the RTL's slot_far[0]), and move read registers
# into the array under new names.
yosys proc
memory_collect
memory_map
