# trial grt18l: clk18b's global-routing database, whose final diodes left a cell inside the window's
# padding (DPL-0033), legalized with the global router's incremental route of the moved cells' nets
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(DINT_ROOT)/flow/global_route.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
source $::env(DINT_ROOT)/flow/loop_split.tcl
proc stage_timing {step} {
  estimate_parasitics -global_routing
  puts "dint setup $step"
  report_wns -digits 3
  report_tns -digits 2
  report_worst_slack -min -digits 3
  dint_loop_split $step
}
global_route -start_incremental
global_route -end_incremental
stage_timing loaded
puts "dint antennas before: [check_antennas]"
if {[catch {check_placement -verbose} message]} {
  puts "dint check_placement before: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
puts "dint antennas after: [check_antennas]"
check_placement -verbose
puts "dint check_placement after: passed"
stage_timing "legalized"
