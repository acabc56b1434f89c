# placement
# The window's logic fills its gcells at a density of 0.60, which left global routing with
# thousands of overflowing cells there, while the block as a whole used a quarter of its tracks.
export PLACE_DENSITY = 0.45
# free sites on each side of every window cell, in every placement and legalization
export WINDOW_PADDING = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(DINT_ROOT)/flow/hold_fences.tcl
export POST_GLOBAL_PLACE_TCL = $(DINT_ROOT)/flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(DINT_ROOT)/flow/detail_place.tcl
