# After the first detailed route: the database is written, then each antenna round (check, diodes,
# detailed route) is run and written in turn, with the wall time of every step, so that a route
# stage stopped inside a round leaves the last clean route to measure and to take up again.
# The flow's own loop of rounds is off (SKIP_ANTENNA_REPAIR_POST_DRT in flow/route.mk); this one
# runs the same commands, at most MAX_REPAIR_ANTENNAS_ITER_DRT rounds.
puts "dint detailed_route 0 took [expr {[clock seconds] - $::dint_route_start}] s"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_dr0.odb

proc dint_timed {label body} {
  set start [clock seconds]
  set result [uplevel 1 $body]
  puts "dint $label took [expr {[clock seconds] - $start}] s"
  return $result
}

set dint_round 1
while {$dint_round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) &&
       [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_$dint_round.log]} {
  dint_timed "repair_antennas $dint_round" {repair_antennas}
  dint_timed "detailed_route $dint_round" {detailed_route {*}$::all_args}
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_ant$dint_round.odb
  incr dint_round
}
puts "dint route stage took [expr {[clock seconds] - $::dint_route_start}] s"
