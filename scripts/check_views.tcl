set root [file normalize [file join [file dirname [info script]] ..]]
set script_name check_views
source [file join $root scripts view_inputs.tcl]

set lines {}
set misses 0

proc note {text} {
  lappend ::lines $text
}

proc miss {text} {
  incr ::misses
  note "MISS $text"
}

proc finish {report} {
  note [expr {$::misses ? "result FAIL, $::misses misses" : "result PASS"}]
  set channel [open $report w]
  puts $channel [join $::lines "\n"]
  close $channel
  puts [join $::lines "\n"]
  exit [expr {$::misses ? 1 : 0}]
}

# LEF abstract against the routed database

proc microns {value} {
  format %.3f [expr {double($value) / $::scale}]
}

# {layer xl yl xh yh} in microns from the lower left corner of the outline
proc shape {layer xl yl xh yh} {
  list $layer [microns [expr {$xl - $::x0}]] [microns [expr {$yl - $::y0}]] \
    [microns [expr {$xh - $::x0}]] [microns [expr {$yh - $::y0}]]
}

proc sides {shapes} {
  set found {}
  foreach item $shapes {
    lassign $item layer xl yl xh yh
    set side {}
    if {$xl == 0} { lappend side west }
    if {$xh == $::width} { lappend side east }
    if {$yl == 0} { lappend side south }
    if {$yh == $::height} { lappend side north }
    if {![llength $side]} { set side inside }
    lappend found {*}$side
  }
  lsort -unique $found
}

proc layers {shapes} {
  lsort -unique [lmap item $shapes {lindex $item 0}]
}

proc check_lef {odb lef} {
  read_db $odb
  read_lef -library $lef
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [$block getName]]
  if {$master eq "NULL"} {
    error "[file tail $lef] has no macro [$block getName]"
  }
  set ::scale [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set ::x0 [$die xMin]
  set ::y0 [$die yMin]
  set ::width [microns [$die dx]]
  set ::height [microns [$die dy]]

  # outline
  set size "[microns [$master getWidth]] x [microns [$master getHeight]]"
  if {$size ne "$::width x $::height"} {
    miss "outline: abstract $size um, layout $::width x $::height um"
  } else {
    note "outline: $size um in both"
  }

  # pins
  set ::x0 0
  set ::y0 0
  set abstract {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set abstract [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
  }
  set ::x0 [$die xMin]
  set ::y0 [$die yMin]
  set counts {}
  note [format "%-20s %-8s %-7s %-11s %-6s %s" pin use layers sides shapes result]
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set shapes [lsort $shapes]
    set use [$bterm getSigType]
    set layout "$use [$bterm getIoType] [layers $shapes] [sides $shapes]"
    dict incr counts "$use [layers $shapes] [sides $shapes]"
    set row [format "%-20s %-8s %-7s %-11s %-6d" $name $use [join [layers $shapes] ,] [join [sides $shapes] ,] [llength $shapes]]
    if {![dict exists $abstract $name]} {
      miss "$row not in the abstract"
      continue
    }
    lassign [dict get $abstract $name] lef_use lef_direction lef_shapes
    dict unset abstract $name
    set written "$lef_use $lef_direction [layers $lef_shapes] [sides $lef_shapes]"
    if {$written ne $layout} {
      miss "$row abstract has $written"
    } elseif {$lef_shapes ne $shapes} {
      miss "$row abstract has the same layers and sides, but [llength $lef_shapes] shapes that differ"
    } else {
      note "$row same"
    }
  }
  dict for {name entry} $abstract {
    miss "$name is in the abstract only"
  }
  dict for {kind count} $counts {
    note "pins $kind: $count"
  }

  # Every layer that the block routes on, with the supply straps, must be obstructed over the core.
  set core [$block getCoreArea]
  set obstructed {}
  foreach obstruction [$master getObstructions] {
    if {[$obstruction xMin] <= [$core xMin] - $::x0 && [$obstruction yMin] <= [$core yMin] - $::y0 &&
        [$obstruction xMax] >= [$core xMax] - $::x0 && [$obstruction yMax] >= [$core yMax] - $::y0} {
      lappend obstructed [[$obstruction getTechLayer] getName]
    }
  }
  foreach layer {li1 met1 met2 met3 met4 met5} {
    if {$layer ni $obstructed} {
      miss "obstruction: $layer is not obstructed over the core"
    }
  }
  note "obstructions over the whole core: [lsort -unique $obstructed]"
}

# Port arcs under the same measurement constraints in the block and in its model: every clock at
# one period and phase, input delay 0 and output delay 0 to core_clk, ideal input transitions,
# no uncertainty and no derate, and the constraint file's false paths between ports. A setup or
# hold value is read from the check at the capture register, a clock-to-output value is the
# output's arrival from its clock edge.
# The outputs are loaded with 0.5 fF, the first load of every delay table that write_timing_model
# writes, so that the model gives its own sample there and no interpolation enters the comparison.

