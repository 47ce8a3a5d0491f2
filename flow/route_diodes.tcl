# after detailed routing and its antenna repair (POST_DETAIL_ROUTE_TCL):
# diodes of lane nets back into their lanes (flow/lane_groups.tcl)
source $::env(BRX_FLOW)/lane_groups.tcl
::brx_route_lane_diodes $::all_args
