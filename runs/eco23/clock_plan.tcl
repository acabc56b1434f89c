# core_clk insertion: the latest sinks' clock paths are shortened one measured change at a time.
# Arrivals are predicted as the sign-off's arrival before any change (from the extraction) plus the
# change in the placement estimate, so that the estimate's own error cancels. For the latest sink,
# every stage on its path from the root is tried with each change below; the change that brings
# the stage's own subtree down, with no sink under the stage's driver predicted below the floor
# or later than before, is kept, and the next latest sink is taken. The plan stops
# when the latest sink is at or below the target or its path has no gaining change.
#   swap:     a delay stage or buffer takes another clock buffer or delay cell;
#   remove:   a delay stage (core_clk_delay_*) goes, its loads join the net that drives it;
# Clock gates, the roots and subtrees that hold a fenced flop or anything other than a register,
# a macro or an antenna diode are left as they are.
# Needs: scripts/clock_arrivals.tcl, timing on estimated parasitics.

proc dint_cp_walk {net above} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__diode_* $master]} {
      continue
    }
    if {[regexp {__(clkbuf|clkdlybuf4s\d+|sdlclkp|dlclkp)_\d+$} $master]} {
      set output [$inst findITerm [expr {[string match *clkp* $master] ? "GCLK" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        dint_cp_walk [$output getNet] [list {*}$above $inst]
      }
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    set register [expr {[llength $pin] == 1 && ([get_property $pin is_register_clock] || [[$inst getMaster] isBlock])}]
    if {!$register || [$inst getGroup] ne "NULL"} {
      foreach stage $above {
        dict set ::cp_held [$stage getName] 1
      }
      continue
    }
    set name [get_full_name $pin]
    dict set ::cp_pin $name $pin
    dict set ::cp_path $name [lmap stage $above {$stage getName}]
    foreach stage $above {
      dict lappend ::cp_sinks [$stage getName] $name
    }
  }
}

proc dint_cp_arrival {name} {
  set pin [dict get $::cp_pin $name]
  get_property $pin arrival_max_rise
  return [clock_arrival $pin core_clk [dict get $::cp_edge $name] max]
}

# predicted late arrival of each named sink, stored in ::cp_now
proc dint_cp_measure {names {store 1}} {
  set high -1e9
  set low 1e9
  foreach name $names {
    set value [expr {[dint_cp_arrival $name] + [dict get $::cp_offset $name]}]
    if {$store} {
      dict set ::cp_now $name $value
    }
    set high [expr {max($high, $value)}]
    set low [expr {min($low, $value)}]
  }
  return [list $high $low]
}

proc dint_cp_estimate {nets} {
  foreach net [lsort -unique $nets] {
    if {$net ne "NULL"} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

proc dint_cp_apply {change} {
  lassign $change kind name arg
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  switch -- $kind {
    swap {
      set old [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster $arg]
      dint_cp_estimate [list $in_net $out_net]
      return [list swap $name $old]
    }
    remove {
      set loads {}
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
      }
      [$inst findITerm A] disconnect
      dint_cp_estimate [list $in_net $out_net]
      return [list restore $name [list $in_net $out_net $loads]]
    }
    restore {
      lassign $arg in_net out_net loads
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out_net
      }
      [$inst findITerm A] connect $in_net
      dint_cp_estimate [list $in_net $out_net]
      return [list remove $name {}]
    }
  }
  error "dint clock plan: unknown change $kind"
}

# changes to try on one stage
proc dint_cp_options {name masters} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {__(clkbuf|clkdlybuf4s\d+)_\d+$} $master] || [string match core_clk_root_* $name]
      || [dict exists $::cp_held $name] || [dict exists $::cp_removed $name]} {
    return {}
  }
  set options {}
  foreach cell $masters {
    if {"sky130_fd_sc_hd__$cell" ne $master} {
      lappend options [list swap $name sky130_fd_sc_hd__$cell]
    }
  }
  if {[string match core_clk_delay_* $name]} {
    lappend options [list remove $name {}]
  }
  return $options
}

# the sinks judged for a change on a stage: those of its driver
proc dint_cp_scope {name} {
  set path {}
  foreach sink [dict get $::cp_sinks $name] {
    set path [dict get $::cp_path $sink]
    break
  }
  set index [lsearch -exact $path $name]
  if {$index > 0} {
    return [dict get $::cp_sinks [lindex $path [expr {$index - 1}]]]
  }
  return [dict get $::cp_sinks $name]
}

