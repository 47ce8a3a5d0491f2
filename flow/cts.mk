# clock tree
# the kit's fanout limit of 8 binds the tree's leaves too. Buffers every
# 100 um stacked 20 levels on the core tree, against 10 at 300 um.
# CTS_ARGS replaces the flow's own arguments, so all of them are given here.
# The trunk's sg13g2_buf_16 stays in the list, because the builder buffers
# again any net whose driver is not one of its buffers. Latency balancing and
# dummy loads are off: flow/cts.tcl pads the early branches instead.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 300 \
  -sink_clustering_size 8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -dont_use_dummy_load -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BRX_FLOW)/cts_scan.tcl
export POST_CTS_TCL = $(BRX_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.03
