# ============================================================================
# cts.mk
# Clock tree settings for squall_cfg
# ============================================================================

export PRE_CTS_TCL  = $(PROJECT_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_FLOW)/clock_post.tcl

# Timing is repaired in POST_CTS_TCL, after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1

# Clusters of up to 40 registers within 80 um, and strong buffers 100 um
# apart, keep the tree shallow: the stock clusters and BUFx12 gave two more
# levels and about 30 ps more insertion.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 40 -sink_clustering_max_diameter 80 \
                  -distance_between_buffers 100 \
                  -buf_list {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