proc dint_cp_plan {block spef_late target floor masters max_changes} {
  set ::cp_held [dict create]
  set ::cp_sinks [dict create]
  set ::cp_path [dict create]
  set ::cp_pin [dict create]
  set ::cp_edge [dict create]
  set ::cp_offset [dict create]
  set ::cp_now [dict create]
  set ::cp_removed [dict create]
  dint_cp_walk [[$block findBTerm core_clk] getNet] {}
  dict for {name pin} $::cp_pin {
    dict set ::cp_edge $name [active_transition $pin]
    if {![dict exists $spef_late $name]} {
      error "dint clock plan: no extracted arrival for $name"
    }
    dict set ::cp_offset $name [expr {[dict get $spef_late $name] - [dint_cp_arrival $name]}]
    dict set ::cp_now $name [dict get $spef_late $name]
  }
  set names [dict keys $::cp_pin]
  lassign [dint_cp_measure $names] high low
  puts [format "dint clock plan: %d sinks from %.3f to %.3f ns, target %.3f, floor %.3f" [llength $names] $low $high $target $floor]
  set changes {}
  while {[llength $changes] < $max_changes} {
    set sorted [lsort -real -stride 2 -index 1 -decreasing $::cp_now]
    set worst_name [lindex $sorted 0]
    set latest [lindex $sorted 1]
    if {$latest <= $target} {
      break
    }
    # A change that brings its subtree within the target is taken over one that does not, and among
    # those the one that moves the latest sink least; otherwise the one that gains most.
    set best {}
    set best_score {0 0.005}
    foreach stage [dict get $::cp_path $worst_name] {
      set scope [dint_cp_scope $stage]
      set own [dict get $::cp_sinks $stage]
      set scope_high -1e9
      foreach sink $scope {
        set scope_high [expr {max($scope_high, [dict get $::cp_now $sink])}]
      }
      set before_high -1e9
      foreach sink $own {
        set before_high [expr {max($before_high, [dict get $::cp_now $sink])}]
      }
      foreach option [dint_cp_options $stage $masters] {
        set undo [dint_cp_apply $option]
        lassign [dint_cp_measure $scope 0] new_scope_high low
        lassign [dint_cp_measure $own 0] high
        dint_cp_apply $undo
        if {$new_scope_high > max($scope_high, $high) + 0.005} {
          continue
        }
        if {$low < $floor || $before_high - $high <= 0.005} {
          continue
        }
        set score [expr {$high <= $target ? [list 1 $high] : [list 0 [expr {$before_high - $high}]]}]
        if {[lindex $score 0] > [lindex $best_score 0]
            || ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] > [lindex $best_score 1])} {
          set best_score $score
          set best [list $option $scope [expr {$before_high - $high}]]
        }
      }
    }
    if {$best eq ""} {
      puts [format "dint clock plan: no gaining change on the path of %s (%.3f ns)" $worst_name $latest]
      break
    }
    lassign $best option scope best_gain
    if {[lindex $option 0] eq "remove"} {
      set inst [$block findInst [lindex $option 1]]
      dict set ::cp_removed [lindex $option 1] [[[$inst findITerm A] getNet] getName]
    }
    dint_cp_apply $option
    lassign [dint_cp_measure $scope] high low
    lappend changes $option
    puts [format "dint clock plan: %s, %.3f ns gained on %d sinks, now %.3f to %.3f ns (latest was %s at %.3f)" \
      $option $best_gain [llength $scope] $low $high $worst_name $latest]
  }
  lassign [dint_cp_measure $names] high low
  puts [format "dint clock plan: %d changes, sinks predicted from %.3f to %.3f ns" [llength $changes] $low $high]
  return $changes
}

# Removed stages are taken out of the database with their dangling output nets. Returns the
# names of the nets that the plan changed, whose parasitics are estimates from then on.
proc dint_cp_finish {block changes} {
  set nets {}
  foreach change $changes {
    lassign $change kind name
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {$kind eq "remove"} {
      set in_net [$block findNet [dict get $::cp_removed $name]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    } else {
      lappend nets [$out_net getName]
    }
    if {$in_net ne "NULL"} {
      lappend nets [$in_net getName]
    }
  }
  return [lsort -unique $nets]
}
