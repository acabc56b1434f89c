# Scan chains are cut by clock domain and ordered by placement. Each synchronizer first stage is
# followed by its own second stage, so that in shift as in function it drives nothing else.

namespace eval dint {
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return {}
  }

  proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr count
      }
    }
    return $count
  }

  proc signal_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend pins [$mterm getName]
      }
    }
    return [lsort $pins]
  }

  proc is_tie {master} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] ne "OUTPUT"} {
        return 0
      }
    }
    return 1
  }

  # The input port behind a flop clock pin, through clock gates (GCLK to CLK), buffers and
  # inverters. An inverted clock is refused, because every chain shifts on the rising edge.
  proc clock_port {iterm} {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          if {$inversions % 2} {
            error "dint scan: $pin is on the falling edge of [$bterm getName]"
          }
          return [$bterm getName]
        }
      }
      set source [driver $net]
      if {$source eq ""} {
        break
      }
      set inst [$source getInst]
      set pins [signal_pins [$inst getMaster]]
      if {[[$source getMTerm] getName] eq "GCLK"} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {$pins eq {A X}} {
        set net [[$inst findITerm A] getNet]
      } elseif {$pins eq {A Y}} {
        incr inversions
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    error "dint scan: no clock port found behind $pin"
  }

  # Serpentine over horizontal bands. The band height w minimizes n w / 3 + A / w, the expected
  # wire of n evenly spread flops over an area A.
  proc serpentine {units row} {
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0 * ([tcl::mathfunc::max {*}$xs] - $x0) * ([tcl::mathfunc::max {*}$ys] - $y0), 1.0)}]
    set band [expr {max(sqrt(3.0 * $area / [llength $units]), $row)}]
    set keyed {}
    foreach unit $units {
      lassign $unit x y
      set index [expr {int(($y - $y0) / $band)}]
      lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $unit]
    }
    # lsort is a merge sort, so each band keeps its order along x
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $keyed {lindex $item 2}]
  }

  # Remove a net that has lost its loads, with the buffer or tie cell that drove it once that cell
  # has no load left on any output.
  proc prune {net} {
    if {[load_count $net] > 0} {
      return
    }
    set source [driver $net]
    if {$source eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[signal_pins $master] ne {A X} && ![is_tie $master]} {
      return
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {![$iterm isOutputSignal]} {
        lappend inputs $other
      } elseif {[load_count $other] > 0} {
        odb::dbNet_destroy $net
        return
      } else {
        lappend outputs $other
      }
    }
    odb::dbInst_destroy $inst
    foreach other $outputs {
      odb::dbNet_destroy $other
    }
    foreach other $inputs {
      prune $other
    }
  }

  proc scan_output {inst} {
    set iterm [$inst findITerm Q]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm Q_N]
    }
    return $iterm
  }
}

set block [ord::get_db_block]
if {![info exists ::dint_chain_file]} {
  set ::dint_chain_file [file join $::env(RESULTS_DIR) dint_scan_chains.txt]
}
set domains {rxclk0 rxclk1 pclk core_clk}
set core_chains 5

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  } elseif {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
    error "dint scan: [$inst getName] ([$master getName]) is a register without a scan input"
  }
}
set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]

set domain_of [dict create]
foreach inst $flops {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    error "dint scan: [$inst getName] has no rising-edge clock pin"
  }
  set port [dint::clock_port $clock]
  if {$port ni $domains} {
    error "dint scan: [$inst getName] is clocked from port $port, which has no chain"
  }
  dict set domain_of $inst $port
}

