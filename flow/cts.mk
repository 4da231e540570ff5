# ============================================================================
# cts.mk
# Clock tree settings for squall_cfg
# ============================================================================

export PRE_CTS_TCL  = $(PROJECT_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/clock_post.tcl

# Timing is repaired in POST_CTS_TCL, after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1

# Strong buffers 100 um apart keep the tree shallow: the stock settings and
# BUFx12 gave two more levels and about 30 ps more insertion. No net is
# clustered before its H-tree. The clustering that the tree builder once had
# here (40 registers within 80 um) touched no net up to run 13, whose largest
# had 183 sinks. Once the gate groups were split at every macro, the root net
# of run 14 had 259, and clustering put them behind nine leaf buffers of up
# to 28 gates over 90 to 117 um, which raised the tree stage's insertion by
# about 40 ps.
export CTS_ARGS = -repair_clock_nets \
                  -distance_between_buffers 100 \
                  -buf_list {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
