# Each path tag reads "index scene {^|v}{max|min} clock {^|v} ...", with "(clock prop)" or
# "(clock ideal)" next for clock network arrivals. Arrivals are returned in ns from the source edge.
# An ideal clock is refused, because the vertex arrivals of an ideal clock still carry the wire
# and cell delays of the network while its pin latencies are left out.
proc arrivals {pin transition side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])(?: \(clock (prop|ideal)\))?} [$path tag] -> clock edge network]} {
      $paths finish
      error "unparsed path tag at [get_full_name $pin]: [$path tag]"
    }
    set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    lappend found [list $clock $network [expr {([$path arrival] - $edge_time) * 1e9}]]
  }
  $paths finish
  return $found
}

proc pick {side values} {
  return [tcl::mathfunc::$side {*}$values]
}

proc clock_arrival {pin clock transition side} {
  set times {}
  foreach found [arrivals $pin $transition $side] {
    lassign $found name network time
    if {$name ne $clock || $network eq ""} {
      continue
    }
    if {$network eq "ideal"} {
      error "$clock is ideal at [get_full_name $pin]"
    }
    lappend times $time
  }
  if {![llength $times]} {
    error "$clock does not reach [get_full_name $pin]"
  }
  return [pick $side $times]
}

# data arrival launched by the clock, over both transitions
proc data_arrival {pin clock side} {
  set times {}
  foreach transition {rise fall} {
    foreach found [arrivals $pin $transition $side] {
      lassign $found name network time
      if {$network eq "" && $name eq $clock} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    error "no data arrival from $clock at [get_full_name $pin]"
  }
  return [pick $side $times]
}

# the clock transition that the setup checks of a register refer to
proc active_transition {pin} {
  set transitions {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "setup"} {
      foreach arc [$edge timing_arcs] {
        lappend transitions [$arc from_edge_name]
      }
    }
  }
  $edges finish
  set transitions [lsort -unique $transitions]
  if {[llength $transitions] != 1} {
    error "no single setup edge at [get_full_name $pin]"
  }
  return [lindex $transitions 0]
}
