# ECO stage on the routed database (5_3_fillcell.odb, detailed routing and fill cells done).
# Timing at both corners from the sign-off's own extraction of the routed layout (one SPEF a corner,
# DINT_ECO_SPEF_DIR); where slew, capacitance, setup or hold is missed, the resizer repairs it, the
# changed cells are legalized and only the nets whose pins changed or moved are routed again. The
# result is 5_4_eco.odb, which the flow copies to 5_route.odb ahead of the finishing stage.
# An ECO changes few cells. A setup miss deeper than ECO_LIMIT (ns, default 0.5) is left alone, and
# the stage fails when its changes pass ECO_MAX_CELLS changed cells (default 250) or ECO_MAX_NETS
# rerouted nets (default 1000), or when a rerouted net comes out longer than 1.5 times its length
# before the ECO (or its pins' bounding box, for a new net) plus 25 um. Repairs that large belong in
# the placement or routing stages.
# Extraction is not run in this session: in run route10 it reordered the database's wires, and the
# detailed router then stopped on 206 of them as non-orthogonal (DRT-1010).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(DINT_ROOT)/flow/padding.tcl
set_dont_use $::env(DONT_USE_CELLS)
# The router's antenna diodes stand inside the window's padding, which served routing only, so it
# is dropped here and conb_1's, a layout rule, stays.
set_placement_padding -instances [get_cells u_asm/u_win/*] -left 0 -right 0
set_propagated_clock [all_clocks]

# Names with escaped brackets are not found when get_cells takes them as one list (STA-0349 in run
# eco12), so each is looked up alone.
proc dint_cells_named {names} {
  set cells {}
  foreach name $names {
    lappend cells {*}[get_cells $name]
  }
  return $cells
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
# With a hold margin of 0.05 ns, route12's ECO put 116 hold buffers into the window for two endpoints
# that missed by 0.010 ns, and its detailed route then stalled on 50 violations.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.02}]
set limit [expr {[info exists ::env(ECO_LIMIT)] ? $::env(ECO_LIMIT) : 0.5}]
set max_cells [expr {[info exists ::env(ECO_MAX_CELLS)] ? $::env(ECO_MAX_CELLS) : 250}]
set max_nets [expr {[info exists ::env(ECO_MAX_NETS)] ? $::env(ECO_MAX_NETS) : 1000}]

# The flow's corners and the sign-off's SPEF for each
set spef_dir $::env(DINT_ECO_SPEF_DIR)
foreach {corner spef} {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef} {
  if {![file isfile $spef_dir/$spef]} {
    error "dint eco: $spef_dir/$spef is missing, run the sign-off's parasitics check first"
  }
  read_spef -corner $corner $spef_dir/$spef
}

proc dint_eco_figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "dint eco %s: worst setup %.3f ns, worst hold %.3f ns, %d slew and %d capacitance misses" \
    $label $setup $hold $slew $cap]
  return [list $setup $hold $slew $cap]
}

lassign [dint_eco_figures before] worst_setup worst_hold slew_misses cap_misses
set repair_electrical [expr {$slew_misses > 0 || $cap_misses > 0}]

# The flow connects supplies of cells added after the floorplan only in its finishing stage, and
# global_connect skips dont_touch cells, which left route10's transmit delay cell txclk_delay with
# no supply nets (the power grid check and the IR drop analysis then stopped). After a
# global_connect, any cell still without a supply net is released, connected and held again.
proc dint_unsupplied {block} {
  set names {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend names [$inst getName]
        break
      }
    }
  }
  return $names
}
set block [ord::get_db_block]
global_connect
set unsupplied [dint_unsupplied $block]
puts "dint eco: [llength $unsupplied] cells without supply nets after global_connect: $unsupplied"
if {[llength $unsupplied] > 0} {
  unset_dont_touch [dint_cells_named $unsupplied]
  global_connect
  set_dont_touch [dint_cells_named $unsupplied]
  set left [dint_unsupplied $block]
  puts "dint eco: [llength $left] cells still without supply nets: $left"
}

# Scan ports joined after placement can sit straight on a flop (scan_in[5] and scan_out[2] in
# run route10), so each such port gets a buffer of its own.
proc dint_is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]) && ![dint_is_buffer [$iterm getInst]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    lappend bare_ports $bterm
  }
}
puts "dint eco: [llength $bare_ports] ports without a buffer: [lmap bterm $bare_ports {$bterm getName}]"
set repair_electrical [expr {$repair_electrical || [llength $bare_ports] > 0}]
set repair_setup [expr {$worst_setup < 0 && $worst_setup >= -$limit}]
set repair_hold [expr {$worst_hold < 0}]
if {$worst_setup < -$limit} {
  puts [format "dint eco: setup miss %.3f ns is deeper than the ECO limit of %.2f ns and is left alone" $worst_setup $limit]
}
if {!$repair_electrical && !$repair_setup && !$repair_hold && [llength $unsupplied] == 0} {
  puts "dint eco: nothing to repair, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# signature of every signal net (its instance pins) and place of every instance, before the edits
proc dint_is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}
proc dint_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![dint_is_supply $net]} {
    dict set pins_before [$net getName] [dint_net_pins $net]
  }
}
set place_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set place_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
# The port keeps its net, whose name the netlist gives the port; the cells move to a new net
# behind the buffer. Run eco10 round f renamed the port's net instead, and the written netlist then
# left the net undriven and gave the port two drivers (sign-off structure check).
set port_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
foreach bterm $bare_ports {
  set name [string map {[ _ ] {}} [$bterm getName]]
  set net [$bterm getNet]
  set core_net [odb::dbNet_create $block "${name}_core"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $core_net
  }
  set buffer [odb::dbInst_create $block $port_master "${name}_port_buffer"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $core_net
  } else {
    [$buffer findITerm A] connect $core_net
    [$buffer findITerm X] connect $net
  }
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}
if {$repair_electrical} {
  repair_design
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$repair_hold} {
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
}
# Only new and resized cells may move, so that few nets lose their wires. They keep a free site on
# either side: a hold buffer set against a window register in eco12's first run left the
# register's RESET_B without an access point (DRT-1231).
set held {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $place_before $name]
      && [lindex [dict get $place_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend moving $name
  }
}
if {[llength $moving] > 0} {
  set_placement_padding -instances [dint_cells_named $moving] -left 1 -right 1
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells: new, removed, resized or moved, fill cells aside
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $place_before $name] || [dict get $place_before $name] ne $now} {
    incr changed_cells
  }
}
foreach name [dict keys $place_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed_cells
  }
}

# nets whose pins changed, or whose instances moved or changed size, are routed again
set touched {}
foreach net [$block getNets] {
  if {[dint_is_supply $net]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dint_net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $place_before [$inst getName]] || [dict get $place_before [$inst getName]] ne $now} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend touched $net
  }
}
puts "dint eco: $changed_cells changed cells, [llength $touched] nets to route again (bounds $max_cells and $max_nets)"
if {$changed_cells > $max_cells || [llength $touched] > $max_nets} {
  error "dint eco: the repair changes $changed_cells cells and [llength $touched] nets, over the ECO's bounds of $max_cells and $max_nets; a repair that large belongs in placement or routing"
}

# Routed lengths from the database's wires, in um. report_wire_length skips a net named with
# escaped brackets (wr_data\[38\]) when it is given by name, so every net is reported and the
# wanted ones are kept.
proc dint_routed_lengths {nets file} {
  set wanted [dict create]
  foreach net $nets {
    dict set wanted [$net getName] 1
  }
  if {[dict size $wanted] == 0} {
    return [dict create]
  }
  report_wire_length -net * -detailed_route -file $file
  set lengths [dict create]
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    if {![regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} {
      close $stream
      error "dint eco: unread line in $file: $line"
    }
    if {[dict exists $wanted $name]} {
      dict set lengths $name $length
    }
  }
  close $stream
  return $lengths
}
proc dint_longest {lengths} {
  set longest {none 0}
  dict for {name length} $lengths {
    if {$length > [lindex $longest 1]} {
      set longest [list $name $length]
    }
  }
  return $longest
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
set routed [lsearch -all -inline -not [lmap net $touched {expr {[$net getWire] eq "NULL" ? "" : $net}}] {}]
set length_before [dint_routed_lengths $routed $::env(REPORTS_DIR)/5_4_eco_length_before.csv]
foreach net $routed {
  odb::dbWire_destroy [$net getWire]
}

# The window's tiles are full, so the few rerouted nets may share a tile over its capacity. The
# detailed router clears that.
global_route -end_incremental -allow_congestion

set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $::env(NUM_CORES)}]
set_thread_count $threads
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]

# The router can stop with DRT-1231 on a pin of a net that was not touched (eco12: a window
# register's RESET_B, the same pin in two runs). That net loses its wire too and the route runs again.
# The pin is named only in the log.
set log_file [expr {[info exists ::env(DINT_ECO_LOG)] ? $::env(DINT_ECO_LOG) : "$::env(LOG_DIR)/5_4_eco.log"}]
proc dint_route_with_access_retry {route_args log_file attempts} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      return
    }
    if {![regexp {DRT-1231} $message] || $attempt >= $attempts} {
      error $message
    }
    set stream [open $log_file]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {[llength $pins] == 0} {
      error "dint eco: DRT-1231 without a pin in $log_file"
    }
    set pin [lindex $pins end]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "dint eco: DRT-1231 on $pin, whose instance is not found"
    }
    set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
    puts "dint eco: DRT-1231 on $pin, net [$net getName] loses its wire, route again"
    if {[$net getWire] ne "NULL"} {
      set ::length_before [dict merge $::length_before \
        [dint_routed_lengths [list $net] $::env(REPORTS_DIR)/5_4_eco_length_retry.csv]]
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::touched $net
  }
}
dint_route_with_access_retry $route_args $log_file 4
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb

set length_after [dint_routed_lengths $touched $::env(REPORTS_DIR)/5_4_eco_length_after.csv]
lassign [dint_longest $length_before] name length
puts [format "dint eco: longest rerouted net before %s, %.1f um" $name $length]
lassign [dint_longest $length_after] name length
puts [format "dint eco: longest rerouted net after %s, %.1f um" $name $length]
set detours 0
foreach net $touched {
  set name [$net getName]
  if {![dict exists $length_after $name]} {
    error "dint eco: rerouted net $name has no routed length"
  }
  set box [$net getTermBBox]
  set reference [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
  if {[dict exists $length_before $name]} {
    set reference [expr {max($reference, [dict get $length_before $name])}]
  }
  set after [dict get $length_after $name]
  if {$after > 1.5 * $reference + 25} {
    incr detours
    puts [format "dint eco: detour on %s, %.1f um against %.1f um" $name $after $reference]
  }
}
if {$detours > 0} {
  error "dint eco: $detours rerouted nets went round, see 5_4_eco_routed.odb"
}

# The diodes' nets go through global routing again, which marks the guides congested unless it
# is told otherwise, and the detailed router then refuses them (DRT-0352 in run route10's ECO).
if {[check_antennas]} {
  repair_antennas -iterations 5 -ratio_margin 10 -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Slack after the ECO is the sign-off's to measure, on parasitics extracted again.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
