# ============================================================================
# synth.mk
# Synthesis settings for squall_cfg
# ============================================================================

export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map and ABC's own pass leave 8-bit arithmetic about 160 ps
# short at SS at this size, so both are left out. State machines keep the
# RTL's encoding, because a one-hot recoding gives the state register's
# name to other bits.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc -nofsm

export SYNTH_CANONICALIZE_TCL = $(PROJECT_FLOW)/synth_memory.tcl

export SYNTH_HIERARCHICAL = 0

# Source locations name the checkout's folder, so two clones of one commit
# gave netlists that differed in their attributes alone.
export SYNTH_REPEATABLE_BUILD = 1
