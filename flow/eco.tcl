# ECO stage on the routed database (5_3_fillcell.odb, detailed routing and fill cells done).
# Timing at both corners from the sign-off's own extraction of the routed layout (one SPEF a corner,
# DINT_ECO_SPEF_DIR); where slew, capacitance, setup or hold is missed, the resizer repairs it, the
# changed cells are legalized and only the nets whose pins changed or moved are routed again. The
# result is 5_4_eco.odb, which the flow copies to 5_route.odb ahead of the finishing stage.
# A setup miss deeper than ECO_LIMIT (ns, default 5) is for placement to mend and is left alone.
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

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
set limit [expr {[info exists ::env(ECO_LIMIT)] ? $::env(ECO_LIMIT) : 5}]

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
  unset_dont_touch [get_cells $unsupplied]
  global_connect
  set_dont_touch [get_cells $unsupplied]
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
# only new and resized cells may move, so that few nets lose their wires
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $place_before $name]
      && [lindex [dict get $place_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, or whose instances moved or changed size, lose their wires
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
  if {$changed} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "dint eco: [llength $touched] nets to route again"
# The window's tiles are full, so the few rerouted nets may share a tile over its capacity. The
# detailed router clears that.
global_route -end_incremental -allow_congestion

set threads [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : $::env(NUM_CORES)}]
set_thread_count $threads
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb

# The diodes' nets go through global routing again, which marks the guides congested unless it
# is told otherwise, and the detailed router then refuses them (DRT-0352 in run route10's ECO).
if {[check_antennas]} {
  repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Slack after the ECO is the sign-off's to measure, on parasitics extracted again.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
