# routing
export PRE_GLOBAL_ROUTE_TCL = $(BRX_FLOW)/route_antenna.tcl

# fill cells go in ahead of detailed routing, so that the router works
# around them
export PRE_DETAIL_ROUTE_TCL = $(BRX_FLOW)/route_fill.tcl
