namespace eval dint {
  # clock wire capacitance in pF per um, met3 as the parasitics estimate takes it
  variable clock_wire_cap 2.14962e-4

  # Load budgets in pF for each level of drivers. Group drivers under a gate take more, so that
  # the gate, a weak driver, sees fewer of them.
  variable leaf_budget 0.20
  variable group_budget 0.20
  variable gated_group_budget 0.30
  variable region_budget 0.20
  variable branch_budget 0.22
  variable root_budget 0.30
  variable gate_budget 0.06

  # fewest sinks on a leaf
  variable leaf_minimum 6

  # share of the way from the exit to its loads at which a region driver stands
  variable region_reach 0.5

  # balancing: slew limits in ns at the sinks and inside the tree, sizes, tolerance and passes
  variable slew_limit 0.45
  variable inner_slew_limit 0.70
  variable clock_sizes {16 8 4 2 1}
  variable balance_tolerance 0.03
  variable balance_passes 5

  proc clock_master {size} {
    return [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
  }

  # input pin capacitance in pF, from the Liberty of the master
  proc pin_cap {master pin} {
    variable pin_caps
    set key [$master getName]/$pin
    if {![info exists pin_caps($key)]} {
      set lib_pin [lindex [get_lib_pins */$key] 0]
      set pin_caps($key) [expr {[sta::capacitance_ui_sta [get_property $lib_pin capacitance]] * 1e12}]
    }
    return $pin_caps($key)
  }

  proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    return $loads
  }