set measure_period 100.0
set measure_load 0.0005
set clock_ports {core_clk rxclk0 rxclk1 pclk}
set case_ports {scan_en test_mode}

proc measurement_constraints {sdc} {
  foreach clock $::clock_ports {
    create_clock -name $clock -period $::measure_period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  foreach port $::case_ports {
    set_case_analysis 0 [get_ports $port]
  }
  set ::data_inputs [lsort [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name in $::clock_ports || $name in $::case_ports} {
      continue
    }
    set name
  }]]
  set ::data_outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
  set_input_delay 0.0 -clock core_clk [get_ports $::data_inputs]
  set_output_delay 0.0 -clock core_clk [get_ports $::data_outputs]
  set_load $::measure_load [get_ports $::data_outputs]

  # false paths of the mode that name ports alone (the asynchronous resets and credit_rtn)
  set channel [open $sdc r]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set ::port_exceptions 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_false_path\s} $line] && [string match *get_ports* $line] &&
        ![regexp {get_(clocks|pins|cells|nets)} $line]} {
      eval $line
      incr ::port_exceptions
    }
  }
}

# clock and edge of a path from its tag, "index scene {^|v}{max|min} clock {^|v} ..."
proc launch {path} {
  if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} [$path tag] -> clock edge]} {
    error "unparsed path tag: [$path tag]"
  }
  list $clock [expr {$edge eq "^" ? "rise" : "fall"}]
}

# dict of {kind port clock edge transition} to the value in ns
proc measure_arcs {} {
  set found {}
  foreach port $::data_inputs {
    foreach transition {rise fall} {
      foreach side {max min} kind {setup hold} {
        foreach end [find_timing_paths -${transition}_from [get_ports $port] -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1] {
          if {![$end is_check]} {
            continue
          }
          lassign [launch [$end target_clk_path]] clock edge
          set arrival [$end data_arrival_time]
          set margin [$end margin]
          set latency [$end target_clk_delay]
          set value [expr {($kind eq "setup" ? $arrival + $margin - $latency : $latency + $margin - $arrival) * 1e9}]
          set key [list $kind $port $clock $edge $transition]
          if {![dict exists $found $key] || $value > [dict get $found $key]} {
            dict set found $key $value
          }
        }
      }
    }
  }
  foreach port $::data_outputs {
    set paths {}
    foreach transition {rise fall} {
      foreach side {max min} kind {late early} {
        foreach end [find_timing_paths -${transition}_to [get_ports $port] -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 10] {
          lappend paths [list $kind $transition [$end path]]
        }
      }
    }

    # A port that carries a clock (txclk) has no data path in the block. Its clock arrivals are
    # taken instead, which the model gives as edge arcs.
    if {![llength $paths]} {
      set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
      foreach transition {rise fall} {
        foreach side {max min} kind {late early} {
          set iterator [$vertex path_iterator $transition $side]
          while {[$iterator has_next]} {
            set path [$iterator next]
            if {[string match "*(clock prop)*" [$path tag]]} {
              lappend paths [list $kind $transition $path]
            }
          }
          $iterator finish
        }
      }
    }

    foreach item $paths {
      lassign $item kind transition path
      lassign [launch $path] clock edge
      set value [expr {[$path arrival] * 1e9 - ($edge eq "fall" ? 0.5 * $::measure_period : 0.0)}]
      set key [list $kind $port $clock $edge $transition]
      if {![dict exists $found $key] || ($kind eq "late" ? $value > [dict get $found $key] : $value < [dict get $found $key])} {
        dict set found $key $value
      }
    }
  }
  return $found
}

proc write_table {path arcs} {
  set channel [open $path w]
  dict for {key value} $arcs {
    puts $channel [join [concat $key [format %.5f $value]] "\t"]
  }
  close $channel
}

proc read_table {path} {
  set arcs {}
  set channel [open $path r]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 6} {
      close $channel
      error "unparsed line in [file tail $path]: $line"
    }
    dict set arcs [lrange $fields 0 4] [lindex $fields 5]
  }
  close $channel
  return $arcs
}

