# Run eco12 stopped after its detailed route, in the length check, on a net named with escaped
# brackets (fixed in flow/eco.tcl since). This finishes the stage from 5_4_eco_routed.odb: the
# rerouted nets are those whose routed length differs from 5_3_fillcell.odb's, or that are new.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 5_route.sdc
set block [ord::get_db_block]

proc read_lengths {file} {
  set lengths [dict create]
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    if {![regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} {
      error "unread line in $file: $line"
    }
    dict set lengths $name $length
  }
  close $stream
  return $lengths
}
set before [read_lengths $::env(REPORTS_DIR)/5_3_length_all.csv]
report_wire_length -net * -detailed_route -file $::env(REPORTS_DIR)/5_4_eco_length_all.csv
set after [read_lengths $::env(REPORTS_DIR)/5_4_eco_length_all.csv]

set rerouted 0
set detours 0
set longest_before {none 0}
set longest_after {none 0}
dict for {name length} $after {
  if {[dict exists $before $name] && abs([dict get $before $name] - $length) < 0.01} {
    continue
  }
  incr rerouted
  set net [$block findNet $name]
  set box [$net getTermBBox]
  set reference [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
  if {[dict exists $before $name]} {
    set reference [expr {max($reference, [dict get $before $name])}]
    if {[dict get $before $name] > [lindex $longest_before 1]} {
      set longest_before [list $name [dict get $before $name]]
    }
  }
  if {$length > [lindex $longest_after 1]} {
    set longest_after [list $name $length]
  }
  if {$length > 1.5 * $reference + 25} {
    incr detours
    puts [format "dint eco: detour on %s, %.1f um against %.1f um" $name $length $reference]
  }
}
puts "dint eco: $rerouted nets rerouted, $detours detours"
puts [format "dint eco: longest rerouted net before %s, %.1f um" {*}$longest_before]
puts [format "dint eco: longest rerouted net after %s, %.1f um" {*}$longest_after]
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
puts "dint eco: antenna check after the ECO route: $violations"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# A result with detours fails the stage. It is still written under another name, so that the
# sign-off can measure what the detours cost.
if {$detours > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_rejected.odb
  error "dint eco: $detours rerouted nets went round"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
