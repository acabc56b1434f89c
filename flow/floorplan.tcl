source $::env(DINT_ROOT)/flow/setup.tcl

lassign [dint::core] x0 y0 x1 y1
set die [[ord::get_db_block] getDieArea]
puts [format "dint core %.2f x %.2f um at (%.2f %.2f), die %.2f x %.2f um" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 \
  [dint::dbu [$die dx]] [dint::dbu [$die dy]]]

# pins: lanes west and transmit east at mid-height, the rest south across the corridor
set middle [expr {($y0 + $y1) / 2.0}]
set lane0 [dint::lane_ports 0]
set lane1 [dint::lane_ports 1]
set lane_span [expr {[llength $lane0] * $dint::side_pin_pitch}]
set lane0_top [expr {$middle + $dint::lane_gap / 2.0 + $lane_span}]
set lane1_top [expr {$middle - $dint::lane_gap / 2.0}]
set transmit [dint::transmit_ports]
set transmit_top [expr {$middle + [llength $transmit] * $dint::side_pin_pitch / 2.0}]
set south [dint::south_ports]
lassign [dint::corridor_span] corridor_west corridor_east
set south_west [expr {($corridor_west + $corridor_east) / 2.0 - [llength $south] * $dint::south_pin_pitch / 2.0}]

set die_x1 [dint::dbu [$die xMax]]

foreach {ports x top} [list $lane0 0 $lane0_top $lane1 0 $lane1_top $transmit $die_x1 $transmit_top] {
  set y [expr {$top - $dint::side_pin_pitch / 2.0}]
  foreach port $ports {
    place_pin -pin_name $port -layer met3 -location [list $x $y] -pin_size {1.0 0.6} -force_to_die_boundary
    set y [expr {$y - $dint::side_pin_pitch}]
  }
}

set y [expr {$transmit_top - [llength $transmit] * $dint::side_pin_pitch - 3 * $dint::side_pin_pitch}]
place_pin -pin_name credit_rtn -layer met3 -location [list $die_x1 $y] -pin_size {1.0 0.6} -force_to_die_boundary

set x [expr {$south_west + $dint::south_pin_pitch / 2.0}]
foreach port $south {
  place_pin -pin_name $port -layer met2 -location [list $x 0] -pin_size {0.28 1.0} -force_to_die_boundary
  set x [expr {$x + $dint::south_pin_pitch}]
}
