# clock tree
# the kit's fanout limit of 8 binds the tree's leaves too. Buffers every
# 100 um stacked 20 levels on the core tree, against 10 at 300 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BRX_FLOW)/cts_scan.tcl
export POST_CTS_TCL = $(BRX_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.03
