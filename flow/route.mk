# clock tree: timing repair waits until the constraints are read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DINT_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(DINT_ROOT)/flow/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets {rxclk0 rxclk1 pclk}

# global routing, with repair and antenna repair of its own, so the flow's are off
export PRE_GLOBAL_ROUTE_TCL = $(DINT_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DINT_ROOT)/flow/antenna.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_INCREMENTAL_REPAIR = 1

# The first route gives the nets of the worst slack priority and keeps them short. Without it the
# window's nets came out up to 4.5 times their bounding box, and every new route moved the loss to
# other nets (place10: setup -2.31 ns as routed, -2.99 ns routed again in full, -0.52 ns this way).
export ENABLE_RESISTANCE_AWARE = 1
