# clock tree: timing repair waits until the constraints are read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DINT_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(DINT_ROOT)/flow/cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets {rxclk0 rxclk1 pclk}

# global routing, with antenna repair of its own
export PRE_GLOBAL_ROUTE_TCL = $(DINT_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DINT_ROOT)/flow/antenna.tcl
export SKIP_ANTENNA_REPAIR = 1
