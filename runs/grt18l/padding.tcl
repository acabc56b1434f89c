# trial grt18l: clk18b's global-routing database checked with and without the window's padding
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(DINT_ROOT)/flow/global_route.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
puts "dint global padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT), window padding $window_padding"
if {[catch {check_placement -verbose} message]} {
  puts "dint check_placement with the window's padding: $message"
}
set_placement_padding -instances [get_cells u_asm/u_win/*] -left 0 -right 0
check_placement -verbose
puts "dint check_placement without the window's padding: passed"
