set root [file normalize [file join [file dirname [info script]] ..]]
set started [clock seconds]

foreach name {DINT_ODB DINT_CORNER DINT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock_report: $name is not set"
    exit 1
  }
}
set odb [file normalize $::env(DINT_ODB)]
set corner $::env(DINT_CORNER)
set report_file [file normalize $::env(DINT_REPORT)]
set spef [expr {[info exists ::env(DINT_SPEF)] && $::env(DINT_SPEF) ne "" ? [file normalize $::env(DINT_SPEF)] : ""}]
set extra_sdc [expr {[info exists ::env(DINT_EXTRA_SDC)] && $::env(DINT_EXTRA_SDC) ne "" ? [file normalize $::env(DINT_EXTRA_SDC)] : ""}]

set lines {}
set failed 0

proc note {text} {
  global lines
  lappend lines $text
}

proc finish {} {
  global lines failed report_file started
  note [format "runtime %d s" [expr {[clock seconds] - $started}]]
  note [expr {$failed ? "result FAIL" : "result PASS"}]
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  exit [expr {$failed ? 1 : 0}]
}

# one line per figure; a limit of "info" is reported without a verdict
proc figure {name value limit detail} {
  global failed
  if {$limit eq "info"} {
    set verdict INFO
    set shown "-"
  } else {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    set shown [format [expr {[string is integer $limit] ? "%d" : "%.3f"}] $limit]
  }
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set value [format [expr {[string is integer $value] ? "%d" : "%.3f"}] $value]
  note [format "%-34s %8s %8s  %-4s  %s" $name $value $shown $verdict $detail]
}

proc unmeasured {name reason} {
  global failed
  set failed 1
  note [format "%-34s %8s %8s  %-4s  %s" $name - - FAIL "not measured: $reason"]
}

# corner
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch -- $corner {
  ss {
    set liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
    set core_limits {3.5 0.6}
  }
  ff {
    set liberty $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
    set core_limits {info 0.6}
  }
  default {
    puts stderr "clock_report: DINT_CORNER must be ss or ff, not $corner"
    exit 1
  }
}
set lane_limits {1.5 2.0}
set transmit_limit 1.0
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 8 sky130_sram_1kbyte_1rw1r_32x256_8 1}

note "clock report, corner $corner"
note "database $odb"
note "cell library [file tail $liberty]"

