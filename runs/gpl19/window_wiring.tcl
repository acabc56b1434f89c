# Routed wire length of the nets that touch the window (u_asm/u_win), by the function of their
# driver: the select-and-mark loop's own cells (fan-in of pend_q and wait2_q only), cells shared by
# the loop and the other window registers, cells that feed only the other window registers (slot
# state, read addresses, capture muxes), the window's registers, and drivers outside the window
# (the read-data registers among them). Database: DINT_WIRING_ODB, detailed-routed; run as
# DINT_WIRING_ODB=... openroad -exit -no_splash -threads 1 window_wiring.tcl
read_db $::env(DINT_WIRING_ODB)
# the window cells in the fan-in of a set of window registers, as in the padding of run gpl19c
proc dint_window_fanin {registers} {
  array set seen {}
  foreach inst $registers {
    set seen([$inst getName]) $inst
  }
  set frontier $registers
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set sequential [[$inst getMaster] isSequential]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ($sequential && [[$iterm getMTerm] getName] ne "D")} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set cell [$driver getInst]
          if {![$driver isOutputSignal] || [info exists seen([$cell getName])] ||
              [[$cell getMaster] isSequential] || ![string match u_asm/u_win/* [$cell getName]]} {
            continue
          }
          set seen([$cell getName]) $cell
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return [array get seen]
}
set block [ord::get_db_block]
set loop_registers {}
set other_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_asm/u_win/* $name] && [[$inst getMaster] isSequential]} {
    if {[regexp {pend_q|wait2_q} $name]} { lappend loop_registers $inst } else { lappend other_registers $inst }
  }
}
array set loop [dint_window_fanin $loop_registers]
array set other [dint_window_fanin $other_registers]
report_wire_length -net * -detailed_route -file wire_length.txt
array set routed {}
set stream [open wire_length.txt]
gets $stream
while {[gets $stream line] >= 0} {
  if {![regexp {^drt: (\S+) ([0-9.]+) } $line -> name l]} { error "unread line: $line" }
  set routed($name) $l
}
close $stream
array set length {}
array set nets {}
array set pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set in_window 0
  set npins 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match u_asm/u_win/* [$inst getName]]} { set in_window 1 }
    if {[$iterm isOutputSignal]} { set driver $inst }
    incr npins
  }
  if {!$in_window} continue
  if {$driver eq ""} {
    set class "port or none"
  } else {
    set name [$driver getName]
    set master [$driver getMaster]
    if {![string match u_asm/u_win/* $name]} {
      set top [lindex [split $name /] 0]
      set class [expr {[string match u_* $top] ? "outside the window: $top" : "outside the window: top-level buffers"}]
    } elseif {[$master isSequential]} {
      set class [expr {[regexp {pend_q|wait2_q} $name] ? "window register, loop" : "window register, other"}]
    } elseif {[string match *diode* [$master getName]]} {
      set class diode
    } elseif {[info exists loop($name)] && [info exists other($name)]} {
      set class "window cell, shared"
    } elseif {[info exists loop($name)]} {
      set class "window cell, loop only"
    } elseif {[info exists other($name)]} {
      set class "window cell, other registers only"
    } else {
      set class "window cell, no register"
    }
  }
  set l [expr {[info exists routed([$net getName])] ? $routed([$net getName]) : 0}]
  foreach a {length nets pins} v [list $l 1 $npins] {
    set ${a}($class) [expr {[info exists ${a}($class)] ? [set ${a}($class)] + $v : $v}]
  }
}
set total 0
foreach c [array names length] { set total [expr {$total + $length($c)}] }
puts [format "%-45s %8s %9s %12s %6s" class nets pins "wire (um)" share]
foreach c [lsort [array names length]] {
  puts [format "%-45s %8d %9d %12.0f %5.1f%%" $c $nets($c) $pins($c) $length($c) [expr {100.0*$length($c)/$total}]]
}
puts [format "%-45s %8s %9s %12.0f" total "" "" $total]
