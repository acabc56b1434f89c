# ECO stage on the routed database (5_3_fillcell.odb, detailed routing and fill cells done).
# Timing at both corners from parasitics extracted off the routed wires; where setup or hold is
# missed, the resizer repairs it, the changed cells are legalized and only the nets whose pins
# changed or moved are routed again. The result is 5_4_eco.odb, which the flow copies to
# 5_route.odb ahead of the finishing stage. A setup miss deeper than ECO_LIMIT (ns, default 0.2)
# is for placement to mend and is left alone; hold misses are repaired at any depth.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(DINT_ROOT)/flow/padding.tcl
# The router's antenna diodes stand inside the window's padding, which served routing only, so it
# is dropped here and conb_1's, a layout rule, stays.
set_placement_padding -instances [get_cells u_asm/u_win/*] -left 0 -right 0
set_propagated_clock [all_clocks]

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
set limit [expr {[info exists ::env(ECO_LIMIT)] ? $::env(ECO_LIMIT) : 0.2}]

proc dint_eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc dint_eco_slacks {label} {
  set figures {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "dint eco %s: corner %s worst setup %.3f ns, worst hold %.3f ns" $label $name $setup $hold]
    lappend figures $setup $hold
  }
  return $figures
}

dint_eco_extract
set before [dint_eco_slacks before]
set worst_setup [tcl::mathfunc::min {*}[lmap {setup hold} $before {set setup}]]
set worst_hold [tcl::mathfunc::min {*}[lmap {setup hold} $before {set hold}]]
set repair_setup [expr {$worst_setup < 0 && $worst_setup >= -$limit}]
set repair_hold [expr {$worst_hold < 0}]
if {$worst_setup < -$limit} {
  puts [format "dint eco: setup miss %.3f ns is deeper than the ECO limit of %.2f ns and is left alone" $worst_setup $limit]
}
if {!$repair_setup && !$repair_hold} {
  puts "dint eco: nothing to repair, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# signature of every signal net (its instance pins) and place of every instance, before the edits
set block [ord::get_db_block]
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
if {[check_antennas]} {
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

dint_eco_extract
dint_eco_slacks after
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