if {[catch {
  read_liberty $liberty
  set sram_libs [lsort [glob -nocomplain $root/build/flow/lib/*.lib]]
  foreach lib $sram_libs {
    read_liberty $lib
  }
  foreach {master count} $sram_masters {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      error "no Liberty for $master under $root/build/flow/lib"
    }
  }
  note "macro libraries [lmap lib $sram_libs {file tail $lib}]"
  note "The SRAM Liberty is a typical view at every corner, so figures that include macro clock pins are estimates."

  foreach file [list $odb $spef] {
    if {$file ne "" && ![file exists $file]} {
      error "$file does not exist"
    }
  }
  read_db $odb

  # The constraints source their neighbours relative to the repository root.
  set ::clock_tree_built 1
  set here [pwd]
  cd $root
  read_sdc constraints/dint_func.sdc
  cd $here
  set_propagated_clock [all_clocks]
  if {$extra_sdc ne ""} {
    source $extra_sdc
    note "extra constraints $extra_sdc"
  }

  if {$spef ne ""} {
    # the sign-off's extraction separates hierarchy with "|", the flow's with "/"
    set channel [open $spef r]
    set divider ""
    while {$divider eq "" && [gets $channel line] >= 0} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $channel
    if {$divider eq ""} {
      error "$spef has no *DIVIDER line"
    }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    note "parasitics from $spef"
  } else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    note "parasitics estimated from placement (estimate_parasitics -placement, no SPEF given)"
  }

  if {abs([sta::unit_scale time] - 1e-9) > 1e-15} {
    error "time unit is not 1 ns"
  }
  sta::find_timing -full_update
} message]} {
  unmeasured setup $message
  finish
}

note "Arrivals include the derating of the constraints. Each spread and skew is taken over late (max) and over early (min) arrivals, and the larger is reported. Insertion is the largest late arrival."
note ""
note [format "%-34s %8s %8s  %-4s  %s" figure ns limit "" "extreme pins"]

source [file join $root scripts clock_arrivals.tcl]

# {largest its_pin smallest its_pin} of a dict of pin name to value
proc extremes {values} {
  set sorted [lsort -real -stride 2 -index 1 $values]
  return [list [lindex $sorted end] [lindex $sorted end-1] [lindex $sorted 1] [lindex $sorted 0]]
}

proc insertion {pins clock} {
  set values {}
  foreach pin $pins {
    dict set values [get_full_name $pin] [clock_arrival $pin $clock [active_transition $pin] max]
  }
  return [extremes $values]
}

# {spread detail} of a dict of pin name to {late early}
proc spread {values} {
  set best {}
  foreach side {max min} index {0 1} {
    lassign [extremes [dict map {name pair} $values {lindex $pair $index}]] high high_pin low low_pin
    set width [expr {$high - $low}]
    if {![llength $best] || $width > [lindex $best 0]} {
      set best [list $width [format "%s: %s %.3f, %s %.3f" [expr {$side eq "max" ? "late" : "early"}] $high_pin $high $low_pin $low]]
    }
  }
  return $best
}

# registers without a clock
if {[catch {
  set clocked {}
  foreach cell [all_registers -cells -clock [all_clocks]] {
    dict set clocked [get_full_name $cell] 1
  }
  set unclocked {}
  foreach cell [all_registers -cells] {
    if {![dict exists $clocked [get_full_name $cell]]} {
      lappend unclocked [get_full_name $cell]
    }
  }
  figure "registers without a clock" [llength $unclocked] 0 [lrange $unclocked 0 2]
} message]} {
  unmeasured "registers without a clock" $message
}

# core_clk to every flop and macro clock pin
if {[catch {
  set sinks {}
  set flops 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [dict keys $sram_masters]} {
      incr flops
    }
    dict set sinks [get_full_name $pin] $pin
  }
  if {!$flops} {
    error "no flops on core_clk"
  }
  foreach {master count} $sram_masters {
    set cells [get_cells -hierarchical -filter "ref_name == $master"]
    if {[llength $cells] != $count} {
      error "found [llength $cells] $master, expected $count"
    }
    foreach cell $cells {
      foreach port {clk0 clk1} {
        set pin [get_pins -quiet -of_objects $cell -filter "name == $port"]
        if {[llength $pin] != 1} {
          error "no $port on [get_full_name $cell]"
        }
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  lassign $core_limits insertion_limit skew_limit

  set values {}
  dict for {name pin} $sinks {
    set transition [active_transition $pin]
    dict set values $name [list [clock_arrival $pin core_clk $transition max] [clock_arrival $pin core_clk $transition min]]
  }
  lassign [extremes [dict map {name pair} $values {lindex $pair 0}]] high high_pin
  figure "core_clk insertion" $high $insertion_limit "$high_pin ($flops flops, [expr {[dict size $sinks] - $flops}] macro pins)"
  lassign [spread $values] width detail
  figure "core_clk skew" $width $skew_limit $detail
} message]} {
  unmeasured "core_clk insertion and skew" $message
}

# lanes: capture flops are the first registers after rxN_llr, rxN_valid and rxN_sob
foreach lane {0 1} {
  set clock rxclk$lane
  lassign $lane_limits spread_limit insertion_limit
  if {[catch {
    set captures {}
    foreach port [get_ports rx${lane}_*] {
      set endpoints [get_fanout -from $port -endpoints_only -flat]
      if {![llength $endpoints]} {
        error "[get_full_name $port] reaches no register"
      }
      foreach data_pin $endpoints {
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $data_pin] -filter "is_register_clock == 1"]
        if {[llength $clock_pin] != 1} {
          error "[get_full_name $port] reaches [get_full_name $data_pin], which is no register data pin"
        }
        dict set captures [get_full_name $data_pin] [list $data_pin $clock_pin [sta::get_port_pin $port]]
      }
    }
    if {[dict size $captures] != 8} {
      error "found [dict size $captures] capture flops, expected 8"
    }

    set values {}
    set clock_pins {}
    dict for {name entry} $captures {
      lassign $entry data_pin clock_pin port_pin
      set transition [active_transition $clock_pin]
      set pair {}
      foreach side {max min} {
        set data [expr {[data_arrival $data_pin $clock $side] - [data_arrival $port_pin $clock $side]}]
        lappend pair [expr {$data - [clock_arrival $clock_pin $clock $transition $side]}]
      }
      dict set values $name $pair
      lappend clock_pins $clock_pin
    }
    lassign [spread $values] width detail
    figure "lane $lane data-minus-clock spread" $width $spread_limit $detail
    lassign [insertion $clock_pins $clock] high high_pin
    figure "lane $lane capture insertion" $high $insertion_limit $high_pin
  } message]} {
    unmeasured "lane $lane" $message
  }

  if {[catch {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    if {![llength $pins]} {
      error "no flops on $clock"
    }
    lassign [insertion $pins $clock] high high_pin
    figure "lane $lane domain insertion" $high info "$high_pin ([llength $pins] flops)"
  } message]} {
    unmeasured "lane $lane domain insertion" $message
  }
}

# Transmit clock-to-pin: tx_* from the rising core_clk edge, either data transition, and the
# rising txclk from the falling core_clk edge, which is the rise edge of the generated txclk.
if {[catch {
  set outputs [get_ports tx_*]
  if {[llength $outputs] != 42} {
    error "found [llength $outputs] tx_* outputs, expected 42"
  }
  set values {}
  foreach port $outputs {
    set pin [sta::get_port_pin $port]
    dict set values [get_full_name $port] [list [data_arrival $pin core_clk max] [data_arrival $pin core_clk min]]
  }
  set pin [sta::get_port_pin [get_ports txclk]]
  dict set values txclk [list [clock_arrival $pin txclk rise max] [clock_arrival $pin txclk rise min]]
  lassign [spread $values] width detail
  figure "transmit clock-to-pin spread" $width $transmit_limit $detail
  note [format "%-34s %8.3f" "  txclk rising clock-to-pin" [lindex [dict get $values txclk] 0]]
} message]} {
  unmeasured "transmit clock-to-pin spread" $message
}

# clock slew over every pin of each tree, from the source through buffers and gates to the clock pins
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[catch {
    set tree {}
    set queue [$clock sources]
    foreach pin $queue {
      dict set tree [get_full_name $pin] $pin
    }
    while {[llength $queue]} {
      set queue [lassign $queue driver]
      set net [expr {[$driver is_top_level_port] ? [[$driver term] net] : [$driver net]}]
      if {$net ne "NULL"} {
        foreach load [sta::net_load_pins $net] {
          set load_name [get_full_name $load]
          if {[dict exists $tree $load_name] || $name ni [lmap each [get_property $load clocks] {get_name $each}]} {
            continue
          }
          dict set tree $load_name $load
          if {[$load is_top_level_port] || [get_property $load is_register_clock]} {
            continue
          }
          foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            if {$name in [lmap each [get_property $output clocks] {get_name $each}] && ![dict exists $tree [get_full_name $output]]} {
              dict set tree [get_full_name $output] $output
              lappend queue $output
            }
          }
        }
      }
    }
    set slews {}
    dict for {pin_name pin} $tree {
      dict set slews $pin_name [get_property $pin slew_max]
    }
    lassign [extremes $slews] high high_pin
    figure "$name clock slew" $high info "$high_pin ([dict size $tree] tree pins)"
  } message]} {
    unmeasured "$name clock slew" $message
  }
}

finish
