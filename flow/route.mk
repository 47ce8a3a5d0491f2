# routing
export PRE_GLOBAL_ROUTE_TCL = $(BRX_FLOW)/route_global.tcl

# fill cells go in ahead of detailed routing, so that the router works
# around them
export PRE_DETAIL_ROUTE_TCL = $(BRX_FLOW)/route_fill.tcl

# a run that still overflows after its iterations goes on to detailed
# routing, so that its result can be read
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