set check [setting DINT_CHECK]
switch -- $check {
  lef {
    set odb [input_file [setting DINT_ODB]]
    set lef [input_file [setting DINT_LEF]]
    set report [file normalize [setting DINT_REPORT]]
    note "abstract [file tail $lef] against [file tail $odb]"
    if {[catch {check_lef $odb $lef} message]} {
      miss "check stopped: $message"
    }
    finish $report
  }
  block {
    set odb [input_file [setting DINT_ODB]]
    set spef [input_file [setting DINT_SPEF]]
    set table [file normalize [setting DINT_TABLE]]
    file delete -force $table
    if {[catch {
      foreach library [cell_libraries [setting DINT_CORNER]] {
        read_liberty $library
      }
      read_db $odb
      read_parasitics $spef
      measurement_constraints [input_file [setting DINT_SDC]]
      if {abs([sta::unit_scale time] - 1e-9) > 1e-15} {
        error "time unit is not 1 ns"
      }
      set arcs [measure_arcs]
      if {![dict size $arcs]} {
        error "no port arc found"
      }
      write_table $table.partial $arcs
      file rename -force $table.partial $table
    } message]} {
      fail $message
    }
    puts "check_views: [dict size $arcs] port arcs of the block written to $table"
    exit 0
  }
  model {
    set liberty [input_file [setting DINT_LIB]]
    set netlist [input_file [setting DINT_NETLIST]]
    set table [input_file [setting DINT_TABLE]]
    set report [file normalize [setting DINT_REPORT]]
    # write_timing_model writes every value to 0.01 ps. Setup and hold are scalars at an ideal input
    # transition and come out of the same timer as the block's, and each clock-to-output table
    # holds the model's own sample at the measured load, so the two agree to well under 1 ps.
    # A larger difference is a fault of the model.
    set tolerance 0.001
    note "model [file tail $liberty] against the block's own timing ([file tail $table]), tolerance $tolerance ns"
    if {[catch {
      set block [read_table $table]

      # the model alone under a top with the block's own ports
      set channel [open $netlist r]
      set declarations {}
      set connections {}
      while {[gets $channel line] >= 0 && ![regexp {^\s*wire\s} $line]} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
          lappend declarations "  $direction $range$name;"
          lappend connections ".$name\($name\)"
        }
      }
      close $channel
      if {![llength $declarations]} {
        error "no port declarations in [file tail $netlist]"
      }
      set top [file rootname $report]_top.v
      set channel [open $top w]
      puts $channel "module dint_top ([join [lmap item $connections {regsub {^\.(\S+)\(.*} $item {\1}}] {, }]);"
      puts $channel [join $declarations "\n"]
      puts $channel "  dint u_dint ([join $connections {, }]);"
      puts $channel "endmodule"
      close $channel

      read_liberty $liberty
      set channel [open $liberty r]
      set loads [regexp -all -inline {index_1\("([0-9.]+)} [read $channel]]
      close $channel
      foreach {match load} $loads {
        if {$load != $::measure_load} {
          error "a delay table of the model starts at $load pF, not at the measured load of $::measure_load pF"
        }
      }
      read_verilog $top
      link_design dint_top
      measurement_constraints [input_file [setting DINT_SDC]]
      note "false paths between ports from [file tail [setting DINT_SDC]]: $::port_exceptions"
      if {abs([sta::unit_scale time] - 1e-9) > 1e-15} {
        error "time unit is not 1 ns"
      }
      set model [measure_arcs]
    } message]} {
      miss "check stopped: $message"
      finish $report
    }

    note [format "%-5s %-22s %-8s %-4s %-4s %9s %9s %9s  %s" kind port clock edge data block model difference result]
    set worst 0.0
    foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
      lassign $key kind port clock edge transition
      set shown [format "%-5s %-22s %-8s %-4s %-4s" $kind $port $clock $edge $transition]
      if {![dict exists $model $key]} {
        miss "$shown [format %9.3f [dict get $block $key]] no arc in the model"
        continue
      }
      if {![dict exists $block $key]} {
        miss "$shown           [format %9.3f [dict get $model $key]] no path in the block"
        continue
      }
      set difference [expr {[dict get $model $key] - [dict get $block $key]}]
      set worst [expr {max($worst, abs($difference))}]
      set row [format "%s %9.3f %9.3f %9.3f" $shown [dict get $block $key] [dict get $model $key] $difference]
      if {abs($difference) > $tolerance} {
        miss $row
      } else {
        note "$row  same"
      }
    }
    note [format "compared %d arcs, largest difference %.4f ns" [dict size $block] $worst]
    finish $report
  }
  sdc {
    set netlist [input_file [setting DINT_NETLIST]]
    set sdc [input_file [setting DINT_SDC]]
    if {[catch {
      foreach library [cell_libraries ss] {
        read_liberty $library
      }
      read_verilog $netlist
      link_design dint
      read_sdc $sdc
      set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
      if {![llength $clocks]} {
        error "no clock defined"
      }
    } message]} {
      fail $message
    }
    puts "check_views: [file tail $sdc] read alone on [file tail $netlist], clocks $clocks"
    exit 0
  }
  default {
    fail "DINT_CHECK must be lef, block, model or sdc, not $check"
  }
}
