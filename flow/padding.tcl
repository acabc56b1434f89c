# conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The window's select-and-mark logic overflowed global routing on met1 and met3 at the density
# that the rest of the block takes, so its cells keep sites free on each side.
set window_padding [expr {[info exists ::env(WINDOW_PADDING)] ? $::env(WINDOW_PADDING) : 1}]
set_placement_padding -instances [get_cells u_asm/u_win/*] -left $window_padding -right $window_padding
