# routing
export PRE_GLOBAL_ROUTE_TCL = $(BRX_FLOW)/route_global.tcl
export POST_DETAIL_ROUTE_TCL = $(BRX_FLOW)/route_diodes.tcl

# fill without decap cells, placed after detailed routing, because antenna
# repair after routing needs room for its diodes (DPL-0036 with fill placed
# first)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ten iterations left 18 gcells in overflow beside the south row's centre
# gap, and thirty cleared them in three and a half minutes. A run that still
# overflows goes on to detailed routing, so that its result can be read.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# repair at global routing, at both corners, with the scan enable free as in
# the tree stage. Global routing of the first pass (route-1) went without it,
# because the incremental routing after repair stalled on 18 gcells left in
# overflow; thirty iterations now leave none, and each incremental call keeps
# -allow_congestion (flow/route_global.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
