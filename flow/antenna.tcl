# The flow's own repair is off (SKIP_INCREMENTAL_REPAIR). Its incremental routes cannot rip up the
# nets in place, so in the window's full tiles they sent rerouted nets round the block at up to 4.5
# times their bounding box (run place10 lost 1.75 ns so). Large changes are followed by a full route.

# Incremental routes and the resizer's own reroutes run without the resistance-aware mode, which
# stopped this OpenROAD with GRT-0183 (heap underflow in the 3D maze). Every global_route call
# sets the mode, so a call without it that routes nothing turns it off.
proc plain_incremental_mode {} {
  global_route -start_incremental
  global_route -end_incremental
}

proc route_in_full {step} {
  detailed_placement
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$step.rpt
  plain_incremental_mode
}

# After the diodes the cells are legalized and the design is routed again in full, and the jumpers
# that the full route drops are put in again. An incremental route there sent the moved cells' nets
# round the window's full tiles: grt13e went from -0.567 to -2.542 ns, one loop net at 0.294 pF.
proc legalize_and_route {step} {
  route_in_full $step
  repair_antennas -iterations 2 -ratio_margin $::dint_antenna_margin -jumper_only
}

# The resizer can hit GRT-0183 in its own reroutes. The changes made up to then stand, and the
# next full route replaces the routes.
proc tolerate_maze_stop {command} {
  if {[catch {uplevel 1 $command} message]} {
    if {![regexp {GRT-0183} $message]} {
      error $message
    }
    puts "dint $command stopped with $message"
  }
}

source $::env(DINT_ROOT)/flow/loop_split.tcl
proc report_stage_timing {step} {
  estimate_parasitics -global_routing
  puts "dint setup after $step"
  report_wns
  report_tns
  dint_loop_split "after $step"
}

plain_incremental_mode

# Slew and capacitance first, with margin: the antenna diodes and routed wires come after the last
# repair. At margins of 20 and 20, route21 left 921 pins over the 1 ns slew limit at ss, most of them
# between 1.00 and 1.20 ns, and 2 drivers over their capacitance limit.
set ::env(SLEW_MARGIN) 35
set ::env(CAP_MARGIN) 30
estimate_parasitics -global_routing
tolerate_maze_stop repair_design_helper
route_in_full design
report_stage_timing "repair_design"

# Timing repair on clean routes, then a full route that takes its buffers and sizes.
tolerate_maze_stop repair_timing_helper
route_in_full timing
report_stage_timing "repair_timing"

# The full route after timing repair lost 0.65 ns against the repair's own estimate (place13d: -0.024
# ns within repair_timing, -0.669 ns routed), so timing is repaired once more on the routed wires.
tolerate_maze_stop repair_timing_helper
route_in_full timing_again
report_stage_timing "second repair_timing"

# Antenna repair after the last full route: a full route drops the jumpers of an earlier repair,
# which left 1,970 violations and a second set of diodes (global-routing trial 4 on place10, runs/grt10.rst).
# A margin of 30 put 10,432 diodes into the window and lost 0.81 ns there once legalized and routed,
# and 10 put 5,982 and lost 0.30 ns (runs/place12.rst).
# The diodes land beside window cells inside their padding (DPL-0011 in run place9), so the cells
# are legalized again and the nets of whatever moved are routed again.
set ::dint_antenna_margin 10
repair_antennas -iterations 5 -ratio_margin $::dint_antenna_margin
legalize_and_route antenna
report_stage_timing "antenna repair"

# The full route after the diodes moves routes and drops the jumpers, and the jumpers put back leave
# violations that need diodes (775 in run grt17). Left to the detailed router, each of its antenna
# rounds put diodes into routed tiles and routed again from tens of thousands of violations (route16:
# 1,728 diodes, then 45,848 violations and 84 min). Diodes on the final global routes, with the global
# router's own incremental route of their nets, cleared them in 4 min at no loss (trial grt17a: 775
# to 0 violations, 2,379 diodes, setup -0.290 to -0.280 ns, runs/grt17a.rst).
repair_antennas -iterations 5 -ratio_margin $::dint_antenna_margin
report_stage_timing "final antenna repair"

# Those diodes can stand in the window's padding, which only kept routing room, and the placement
# check below then stopped the stage (DPL-0033 in run clk18). Legalizing them again needs an
# incremental route, which stopped with GRT-0183 (trial grt18l), so the padding is dropped here, as
# the ECO stage does.
set_placement_padding -instances [get_cells u_asm/u_win/*] -left 0 -right 0

# Slew and capacitance are repaired before antenna repair only. A repair after it stopped with
# EST-0104 (inconsistent parasitics state), on the antenna repair's routes and again after a full
# route (runs place13, place13c and place13d).

puts "dint clock skew at global routing"
report_clock_skew -setup -corner slow -digits 3
report_clock_skew -hold -corner fast -digits 3

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
report_worst_slack -max
report_worst_slack -min
