# window cells by function: registers, the fan-in of pend_q and wait2_q, that of the other registers, both
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
proc cone {block targets} {
  array set seen {}
  set frontier $targets
  foreach inst $targets { set seen([$inst getName]) 1 }
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set seq [[$inst getMaster] isSequential]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$seq && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set d [$driver getInst]
          if {[info exists seen([$d getName])]} continue
          set seen([$d getName]) 1
          if {![[$d getMaster] isSequential]} { lappend next $d }
        }
      }
    }
    set frontier $next
  }
  return [array get seen]
}
set loop_regs {}
set other_regs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_asm/u_win/* $name] || ![[$inst getMaster] isSequential]} continue
  if {[regexp {pend_q|wait2_q} $name]} { lappend loop_regs $inst } else { lappend other_regs $inst }
}
puts "class: [llength $loop_regs] pend_q and wait2_q registers, [llength $other_regs] other registers"
array set loop [cone $block $loop_regs]
array set rest [cone $block $other_regs]
array set count {}; array set area {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_asm/u_win/* $name]} continue
  set m [$inst getMaster]
  set a [expr {[$m getWidth]*[$m getHeight]/1e6}]
  if {[$m isSequential]} { set c registers } elseif {[info exists loop($name)] && [info exists rest($name)]} { set c both } elseif {[info exists loop($name)]} { set c loop_only } elseif {[info exists rest($name)]} { set c other_only } else { set c neither }
  incr count($c); set area($c) [expr {[info exists area($c)] ? $area($c) + $a : $a}]
}
foreach c [lsort [array names count]] { puts [format "class: %s %d cells %.0f um2" $c $count($c) $area($c)] }
