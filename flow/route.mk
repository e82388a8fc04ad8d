# DBS routing and finishing settings

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(DBS_ROOT)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(DBS_ROOT)/flow/grt_post.tcl
# Repair only the worst tenth of the failing endpoints on the routed
# wires: repair of all of them ran 230 passes at -0.17 ns without progress.
export TNS_END_PERCENT = 10

# Filling
# Decap cells break Metal1 spacing once placed after detailed routing.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO in the detailed-route session (flow/eco.tcl): the router keeps its own
# wires only within the session that routed them
export POST_DETAIL_ROUTE_TCL = $(DBS_ROOT)/flow/eco.tcl
