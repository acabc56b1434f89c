# Bad input for scripts/check_floorplan.tcl: the placed database with u_store1 turned upright,
# so that its read port faces the north edge. The check must report the orientation and fail.
#   DINT_ODB=build/flow/results/sky130hd/dint/base/3_place.odb openroad -exit tests/cases/rotated_macro.tcl
#   DINT_ODB=build/flow/tests/rotated_macro.odb openroad -exit scripts/check_floorplan.tcl
read_db $::env(DINT_ODB)

set store1 {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [string match u_store1/* [$inst getName]]} {
    set store1 $inst
  }
}
set box [$store1 getBBox]
set x [$box xMin]
set y [$box yMin]
$store1 setPlacementStatus PLACED
$store1 setOrient R0
$store1 setLocation $x $y
$store1 setPlacementStatus FIRM

file mkdir build/flow/tests
write_db build/flow/tests/rotated_macro.odb
