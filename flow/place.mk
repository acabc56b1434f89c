# placement
# The window's wiring overflows global routing where its cells stand close, while the block as a
# whole uses a third of its tracks: 17,150 overflows at a density of 0.60, 1,580 at 0.45. At 0.40
# detailed routing stalled on met1 in the window's pin-dense tiles, and at 0.32 the 50 um tiles
# with 0.16 signal pins per um2 or more fell from 123 to 28 (runs/place10.rst).
export PLACE_DENSITY = 0.32
# free sites on each side of every window cell, in every placement and legalization
export WINDOW_PADDING = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(DINT_ROOT)/flow/hold_fences.tcl
export POST_GLOBAL_PLACE_TCL = $(DINT_ROOT)/flow/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(DINT_ROOT)/flow/detail_place.tcl
