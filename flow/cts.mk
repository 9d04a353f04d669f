# clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks.
# Trunk buffers 500 um apart keep clk_core's insertion near 2.7 ns across the die, where 100 um
# gave 4.2 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 500

# The clock gates form the tree builder's macro tree, which it otherwise clusters by fours over
# 1.4 mm. CTS_ARGS replaces the settings above, so they are repeated as flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter $(CTS_CLUSTER_DIAMETER)

# Timing is repaired in the hook, after the SDC is read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(MMT_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(MMT_ROOT)/flow/cts.tcl
export HOLD_SLACK_MARGIN = 0.03
# Repair works on the worst tenth of the failing endpoints in each pass, which bounds its run
# time at this size.
export TNS_END_PERCENT = 10
