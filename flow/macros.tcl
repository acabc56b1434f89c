source $::env(DINT_ROOT)/flow/setup.tcl

set block [ord::get_db_block]
lassign [dint::core] core_x0 core_y0 core_x1 core_y1

# Store rows: u_store0 to u_store3 mirrored in the north row and u_store4 to u_store7 upright in
# the south row, so that dout1 and clk1 of every macro face the central channel. Seven of the nine
# addr1 pins lie on the east side near the write edge or on the write edge itself, and are reached
# through the gaps between macros.
set plan [dint::macro_plan]
dict for {name place} $plan {
  lassign $place x y orient
  set inst [expr {$name eq "desc" ? [dint::desc] : [dint::store $name]}]
  $inst setOrient $orient
  $inst setLocation [dint::um $x] [dint::um $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [dint::um $core_x0] || [$box xMax] > [dint::um $core_x1] ||
      [$box yMin] < [dint::um $core_y0] || [$box yMax] > [dint::um $core_y1]} {
    error "[$inst getName] at ($x $y) does not fit in the core"
  }
  puts [format "dint macro %-40s %s at (%.2f %.2f), top edge %.2f" [$inst getName] $orient $x $y [dint::dbu [$box yMax]]]
}

# soft blockages over the channels between neighbours in a row keep the placer out of their mouths
foreach {west east} {0 1 1 2 2 3 4 5 6 7} {
  set west_box [[dint::store $west] getBBox]
  set east_box [[dint::store $east] getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
}
