namespace eval dint {
  variable transmit_target 0.4
  variable transmit_delays {
    clkbuf_2 clkdlybuf4s15_1 clkdlybuf4s15_2 clkdlybuf4s18_1 clkdlybuf4s18_2
    clkdlybuf4s25_1 clkdlybuf4s25_2 clkdlybuf4s50_1 clkdlybuf4s50_2
  }

  # arrivals in ns from the source edge at one corner, over both transitions of a data pin or the
  # rising transition of a clock pin
  proc transmit_arrivals {pin clocked side {corner slow}} {
    set times {}
    set vertex [lindex [$pin vertices] 0]
    foreach transition [expr {$clocked ? {rise} : {rise fall}}] {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) [v^](?:max|min) (\S+) ([v^])(?: \(clock (prop|ideal)\))?} [$path tag] -> scene clock edge network]} {
          $paths finish
          error "dint transmit: unparsed path tag [$path tag]"
        }
        if {$scene ne $corner || $clock ne "core_clk" || ($network ne "") != $clocked} {
          continue
        }
        set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
        lappend times [expr {([$path arrival] - $edge_time) * 1e9}]
      }
      $paths finish
    }
    if {![llength $times]} {
      error "dint transmit: no core_clk arrival at [get_full_name $pin]"
    }
    return [tcl::mathfunc::$side {*}$times]
  }

  # the larger of the late and the early spread over the transmit data pins and the rising txclk
  proc transmit_spread {clock_pin} {
    sta::find_timing -full_update
    set widths {}
    foreach side {max min} {
      set times [list [transmit_arrivals $clock_pin 1 $side]]
      foreach port [get_ports tx_*] {
        lappend times [transmit_arrivals [sta::get_port_pin $port] 0 $side]
      }
      set data [lrange $times 1 end]
      puts [format "dint transmit: %s txclk %.3f, data %.3f to %.3f ns" $side [lindex $times 0] \
        [tcl::mathfunc::min {*}$data] [tcl::mathfunc::max {*}$data]]
      lappend widths [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    }
    return [tcl::mathfunc::max {*}$widths]
  }

  proc transmit_driver {} {
    foreach iterm [[[ord::get_db_block] findNet txclk] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    error "dint transmit: txclk has no driving cell"
  }

  # The txclk driver, and a delay cell ahead of it where one stage is short, are sized so that the
  # rising txclk lands among the data, because the inverter is far quicker than a flop's clock to
  # output.
  proc balance_transmit {} {
    variable transmit_delays
    variable transmit_target
    set driver [transmit_driver]
    set clock_pin [get_pins [$driver getName]/X]
    set best [pick_delay $driver $clock_pin]
    if {[lindex $best 1] > $transmit_target} {
      set block [ord::get_db_block]
      set input [$driver findITerm A]
      set inverted [$input getNet]
      set front [odb::dbInst_create $block [lindex $best 0] txclk_delay]
      set delayed [odb::dbNet_create $block txclk_delayed]
      $front setLocation {*}[$driver getLocation]
      $front setPlacementStatus PLACED
      $input disconnect
      [$front findITerm A] connect $inverted
      [$front findITerm X] connect $delayed
      $input connect $delayed
      set best [pick_delay $front $clock_pin]
    }

    # global_connect skips dont_touch cells, which left the delay cell off the supplies
    global_connect
    set_dont_touch [get_cells [list [$driver getName] {*}[expr {[info exists front] ? [$front getName] : {}}]]]
  }

  proc pick_delay {inst clock_pin} {
    variable transmit_delays
    set best {}
    foreach name $transmit_delays {
      set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
      $inst swapMaster $master
      set spread [transmit_spread $clock_pin]
      puts [format "dint transmit: %s on %s, spread %.3f ns" $name [$inst getName] $spread]
      if {$best eq "" || $spread < [lindex $best 1]} {
        set best [list $master $spread]
      }
    }
    $inst swapMaster [lindex $best 0]
    puts [format "dint transmit: %s kept on %s, spread %.3f ns" [[lindex $best 0] getName] [$inst getName] [lindex $best 1]]
    return $best
  }
}

dint::balance_transmit

# With both corners loaded, OpenSTA takes the latency of the generated txclk from the fast corner
# against slow data. The flow therefore times the transmit outputs from the falling core_clk edge,
# with the txclk latency of the slow corner in the setup budget and that of the fast corner in the
# hold budget. Each check is then exact at its own corner and loose at the other, where sign-off
# times it.
set transmit_driver_pin [get_pins [[dint::transmit_driver] getName]/X]
set transmit_setup [dint::transmit_arrivals $transmit_driver_pin 1 min slow]
set transmit_hold [dint::transmit_arrivals $transmit_driver_pin 1 max fast]
set_output_delay -clock core_clk -clock_fall -max [expr {4.5 - $transmit_setup}] [get_ports tx_*]
set_output_delay -clock core_clk -clock_fall -min [expr {-4.5 - $transmit_hold}] [get_ports tx_*]
