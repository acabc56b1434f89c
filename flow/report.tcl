# timing and area of a placed database at the slow corner, with the functional constraints
set odb $::env(DINT_ODB)
set sdc $::env(DINT_SDC)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref

read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob build/flow/lib/*.lib] {
  read_liberty $lib
}
read_db $odb
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
puts [format "core %.1f x %.1f um, placed cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}] $cells $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3

# cells by unit
set units_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  dict incr units_count $unit
}
dict for {unit count} $units_count {
  puts [format "cells %-10s %6d" $unit $count]
}

if {[info exists ::env(DINT_DEF)]} {
  write_def $::env(DINT_DEF)
}
