source $::env(DINT_ROOT)/flow/padding.tcl

# Lower layers lose more capacity to the cells' pins and the macros' edges. The placer must not see
# these figures, or it spreads cells as though every layer were full, so they are set here.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