  # rectilinear spanning tree length in um over points {x y ...}
  proc spanning_length {points} {
    set count [llength $points]
    if {$count < 2} {
      return 0.0
    }
    lassign [lindex $points 0] x0 y0
    set open {}
    for {set i 1} {$i < $count} {incr i} {
      lassign [lindex $points $i] x y
      set best($i) [expr {abs($x - $x0) + abs($y - $y0)}]
      lappend open $i
    }
    set total 0.0
    while {[llength $open]} {
      set pick [lindex $open 0]
      foreach i $open {
        if {$best($i) < $best($pick)} {
          set pick $i
        }
      }
      set total [expr {$total + $best($pick)}]
      set open [lsearch -all -inline -not -exact $open $pick]
      lassign [lindex $points $pick] px py
      foreach i $open {
        lassign [lindex $points $i] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best($i)} {
          set best($i) $distance
        }
      }
    }
    return $total
  }

  proc centroid {items} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
      set sx [expr {$sx + [lindex $item 0]}]
      set sy [expr {$sy + [lindex $item 1]}]
    }
    set count [llength $items]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }

  # Estimated load in pF of a driver at xy over items {x y cap pin child}. A cluster of more
  # than 150 items is over every budget and is split without building its spanning tree, which
  # grows with the square of the count.
  proc cluster_load {items xy} {
    variable clock_wire_cap
    if {[llength $items] > 150} {
      return 1e9
    }
    set cap 0.0
    foreach item $items {
      set cap [expr {$cap + [lindex $item 2]}]
    }
    return [expr {$cap + $clock_wire_cap * [spanning_length [linsert $items 0 $xy]]}]
  }

  # Driver placement rules: at a fixed point, or part of the way from a source toward the loads.
  proc at {xy centre} {
    return $xy
  }

  proc toward {source fraction centre} {
    lassign $source x0 y0
    lassign $centre x1 y1
    return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
  }

  proc driver_xy {items place} {
    set centre [centroid $items]
    return [expr {[llength $place] ? [{*}$place $centre] : $centre}]
  }

  # Split items in halves along the longer side until each part stays within
  # budget, driven from its centroid or from where place puts it.
  proc split_by_load {items budget {place {}}} {
    if {[llength $items] == 1 || [cluster_load $items [driver_xy $items $place]] <= $budget} {
      return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
      [split_by_load [lrange $sorted 0 [expr {$half - 1}]] $budget $place] \
      [split_by_load [lrange $sorted $half end] $budget $place]]
  }

  # A cluster of fewer than minimum items joins the nearest cluster that can take it within a
  # quarter over budget, because a leaf with so light a load can hardly be slowed to match.
  proc merge_small {clusters minimum budget} {
    set kept {}
    set open {}
    foreach cluster $clusters {
      if {[llength $cluster] < $minimum} {
        lappend open $cluster
      } else {
        lappend kept $cluster
      }
    }
    foreach small $open {
      lassign [centroid $small] x y
      set ranked {}
      for {set index 0} {$index < [llength $kept]} {incr index} {
        lassign [centroid [lindex $kept $index]] cx cy
        lappend ranked [list [expr {abs($cx - $x) + abs($cy - $y)}] $index]
      }
      set merged 0
      foreach entry [lsort -real -index 0 $ranked] {
        set index [lindex $entry 1]
        set joined [concat [lindex $kept $index] $small]
        if {[cluster_load $joined [centroid $joined]] <= 1.25 * $budget} {
          lset kept $index $joined
          set merged 1
          break
        }
      }
      if {!$merged} {
        lappend kept $small
      }
    }
    return $kept
  }

  # a point outside the macros, their halos and the fences
  proc legal_target {x y} {
    variable keep_out
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
          [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
      }
    }
    return [list $x $y]
  }

  proc clock_buffer {name x y {group {}}} {
    set master [clock_master 16]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$group eq ""} {
      lassign [legal_target $x $y] x y
    } else {
      $group addInst $inst
    }
    $inst setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
  }

  # A driver for each cluster, on a new net that takes the cluster's pins. Returns the drivers'
  # input pins as items.
  proc drive_clusters {level clusters {place {}} {group {}}} {
    variable count
    variable children
    variable kind
    set drivers {}
    foreach cluster $clusters {
      set index [incr count($level)]
      set name core_clk_${level}_$index
      lassign [driver_xy $cluster $place] x y
      set inst [clock_buffer $name $x $y $group]
      # A net named like an instance loses its internal nodes when a SPEF is read.
      set net [odb::dbNet_create [ord::get_db_block] clknet_${level}_$index]
      $net setSigType CLOCK
      [$inst findITerm X] connect $net
      foreach item $cluster {
        set iterm [lindex $item 3]
        $iterm disconnect
        $iterm connect $net
      }
      set children($inst) [lmap item $cluster {lindex $item 4}]
      set kind($inst) $level
      lappend drivers [list $x $y [pin_cap [$inst getMaster] A] [$inst findITerm A] $inst]
    }
    return $drivers
  }

  proc fence_of {inst} {
    set group [$inst getGroup]
    return [expr {$group eq "NULL" ? "" : $group}]
  }

  proc sink_item {iterm} {
    set inst [$iterm getInst]
    return [list {*}[iterm_xy $iterm] [pin_cap [$inst getMaster] [[$iterm getMTerm] getName]] $iterm $iterm]
  }

  proc build_core_clock_tree {} {
    variable keep_out
    variable macro_halo
    variable leaf_budget
    variable leaf_minimum
    variable group_budget
    variable gated_group_budget
    variable region_budget
    variable branch_budget
    variable root_budget
    variable gate_budget
    variable region_reach
    variable count
    variable children
    variable kind
    array unset count
    array unset children
    array unset kind
    foreach level {leaf group region branch root} {
      set count($level) -1
    }
    set block [ord::get_db_block]
    set port [$block findBTerm core_clk]
    set source [$port getNet]

    # keep-out boxes
    set keep_out {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list [expr {[dbu [$box xMin]] - $macro_halo}] [expr {[dbu [$box yMin]] - $macro_halo}] \
          [expr {[dbu [$box xMax]] + $macro_halo}] [expr {[dbu [$box yMax]] + $macro_halo}]]
      }
    }
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        lappend keep_out [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
      }
    }

    # sinks by gate and fence
    set gates {}
    set sinks {}
    foreach iterm [loads_of $source] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm GCLK] ne "NULL"} {
        lappend gates $inst
        foreach load [loads_of [[$inst findITerm GCLK] getNet]] {
          set loaded [$load getInst]
          if {[[$loaded getMaster] findMTerm GCLK] ne "NULL" || ![[$loaded getMaster] isSequential]} {
            error "dint clock: [$loaded getName] behind gate [$inst getName] is not a register"
          }
          dict lappend sinks [list $inst [fence_of $loaded]] [sink_item $load]
        }
      } elseif {[$master isSequential] || [$master isBlock]} {
        dict lappend sinks [list {} [fence_of $inst]] [sink_item $iterm]
      } else {
        # a forwarded clock, which must reach no register and share a fence with its flops
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach load [loads_of [$output getNet]] {
              if {[[[$load getInst] getMaster] isSequential]} {
                error "dint clock: [$inst getName] on core_clk drives register [[$load getInst] getName]"
              }
            }
          }
        }
        if {[fence_of $inst] eq ""} {
          error "dint clock: forwarded clock cell [$inst getName] is outside every fence"
        }
        dict lappend sinks [list {} [fence_of $inst]] [sink_item $iterm]
      }
    }

    # Leaves, one for a whole fence, so that a forwarded clock shares the last stage with its flops.
    set leaves {}
    dict for {key items} $sinks {
      lassign $key gate fence
      if {$fence ne ""} {
        set clusters [list $items]
      } else {
        set clusters [merge_small [split_by_load $items $leaf_budget] $leaf_minimum $leaf_budget]
      }
      dict lappend leaves $gate {*}[drive_clusters leaf $clusters {} $fence]
    }

    # Each gate moves to the middle of its leaves. A gate that can drive them itself is fed like a
    # group driver, and a larger one gets group drivers beside it. The move lengthens the enable
    # net, which repair_design buffers at global routing.
    set top {}
    set ungated {}
    set small {}
    dict for {gate items} $leaves {
      if {$gate eq ""} {
        lappend ungated {*}[drive_clusters group [split_by_load $items $group_budget]]
        continue
      }
      lassign [legal_target {*}[centroid $items]] x y
      set master [$gate getMaster]
      $gate setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
      set net [[$gate findITerm GCLK] getNet]
      set kind($gate) gate
      set clock [list $x $y [pin_cap $master CLK] [$gate findITerm CLK] $gate]
      if {[cluster_load $items [list $x $y]] <= $gate_budget} {
        foreach item $items {
          [lindex $item 3] connect $net
        }
        set children($gate) [lmap item $items {lindex $item 4}]
        lappend small $clock
        continue
      }
      set place [list at [list $x $y]]
      set drivers [drive_clusters group [split_by_load $items $gated_group_budget $place] $place]
      foreach item $drivers {
        [lindex $item 3] connect $net
      }
      set children($gate) [lmap item $drivers {lindex $item 4}]
      lappend top $clock
    }

    # The tree leaves the corridor in the channel, level with the middle of its loads.
    lassign [corridor_span] west east
    set south_top [dbu [[[store 4] getBBox] yMax]]
    set north_bottom [dbu [[[store 0] getBBox] yMin]]
    set middle_y [lindex [centroid [concat $top $ungated $small]] 1]
    set middle_y [expr {min(max($middle_y, $south_top + 20.0), $north_bottom - 20.0)}]
    set middle [list [expr {($west + $east) / 2.0}] $middle_y]

    # Region drivers over the ungated groups, level with the larger gates. Each stands halfway
    # out from the exit, so that its branch and itself share the long wire. Small gates get
    # regions of their own, which can then be slowed to match without slowing their neighbours.
    set place [list toward $middle $region_reach]
    foreach items [list $ungated $small] {
      lappend top {*}[drive_clusters region [split_by_load $items $region_budget $place] $place]
    }

    # branches at the exit
    set place [list at $middle]
    set clusters [split_by_load $top $branch_budget $place]
    set branches [drive_clusters branch $clusters $place]

    # Roots beside the pin each drive a trunk up the corridor. They take the branches in turn
    # around the exit, so that neighbouring loads share a root.
    set box [$port getBBox]
    lassign [core] x0 y0 x1 y1
    set root_xy [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {$y0 + 2.0}]]
    set turn {}
    foreach cluster $clusters item $branches {
      lassign [centroid $cluster] x y
      set angle [expr {atan2($y - $middle_y, $x - [lindex $middle 0]) + acos(0)}]
      lappend turn [list [expr {$angle < 0 ? $angle + 4 * acos(0) : $angle}] $item]
    }
    set turn [lmap entry [lsort -real -index 0 $turn] {lindex $entry 1}]
    set trunk [cluster_load [lrange $branches 0 0] $root_xy]
    set size [expr {max(1, int(($root_budget - $trunk) / [lindex $branches 0 2]) + 1)}]
    set size [expr {int(ceil(double([llength $turn]) / ceil(double([llength $turn]) / $size)))}]
    set clusters {}
    for {set first 0} {$first < [llength $turn]} {incr first $size} {
      lappend clusters [lrange $turn $first [expr {$first + $size - 1}]]
    }
    set roots [drive_clusters root $clusters [list at $root_xy]]
    foreach iterm [loads_of $source] {
      error "dint clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] left on core_clk"
    }
    foreach item $roots {
      [lindex $item 3] connect $source
    }

    puts [format "dint clock: %d sinks, %d leaves, %d groups, %d gates, %d regions, %d branches, %d roots" \
      [llength [concat {*}[dict values $sinks]]] [expr {$count(leaf) + 1}] [expr {$count(group) + 1}] \
      [llength $gates] [expr {$count(region) + 1}] [expr {$count(branch) + 1}] [expr {$count(root) + 1}]]

    detailed_placement
    global_connect
    balance [lmap item $roots {lindex $item 4}]
  }

  # latest arrival below each driver, from the leaf outputs
  proc latest_below {inst} {
    variable children
    variable kind
    variable latest
    if {$kind($inst) eq "leaf"} {
      set latest($inst) [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    } else {
      set latest($inst) [tcl::mathfunc::max {*}[lmap child $children($inst) {latest_below $child}]]
    }
    return $latest($inst)
  }

  proc drive_resistance {master} {
    variable resistance
    set name [$master getName]
    if {![info exists resistance($name)]} {
      set resistance($name) [get_property [lindex [get_lib_pins */$name/X] 0] drive_resistance_max_rise]
    }
    return $resistance($name)
  }

  # The size whose delay change comes nearest to want, without passing it when the subtree is
  # early. A step in size changes the delay below by about the change in drive resistance times
  # the load, with some more for the slower slew that the next stage sees, and the output slew by
  # about as much.
  proc pick_size {inst want} {
    variable kind
    variable slew_limit
    variable inner_slew_limit
    variable clock_sizes
    set master [$inst getMaster]
    set net [get_nets -of_objects [get_pins [$inst getName]/X]]
    set load [expr {[sta::Net_capacitance $net [sta::cmd_scene] max] * 1e12}]
    set slew [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net] {get_property $pin slew_max_rise}]]
    set resistance [drive_resistance $master]
    set limit [expr {$kind($inst) eq "leaf" ? $slew_limit : $inner_slew_limit}]
    set best [list $master 0.0]
    foreach size $clock_sizes {
      set other [clock_master $size]
      set step [expr {([drive_resistance $other] - $resistance) * $load}]
      set change [expr {1.25 * $step}]
      if {$change > max($want, 0.0) || $step > 0 && $slew + $step > $limit} {
        continue
      }
      if {abs($want - $change) < abs($want - [lindex $best 1])} {
        set best [list $other $change]
      }
    }
    return $best
  }

  proc plan_below {inst target added} {
    variable children
    variable kind
    variable latest
    variable balance_tolerance
    variable plan
    set want [expr {$target - $latest($inst) - $added}]
    if {$kind($inst) ne "gate" && abs($want) > $balance_tolerance} {
      lassign [pick_size $inst $want] master change
      if {$master ne [$inst getMaster]} {
        lappend plan $inst $master
        set added [expr {$added + $change}]
      }
    }
    if {$kind($inst) ne "leaf"} {
      foreach child $children($inst) {
        plan_below $child $target $added
      }
    }
  }

  # Early subtrees get smaller buffers, from the root down, so that one step high in the tree
  # covers as many sinks as it can. The target is the latest leaf with every buffer at full size.
  proc balance {roots} {
    variable balance_passes
    variable latest
    variable kind
    variable plan
    set_propagated_clock [get_clocks core_clk]
    for {set pass 0} {$pass < $balance_passes} {incr pass} {
      estimate_parasitics -placement
      array unset latest
      set ends [lmap root $roots {latest_below $root}]
      if {$pass == 0} {
        set target [tcl::mathfunc::max {*}$ends]
      }
      set leaves [lmap {inst time} [array get latest] {expr {$kind($inst) eq "leaf" ? $time : [continue]}}]
      puts [format "dint clock: pass %d, leaf outputs from %.3f to %.3f ns" $pass \
        [tcl::mathfunc::min {*}$leaves] [tcl::mathfunc::max {*}$leaves]]
      set plan {}
      foreach root $roots {
        plan_below $root $target 0.0
      }
      foreach {inst master} $plan {
        $inst swapMaster $master
      }
      puts "dint clock: pass $pass resized [expr {[llength $plan] / 2}] buffers"
    }
    estimate_parasitics -placement
  }
}

dint::build_core_clock_tree
