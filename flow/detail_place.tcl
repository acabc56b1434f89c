source $::env(DINT_ROOT)/flow/setup.tcl
source $::env(DINT_ROOT)/flow/padding.tcl
source $::env(DINT_ROOT)/flow/fences.tcl

set block [ord::get_db_block]

foreach fence [dint_fences] {
  lassign $fence name x0 y0 x1 y1 cells
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dint::um $x0] [dint::um $y0] [dint::um $x1] [dint::um $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "dint fence %s: %d cells in (%.2f %.2f) (%.2f %.2f)" $name [llength $cells] $x0 $y0 $x1 $y1]
}

# buffers added by placement repair come without supply connections
global_connect
