# ============================================================================
# synth.mk
# Synthesis settings for squall_cfg
# ============================================================================

export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map and ABC's own pass leave 8-bit arithmetic about 160 ps
# short at SS at this size, so both are left out.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export SYNTH_HIERARCHICAL = 0
