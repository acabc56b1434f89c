source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(DINT_ROOT)/flow/setup.tcl
source $::env(DINT_ROOT)/flow/loop_region.tcl
set loop {}
foreach inst [dint::loop_cells] { dict set loop [$inst getName] 1 }
foreach box {{2400 905 3100 1605} {2400 905 2750 1255} {2750 1255 3100 1605} {2000 905 2400 1605}} {
  lassign $box x0 y0 x1 y1
  set a 0.0; set al 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [$m getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set x [dint::dbu $x]; set y [dint::dbu $y]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set ar [expr {[dint::dbu [$m getWidth]] * [dint::dbu [$m getHeight]]}]
      set a [expr {$a + $ar}]
      if {[dict exists $loop [$inst getName]]} { set al [expr {$al + $ar}] }
    }
  }
  set A [expr {($x1-$x0)*($y1-$y0)}]
  puts [format "dens box %s: cells %.3f, loop cells %.3f" $box [expr {$a/$A}] [expr {$al/$A}]]
}
