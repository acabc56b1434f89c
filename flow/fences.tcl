# Fences beside the pins hold the lane capture flops, and the transmit output flops with the txclk
# inverter, each with its port buffer, so that data and clock see the same short wires to their pins.
# The global placer counts the soft blockages against every fence and then finds no room in any
# (GPL-0302, GPL-0304). So the fenced cells are set in their boxes and held there through global
# placement, and the fences themselves are made just before detailed placement.

# a buffer or delay cell, which the repair steps may have swapped in at a port
proc dint_is_buffer {inst} {
  set master [$inst getMaster]
  set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}}]
  return [expr {![$master isSequential] && [lsort $signals] eq {A X}}]
}

# The cells behind a data port: its port buffer once global placement has added one, and the flop
# that the port reaches through it (the txclk inverter for txclk), found by connectivity because
# synthesis renames the output registers after their ports.
proc dint_port_cells {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set cells {}
  if {[$bterm getIoType] eq "OUTPUT"} {
    while {1} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      lappend cells $driver
      if {![dint_is_buffer $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  } else {
    while {1} {
      set loads [lmap iterm [$net getITerms] {$iterm getInst}]
      if {[llength $loads] == 1 && [dint_is_buffer [lindex $loads 0]]} {
        lappend cells [lindex $loads 0]
        set net [[[lindex $loads 0] findITerm X] getNet]
        continue
      }
      foreach inst $loads {
        if {[[$inst getMaster] isSequential]} {
          lappend cells $inst
        }
      }
      break
    }
  }
  return $cells
}

proc dint_port_span {ports} {
  set low {}
  set high {}
  foreach port $ports {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
  }
  return [list [dint::dbu $low] [dint::dbu $high]]
}

# name, box in um (whole rows and sites, or the legalizer leaves cells across its edge) and cells of each fence
proc dint_fences {} {
  set block [ord::get_db_block]
  lassign [dint::core] core_x0 core_y0 core_x1 core_y1
  set site [[lindex [$block getRows] 0] getSite]
  set row [dint::dbu [$site getHeight]]
  set width [dint::dbu [$site getWidth]]
  set depth [expr {ceil($dint::fence_depth / $width) * $width}]
  set margin 8.0

  set fences {}
  foreach lane {0 1} {
    set ports [dint::lane_ports $lane]
    lassign [dint_port_span $ports] low high
    set cells {}
    foreach port [lsearch -all -inline -not $ports rxclk*] {
      lappend cells {*}[dint_port_cells $port]
    }
    lappend fences [list lane${lane}_capture $core_x0 $low $high [expr {$core_x0 + $depth}] $cells]
  }

  set ports [dint::transmit_ports]
  lassign [dint_port_span $ports] low high
  set cells {}
  foreach port $ports {
    lappend cells {*}[dint_port_cells $port]
  }
  lappend fences [list transmit_out [expr {$core_x1 - $depth}] $low $high $core_x1 $cells]

  set result {}
  foreach fence $fences {
    lassign $fence name x0 low high x1 cells
    set cells [lsort -unique $cells]
    if {![llength $cells]} {
      error "fence $name has no cells"
    }
    set y0 [expr {$core_y0 + floor(($low - $margin - $core_y0) / $row) * $row}]
    set y1 [expr {$core_y0 + ceil(($high + $margin - $core_y0) / $row) * $row}]
    lappend result [list $name $x0 $y0 $x1 $y1 $cells]
  }
  return $result
}
