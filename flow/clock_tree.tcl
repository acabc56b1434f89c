namespace eval dint {
  # clock wire capacitance in pF per um, met3 as the parasitics estimate takes it
  variable clock_wire_cap 2.14962e-4

  # Load budgets in pF for each level of drivers, held near 0.2 pF because a clkbuf_16 at ss
  # takes close to 0.2 ns more for each further 0.1 pF, slew included. Regions and group drivers
  # beside a gate take more, so that the gate, a weak driver, sees fewer of them. A leaf takes
  # less, because its clkbuf_16 gives about 0.12 ns of slew at tt and 0.19 ns at ss near 0.1 pF,
  # and register clock pins must stay within 0.15 ns at tt after routing.
  variable leaf_budget 0.085
  variable group_budget 0.20
  variable gated_group_budget 0.30
  variable region_budget 0.20
  variable gated_region_budget 0.35
  variable branch_budget 0.22
  variable root_budget 0.30
  variable gate_budget 0.06

  # fewest sinks on a leaf, where a neighbour has room for them
  variable leaf_minimum 6

  # share of the way from the exit to its loads at which a region driver stands, and from a gate
  # on the trunk to its leaves at which a group driver stands
  variable region_reach 0.5
  variable group_reach 0.5

  # Gates on the trunk: how near their leaves must come, and spacing in um. At 250 um, the
  # window's couple gates 0 and 1 stood among their leaves with group drivers that carried 0.39 pF
  # to leaves 1.6 mm away, and their leaves came out latest, at 3.485 ns (route20c's tree).
  variable trunk_reach 500.0
  variable gate_pitch 12.0

  # balancing: slew limits in ns at ss at the sinks and inside the tree, sizes, tolerance, passes
  # and margin below the latest leaf
  variable slew_limit 0.18
  variable inner_slew_limit 0.48
  variable clock_sizes {16 8 4 2 1}
  variable balance_tolerance 0.03
  variable balance_passes 12
  variable balance_margin 0.05

  # Delay stages and what each adds below it in ns at ss, driving one clock buffer beside it. A
  # stage adds less than its own delay, because the buffer behind it then sees a sharp slew
  # instead of the slew of its old net, which is worth about 0.1 ns at ss. The figures are medians
  # of stages put in front of 40 groups and leaves each on place13's tree.
  variable delay_cells {
    clkbuf_2 0.17 clkbuf_4 0.22 clkdlybuf4s18_2 0.33 clkdlybuf4s15_2 0.36 clkdlybuf4s25_2 0.49
    clkdlybuf4s50_2 0.91
  }

  # the loop's pending and granted slot bits; DINT_LOOP_TREE=0 leaves them on the ungated leaves
  proc loop_flop {name} {
    return [regexp {^u_asm/u_win/g_couple\\?\[[0-9]+\\?\]\.(pend|wait2)_q\\?\[} $name]
  }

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

  # the point of the items' bounding box nearest xy
  proc nearest_in_box {items xy} {
    lassign $xy x y
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    return [list [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
      [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
  }

  proc driver_xy {items place} {
    set centre [centroid $items]
    return [expr {[llength $place] ? [{*}$place $centre] : $centre}]
  }

  # Split items along the longer side until each part stays within budget, driven from its
  # centroid or from where place puts it. A cluster a few times over budget is cut in as many
  # parts at once, because halving would leave most parts near half the budget.
  proc split_by_load {items budget {place {}}} {
    set load [expr {[llength $items] == 1 ? 0.0 : [cluster_load $items [driver_xy $items $place]]}]
    if {$load <= $budget} {
      return [list $items]
    }
    set parts [expr {$load > 1e8 ? 2 : max(2, int(ceil($load / $budget)))}]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set first [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * ($parts / 2) / double($parts))))}]
    return [concat \
      [split_by_load [lrange $sorted 0 [expr {$first - 1}]] $budget $place] \
      [split_by_load [lrange $sorted $first end] $budget $place]]
  }

  # A cluster of fewer than minimum items joins the nearest cluster that can take it within
  # budget.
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
        if {[cluster_load $joined [centroid $joined]] <= $budget} {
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

  proc gate_xy {gate} {
    set box [$gate getBBox]
    return [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }

  proc move_gate {gate xy} {
    lassign $xy x y
    set master [$gate getMaster]
    $gate setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
  }

  proc connect_gate {gate drivers} {
    variable children
    set net [[$gate findITerm GCLK] getNet]
    foreach item $drivers {
      [lindex $item 3] connect $net
    }
    set children($gate) [lmap item $drivers {lindex $item 4}]
  }

  # Positions at least pitch apart for wanted positions in rising order, each run of crowded
  # positions centred on what it wanted.
  proc spread_along {wanted pitch} {
    set spots {}
    set runs {}
    foreach want $wanted {
      if {[llength $spots] && [lindex $spots end] + $pitch > $want} {
        lappend spots [expr {[lindex $spots end] + $pitch}]
        lset runs end [concat [lindex $runs end] [list [expr {[llength $spots] - 1}]]]
      } else {
        lappend spots $want
        lappend runs [list [expr {[llength $spots] - 1}]]
      }
    }
    foreach run $runs {
      set shift 0.0
      foreach index $run {
        set shift [expr {$shift + [lindex $wanted $index] - [lindex $spots $index]}]
      }
      set shift [expr {$shift / [llength $run]}]
      foreach index $run {
        lset spots $index [expr {[lindex $spots $index] + $shift}]
      }
    }
    return $spots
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
    variable trunk_reach
    variable gate_pitch
    variable gated_region_budget
    variable group_reach
    variable count
    variable children
    variable kind
    array unset count
    array unset children
    array unset kind
    foreach level {leaf group region branch root delay} {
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

    # sinks by gate and fence, and macro clock pins
    set gates {}
    set sinks {}
    set macro_pins {}
    set loop_sinks {}
    set loop_tree [expr {![info exists ::env(DINT_LOOP_TREE)] || $::env(DINT_LOOP_TREE)}]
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
      } elseif {[$master isBlock]} {
        lappend macro_pins [list [sink_item $iterm]]
      } elseif {[$master isSequential] && $loop_tree && [loop_flop [$inst getName]]} {
        lappend loop_sinks [sink_item $iterm]
      } elseif {[$master isSequential]} {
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

    # Leaves, one beside each macro clock pin, and one group driver inside each ungated fence, so
    # that a forwarded clock shares every stage but the last with its flops. A macro pin on a leaf
    # of flops saw more slew than the flops.
    set leaves [dict create {} [drive_clusters leaf $macro_pins]]
    set fenced {}
    dict for {key items} $sinks {
      lassign $key gate fence
      if {$fence ne "" && $gate ne ""} {
        dict lappend leaves $gate {*}[drive_clusters leaf [list $items] {} $fence]
        continue
      }
      set clusters [merge_small [split_by_load $items $leaf_budget] $leaf_minimum $leaf_budget]
      set drivers [drive_clusters leaf $clusters {} $fence]
      if {$fence ne ""} {
        lappend fenced {*}[drive_clusters group [list $drivers] {} $fence]
      } else {
        dict lappend leaves $gate {*}$drivers
      }
    }

    # The tree leaves the corridor in the channel, level with the middle of the leaves.
    lassign [corridor_span] west east
    set south_top [dbu [[[store 4] getBBox] yMax]]
    set north_bottom [dbu [[[store 0] getBBox] yMin]]
    set middle_y [lindex [centroid [concat {*}[dict values $leaves]]] 1]
    set middle_y [expr {min(max($middle_y, $south_top + 20.0), $north_bottom - 20.0)}]
    set middle [list [expr {($west + $east) / 2.0}] $middle_y]

    # root position beside the pin
    set box [$port getBBox]
    lassign [core] x0 y0 x1 y1
    set root_xy [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {$y0 + 2.0}]]
    set trunk_x [lindex $middle 0]

    # Small gates drive their leaves from the middle of them. A gate whose leaves reach the trunk
    # stands where the trunk meets their box and takes a root's output, which spares it a branch
    # stage, and the others stand among their leaves with group drivers beside them. The moves
    # lengthen the enable nets, which repair_design buffers.
    set branch_loads {}
    set ungated $fenced
    set small {}
    set trunk_gates {}
    dict for {gate items} $leaves {
      if {$gate eq ""} {
        lappend ungated {*}[drive_clusters group [split_by_load $items $group_budget]]
        continue
      }
      set kind($gate) gate
      set master [$gate getMaster]
      lassign [centroid $items] x y
      if {[cluster_load $items [list $x $y]] <= $gate_budget} {
        move_gate $gate [legal_target $x $y]
        set net [[$gate findITerm GCLK] getNet]
        foreach item $items {
          [lindex $item 3] connect $net
        }
        set children($gate) [lmap item $items {lindex $item 4}]
        lappend small [list {*}[gate_xy $gate] [pin_cap $master CLK] [$gate findITerm CLK] $gate]
        continue
      }
      lassign [nearest_in_box $items [list $trunk_x $middle_y]] x y
      if {abs($x - $trunk_x) + max(0.0, $y - $middle_y) <= $trunk_reach} {
        set ys [lmap item $items {lindex $item 1}]
        set want [expr {min(max([lindex [centroid $items] 1], [tcl::mathfunc::min {*}$ys]), $middle_y)}]
        lappend trunk_gates [list $gate $items $want]
        continue
      }
      move_gate $gate [legal_target $x $y]
      set place [list at [gate_xy $gate]]
      connect_gate $gate [drive_clusters group [split_by_load $items $gated_group_budget $place] $place]
      lappend branch_loads [list {*}[gate_xy $gate] [pin_cap $master CLK] [$gate findITerm CLK] $gate]
    }

    # Gates on the trunk are spaced out along it around the height that suits each. Each drives
    # regions beside it, and their group drivers stand halfway out to the leaves, because a gate's
    # leaves can spread over most of the channel.
    set root_loads {}
    set trunk_gates [lsort -real -index 2 $trunk_gates]
    foreach entry $trunk_gates spot [spread_along [lmap entry $trunk_gates {lindex $entry 2}] $gate_pitch] {
      lassign $entry gate items
      set spot [expr {min(max($spot, [lindex $root_xy 1] + $gate_pitch), $middle_y)}]
      move_gate $gate [legal_target $trunk_x $spot]
      set place [list toward [gate_xy $gate] $group_reach]
      set groups [drive_clusters group [split_by_load $items $group_budget $place] $place]
      set place [list at [gate_xy $gate]]
      connect_gate $gate [drive_clusters region [split_by_load $groups $gated_region_budget $place] $place]
      lappend root_loads [list {*}[gate_xy $gate] [pin_cap [$gate getMaster] CLK] [$gate findITerm CLK] $gate]
    }

    # Region drivers over the ungated groups. Each stands halfway out from the exit, so that its
    # branch and itself share the long wire. Small gates get regions of their own, which can then
    # be slowed to match without slowing their neighbours.
    set place [list toward $middle $region_reach]
    foreach items [list $ungated $small] {
      lappend branch_loads {*}[drive_clusters region [split_by_load $items $region_budget $place] $place]
    }

    # The loop's pending and granted slot bits launch and capture its worst paths among
    # themselves, so they share one region driver and no stage above their own leaves and groups.
    if {[llength $loop_sinks]} {
      set clusters [merge_small [split_by_load $loop_sinks $leaf_budget] $leaf_minimum $leaf_budget]
      set groups [drive_clusters group [split_by_load [drive_clusters leaf $clusters] $group_budget]]
      set drivers [drive_clusters region [list $groups] $place]
      lappend branch_loads {*}$drivers
      lassign [lindex $drivers 0] x y cap
      puts [format "dint clock: loop region at (%.0f %.0f), %d registers, %d groups, %.3f pF" $x $y \
        [llength $loop_sinks] [llength $groups] [cluster_load $groups [list $x $y]]]
    }

    # branches at the exit
    set place [list at $middle]
    lappend root_loads {*}[drive_clusters branch [split_by_load $branch_loads $branch_budget $place] $place]

    # Roots beside the pin each drive a trunk up the corridor, to gates along it and branches at
    # the exit.
    set place [list at $root_xy]
    set roots [drive_clusters root [split_by_load $root_loads $root_budget $place] $place]
    foreach iterm [loads_of $source] {
      error "dint clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] left on core_clk"
    }
    foreach item $roots {
      [lindex $item 3] connect $source
    }

    puts [format "dint clock: %d sinks, %d leaves, %d groups, %d gates, %d regions, %d branches, %d roots" \
      [expr {[llength [concat {*}[dict values $sinks]]] + [llength $macro_pins]}] [expr {$count(leaf) + 1}] [expr {$count(group) + 1}] \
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

  # The longest delay stage that does not pass want, given the stage that stands there now, if
  # any. What remains is left to the buffer sizes. A stage that stands can also be taken out, so
  # that a subtree made late by an earlier pass comes back.
  proc pick_stage {current want} {
    variable delay_cells
    variable balance_tolerance
    set now [expr {$current eq "" ? 0.0 : [dict get $delay_cells $current]}]
    set best [list $current 0.0]
    if {abs($want) <= $balance_tolerance} {
      return $best
    }
    set options [expr {$current eq "" ? $delay_cells : [list {} 0.0 {*}$delay_cells]}]
    dict for {name delay} $options {
      set change [expr {$delay - $now}]
      if {$change <= $want && ($change > [lindex $best 1] || [lindex $best 1] > $want)} {
        set best [list $name $change]
      }
    }
    return $best
  }

  proc cell_name {inst} {
    return [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
  }

  # a delay stage beside inst, between it and its driver
  proc insert_stage {inst name} {
    variable count
    variable children
    variable kind
    variable parent
    set block [ord::get_db_block]
    set index [incr count(delay)]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$name] core_clk_delay_$index]
    set fence [fence_of $inst]
    if {$fence ne ""} {
      $fence addInst $stage
    }
    $stage setLocation {*}[$inst getLocation]
    $stage setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_delay_$index]
    $net setSigType CLOCK
    set input [$inst findITerm [expr {$kind($inst) eq "gate" ? "CLK" : "A"}]]
    [$stage findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$stage findITerm X] connect $net
    set above $parent($inst)
    set children($above) [lmap child $children($above) {expr {$child eq $inst ? $stage : $child}}]
    set children($stage) [list $inst]
    set kind($stage) delay
  }

  proc remove_stage {stage} {
    variable children
    variable kind
    variable parent
    set inst [lindex $children($stage) 0]
    set input [$inst findITerm [expr {$kind($inst) eq "gate" ? "CLK" : "A"}]]
    set above [[$stage findITerm A] getNet]
    set net [$input getNet]
    foreach iterm [list $input [$stage findITerm A] [$stage findITerm X]] {
      $iterm disconnect
    }
    $input connect $above
    odb::dbNet_destroy $net
    odb::dbInst_destroy $stage
    set up $parent($stage)
    set children($up) [lmap child $children($up) {expr {$child eq $stage ? $inst : $child}}]
    unset children($stage) kind($stage)
  }

  # From the top down, a subtree early by more than the shortest delay stage gets one in front,
  # and what remains is taken by the buffer sizes. A stage that stands already is exchanged for a
  # longer or shorter one. Leaves in a fence are left as built, so that the forwarded clock keeps
  # the timing of its flops.
  proc plan_below {inst target added} {
    variable children
    variable kind
    variable parent
    variable latest
    variable balance_tolerance
    variable plan
    if {$kind($inst) eq "leaf" && [fence_of $inst] ne ""} {
      return
    }
    set want [expr {$target - $latest($inst) - $added}]
    if {$kind($inst) eq "delay"} {
      lassign [pick_stage [cell_name $inst] $want] name change
      if {$name eq ""} {
        lappend plan remove $inst {}
      } elseif {$name ne [cell_name $inst]} {
        lappend plan size $inst [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
      }
    } elseif {$kind($inst) ne "root" && $kind($parent($inst)) ne "delay"} {
      lassign [pick_stage {} $want] name change
      if {$name ne ""} {
        lappend plan insert $inst $name
      }
    } else {
      set change 0.0
    }
    set want [expr {$want - $change}]
    set added [expr {$added + $change}]
    if {$kind($inst) ni {gate delay} && abs($want) > $balance_tolerance} {
      lassign [pick_size $inst $want] master change
      if {$master ne [$inst getMaster]} {
        lappend plan size $inst $master
        set added [expr {$added + $change}]
      }
    }
    if {$kind($inst) ne "leaf"} {
      foreach child $children($inst) {
        plan_below $child $target $added
      }
    }
  }

  # leaves later than limit, and the driver chain of the ten latest, before any balancing
  proc report_first_pass {limit} {
    variable latest
    variable kind
    variable children
    array unset parent
    foreach {inst below} [array get children] {
      foreach child $below {
        set parent($child) $inst
      }
    }
    set late {}
    foreach {inst time} [array get latest] {
      if {$kind($inst) eq "leaf" && $time > $limit} {
        lappend late [list $inst $time]
      }
    }
    puts [format "dint clock: pass 0, %d leaves later than %.3f ns" [llength $late] $limit]
    foreach entry [lrange [lsort -real -decreasing -index 1 $late] 0 9] {
      set chain {}
      for {set inst [lindex $entry 0]} {[info exists parent($inst)]} {set inst $parent($inst)} {
        lassign [gate_xy $inst] x y
        set time [expr {[info exists latest($inst)] ? $latest($inst) : 0.0}]
        set chain [linsert $chain 0 [format "%s (%.0f %.0f) %.3f" [$inst getName] $x $y $time]]
      }
      puts "dint clock: [join $chain { -> }]"
    }
  }

  # The target is the latest leaf with every buffer at full size, less a margin, so that a
  # subtree that a stage makes later than planned still stays within the insertion it had.
  proc balance {roots} {
    variable balance_passes
    variable balance_margin
    variable children
    variable latest
    variable kind
    variable parent
    variable plan
    set_propagated_clock [get_clocks core_clk]
    for {set pass 0} {$pass <= $balance_passes} {incr pass} {
      # New stages stand on the buffers they feed, and at the exit the legalizer moves them tens
      # of um, which slowed the weaker stages by up to 0.14 ns, so every pass is measured placed.
      if {$pass > 0} {
        detailed_placement
      }
      estimate_parasitics -placement
      array unset latest
      set ends [lmap root $roots {latest_below $root}]
      if {$pass == 0} {
        set target [expr {[tcl::mathfunc::max {*}$ends] - $balance_margin}]
      }
      set leaves [lmap {inst time} [array get latest] {expr {$kind($inst) eq "leaf" ? $time : [continue]}}]
      puts [format "dint clock: pass %d, leaf outputs from %.3f to %.3f ns" $pass \
        [tcl::mathfunc::min {*}$leaves] [tcl::mathfunc::max {*}$leaves]]
      if {$pass == 0} {
        report_first_pass [expr {$target - 0.5}]
      }
      if {$pass == $balance_passes} {
        break
      }
      array unset parent
      foreach {inst below} [array get children] {
        foreach child $below {
          set parent($child) $inst
        }
      }
      set plan {}
      foreach root $roots {
        plan_below $root $target 0.0
      }
      if {![llength $plan]} {
        break
      }
      set inserted 0
      set removed 0
      set resized 0
      foreach {action inst cell} $plan {
        if {$action eq "insert"} {
          insert_stage $inst $cell
          incr inserted
        } elseif {$action eq "remove"} {
          remove_stage $inst
          incr removed
        } else {
          $inst swapMaster $cell
          incr resized
        }
      }
      puts "dint clock: pass $pass inserted $inserted delay stages, removed $removed and resized $resized cells"
    }
    global_connect
    estimate_parasitics -placement
  }
}

dint::build_core_clock_tree
