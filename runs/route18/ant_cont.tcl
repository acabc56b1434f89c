# run route18, continued: the antenna rounds from the database written after the first round
# (5_2_route_ant1.odb), as the flow's stage runs them, then the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_ant1.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]
set all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
proc timed {label cmd} {
  set t0 [clock seconds]
  set r [uplevel 1 $cmd]
  puts "dint $label took [expr {[clock seconds]-$t0}] s"
  return $r
}
set round 2
while { [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_$round.log] && $round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  timed "repair_antennas $round" {repair_antennas}
  timed "detailed_route $round" {detailed_route {*}$all_args}
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_ant$round.odb
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } { error "Design has unrouted nets." }
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
