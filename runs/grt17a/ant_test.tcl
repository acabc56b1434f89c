# trial grt17a: diodes on grt17's final global routes (the 775 violations that the flow's last,
# jumper-only repair leaves to the detailed router), with the global router's own incremental route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(DINT_ROOT)/flow/global_route.tcl
puts "dint have routes [grt::have_routes]"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
source $::env(DINT_ROOT)/flow/loop_split.tcl
proc stage_timing {step} {
  estimate_parasitics -global_routing
  puts "dint setup $step"
  report_wns -digits 3
  report_tns -digits 2
  report_worst_slack -min -digits 3
  puts "dint slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
  dint_loop_split $step
}
global_route -start_incremental
global_route -end_incremental
stage_timing loaded
puts "dint antennas before: [check_antennas]"
set t0 [clock seconds]
repair_antennas -iterations 5 -ratio_margin 10
puts "dint repair_antennas took [expr {[clock seconds]-$t0}] s"
puts "dint antennas after: [check_antennas -report_file $::env(REPORTS_DIR)/grt17a_antennas.log]"
stage_timing "after diodes"
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
