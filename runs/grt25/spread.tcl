source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DINT_DB) 2_floorplan.sdc
source $::env(DINT_ROOT)/flow/setup.tcl
source $::env(DINT_ROOT)/flow/loop_region.tcl
set cells [dint::loop_cells]
set area 0.0; set regs 0; set xs {}; set ys {}
foreach inst $cells {
  set m [$inst getMaster]
  set area [expr {$area + [dint::dbu [$m getWidth]] * [dint::dbu [$m getHeight]]}]
  if {[$m isSequential]} {incr regs}
  if {[$inst isPlaced]} { lassign [$inst getLocation] x y; lappend xs [dint::dbu $x]; lappend ys [dint::dbu $y] }
}
set win 0; set warea 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_asm/u_win/* [$inst getName]]} { incr win; set m [$inst getMaster]; set warea [expr {$warea + [dint::dbu [$m getWidth]] * [dint::dbu [$m getHeight]]}] }
}
puts [format "loop cells %d (%d registers), area %.0f um2; window %d cells %.0f um2" [llength $cells] $regs $area $win $warea]
if {[llength $xs] > 20} {
  set xs [lsort -real $xs]; set ys [lsort -real $ys]; set n [llength $xs]
  puts [format "x 5%% %.0f 50%% %.0f 95%% %.0f; y 5%% %.0f 50%% %.0f 95%% %.0f" [lindex $xs [expr {$n/20}]] [lindex $xs [expr {$n/2}]] [lindex $xs [expr {$n*19/20}]] [lindex $ys [expr {$n/20}]] [lindex $ys [expr {$n/2}]] [lindex $ys [expr {$n*19/20}]]]
}
