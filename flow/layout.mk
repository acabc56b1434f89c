# floorplan: 45% of the core with standard cells and macros, 1.6:1
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 12
export PRE_FLOORPLAN_TCL = $(DINT_ROOT)/flow/scan.tcl
export FOOTPRINT_TCL = $(DINT_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(DINT_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(DINT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(DINT_ROOT)/flow/pdn.tcl

# routing: signals on met1 to met4, supplies on met4 and met5
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