# synchronizer pairs, found from the first stage because synthesis renames the second after the output
set second_of [dict create]
set is_second [dict create]
foreach inst $flops {
  if {![string match */stage1* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set second [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" || ![dict exists $domain_of $second]} {
    error "dint scan: synchronizer first stage [$inst getName] does not drive exactly one second stage"
  }
  if {[dict get $domain_of $second] ne [dict get $domain_of $inst]} {
    error "dint scan: [$inst getName] and [$second getName] are in different clock domains"
  }
  dict set second_of $inst $second
  dict set is_second $second 1
}

# units of one flop or one synchronizer pair, at the first flop's location
set placed 0
foreach inst $flops {
  incr placed [$inst isPlaced]
}
set units [dict create]
foreach inst $flops {
  if {[dict exists $is_second $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  dict lappend units [dict get $domain_of $inst] [list {*}[$inst getLocation] $members]
}

# Unplaced flops, as in a floorplan database, keep name order.
set row [[[lindex [$block getRows] 0] getSite] getHeight]
if {$placed < [llength $flops]} {
  puts "dint scan: [expr {[llength $flops] - $placed}] of [llength $flops] flops unplaced, chains kept in name order"
}
foreach domain $domains {
  if {![dict exists $units $domain]} {
    error "dint scan: no scan flops on $domain"
  }
  if {$placed == [llength $flops]} {
    dict set units $domain [dint::serpentine [dict get $units $domain] $row]
  }
}

# chains 0 to 2 by lane and APB clock, 3 to 7 cut from one core_clk order
set chains {}
foreach domain {rxclk0 rxclk1 pclk} {
  set members {}
  foreach unit [dict get $units $domain] {
    lappend members {*}[lindex $unit 2]
  }
  lappend chains [list $domain $members]
}
set total 0
foreach unit [dict get $units core_clk] {
  incr total [llength [lindex $unit 2]]
}
set members {}
set done 0
foreach unit [dict get $units core_clk] {
  lappend members {*}[lindex $unit 2]
  incr done [llength [lindex $unit 2]]
  if {[llength $chains] < 2 + $core_chains && $done >= round(([llength $chains] - 2) * $total / double($core_chains))} {
    lappend chains [list core_clk $members]
    set members {}
  }
}
lappend chains [list core_clk $members]

set stitched 0
foreach chain $chains {
  lassign $chain domain members
  if {[dict exists $second_of [lindex $members end]]} {
    error "dint scan: a chain on $domain ends on synchronizer first stage [[lindex $members end] getName]"
  }
  incr stitched [llength $members]
}
if {[llength $chains] != 8 || $stitched != [llength $flops]} {
  error "dint scan: [llength $chains] chains hold $stitched flops, expected 8 chains and [llength $flops] flops"
}

set released {}
set direct_sinks {}

# Each scan_out port carries a constant, through buffers at most. The pin nearest the constant
# (the port itself or a buffer input) is moved onto the last flop's Q, so that the buffer still drives the port.
set sinks {}
foreach index {0 1 2 3 4 5 6 7} {
  set sink [$block findBTerm "scan_out\[$index\]"]
  set direct 1
  set net [$sink getNet]
  while {$net ne "NULL" && [set source [dint::driver $net]] ne ""} {
    set inst [$source getInst]
    if {[dint::is_tie [$inst getMaster]]} {
      break
    }
    if {[dint::signal_pins [$inst getMaster]] ne {A X}} {
      error "dint scan: scan_out\[$index\] is driven by logic ([$inst getName]), not by a constant"
    }
    set sink [$inst findITerm A]
    set direct 0
    set net [$sink getNet]
  }
  lappend sinks $sink
  lappend direct_sinks $direct
}

# Every scan port gets a buffer of its own, as the other ports have from placement. A scan_in port
# had no load when placement buffered the ports, and a scan_out port may sit straight on its tie
# cell, so without one each would meet a flop directly (scan_in[5] and scan_out[2] in run route12).
# The buffers are not held: a held buffer stopped placement repair of the last flop's net (RSZ-3006).
set port_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
proc place_at_port {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
set chain_heads {}
foreach index {0 1 2 3 4 5 6 7} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0} {
    error "dint scan: scan_in\[$index\] already has [llength $loads] loads before stitching"
  }
  set buffer [odb::dbInst_create $block $port_master "scan_in${index}_port_buffer"]
  [$buffer findITerm A] connect $net
  set head [odb::dbNet_create $block "scan_in${index}_buffered"]
  [$buffer findITerm X] connect $head
  place_at_port $buffer $port
  lappend chain_heads $head
}
foreach index {0 1 2 3 4 5 6 7} {
  if {![lindex $direct_sinks $index]} {
    continue
  }
  set sink [lindex $sinks $index]
  set buffer [odb::dbInst_create $block $port_master "scan_out${index}_port_buffer"]
  set net [$sink getNet]
  if {$net ne "NULL"} {
    lappend released [$net getId]
    $sink disconnect
  }
  set net [odb::dbNet_create $block "scan_out${index}_port"]
  $sink connect $net
  [$buffer findITerm X] connect $net
  place_at_port $buffer $sink
  lset sinks $index [$buffer findITerm A]
}

# SCE joins the clock gates behind the scan_en port buffer, where placement has added one
set scan_en [[$block findBTerm scan_en] getNet]
while {1} {
  set loads [lmap iterm [$scan_en getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [dint::signal_pins [[[lindex $loads 0] getInst] getMaster]] ne {A X}} {
    break
  }
  set scan_en [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# stitch
set file [open $::dint_chain_file w]
puts $file "# scan chains written by flow/stitch.tcl, flops in shift order from scan_in"
foreach index {0 1 2 3 4 5 6 7} {
  lassign [lindex $chains $index] domain members
  set previous [lindex $chain_heads $index]

  set inversions 0
  set wire 0
  set link 0
  foreach inst $members {
    foreach pin {SCD SCE} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend released [[$iterm getNet] getId]
        $iterm disconnect
      }
    }
    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect $previous

    set output [dint::scan_output $inst]
    if {[[$output getMTerm] getName] eq "Q_N"} {
      incr inversions
    }
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan${index}_link$link"]
      $output connect $previous
    }
    incr link
    if {$link > 1} {
      lassign [$inst getLocation] x y
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    lassign [$inst getLocation] last_x last_y
  }

  set sink [lindex $sinks $index]
  if {[$sink getNet] ne "NULL"} {
    lappend released [[$sink getNet] getId]
    $sink disconnect
  }
  $sink connect $previous

  puts $file "chain $index $domain length [llength $members] inversions $inversions"
  foreach inst $members {
    puts $file [$inst getName]
  }
  set wire_text [expr {$placed == [llength $flops] ? [format "%.0f um" [dint::dbu $wire]] : "unplaced"}]
  puts [format "dint scan chain %d %-8s %6d flops, %d inverting links, stitch wire %s" $index $domain [llength $members] $inversions $wire_text]
}
close $file

# nets that lost their loads go, with tie cells left without loads
foreach id [lsort -integer -unique $released] {
  set net [odb::dbNet_getValidNet $block $id]
  if {$net ne "NULL"} {
    dint::prune $net
  }
}

# walk each chain from its port through the SCD pins, as stitched
set walked 0
foreach index {0 1 2 3 4 5 6 7} {
  set net [lindex $chain_heads $index]
  set last [[lindex $sinks $index] getNet]
  set length 0
  while {$net ne $last} {
    set next [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SCD" ? [$iterm getInst] : [continue]}}]
    if {[llength $next] != 1 || $length > [llength $flops]} {
      error "dint scan: chain $index breaks after $length flops at net [$net getName]"
    }
    set net [[dint::scan_output [lindex $next 0]] getNet]
    incr length
  }
  if {$length != [llength [lindex $chains $index 1]]} {
    error "dint scan: chain $index walks $length flops, [llength [lindex $chains $index 1]] listed"
  }
  incr walked $length
}
if {$walked != [llength $flops]} {
  error "dint scan: $walked of [llength $flops] scan flops stitched"
}

# every scan port on a buffer of its own
foreach name {scan_in scan_out} {
  foreach index {0 1 2 3 4 5 6 7} {
    set net [[$block findBTerm "$name\[$index\]"] getNet]
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] != 1 || [dint::signal_pins [[lindex $cells 0] getMaster]] ne {A X}} {
      error "dint scan: $name\[$index\] is not on a buffer of its own"
    }
  }
}
