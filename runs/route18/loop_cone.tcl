# fan-in cone of the pend_q and wait2_q registers, its size and spread against the whole window
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set targets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_asm/u_win/g_couple*pend_q*} $name] || [string match {u_asm/u_win/g_couple*wait2_q*} $name]} {
    lappend targets $inst
  }
}
puts "cone: [llength $targets] endpoint registers"
array set seen {}
set frontier {}
foreach inst $targets {
  set seen([$inst getName]) 1
  lappend frontier $inst
}
set regs 0
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    set seq [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$seq && $pin ni {D}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set d [$driver getInst]
        set dn [$d getName]
        if {[info exists seen($dn)]} continue
        set seen($dn) 1
        if {[[$d getMaster] isSequential]} { incr regs; continue }
        lappend next $d
      }
    }
  }
  set frontier $next
}
set area 0.0; set n 0; set inwin 0
set xs {}; set ys {}
foreach name [array names seen] {
  set inst [$block findInst $name]
  incr n
  set m [$inst getMaster]
  set area [expr {$area + [$m getWidth]*[$m getHeight]/1e6}]
  if {[string match u_asm/u_win/* $name]} { incr inwin }
  lassign [$inst getLocation] x y
  lappend xs [expr {$x/1000.0}]; lappend ys [expr {$y/1000.0}]
}
set xs [lsort -real $xs]; set ys [lsort -real $ys]
proc pct {l p} { lindex $l [expr {int($p*([llength $l]-1))}] }
puts [format "cone: %d cells (%d in u_win, %d source registers outside the targets), area %.0f um2" $n $inwin $regs $area]
puts [format "cone: x 5/50/95%% %.0f %.0f %.0f  y 5/50/95%% %.0f %.0f %.0f" [pct $xs .05] [pct $xs .5] [pct $xs .95] [pct $ys .05] [pct $ys .5] [pct $ys .95]]
set wx {}; set wy {}; set warea 0.0; set wn 0
foreach inst [$block getInsts] {
  if {![string match u_asm/u_win/* [$inst getName]]} continue
  incr wn
  set m [$inst getMaster]
  set warea [expr {$warea + [$m getWidth]*[$m getHeight]/1e6}]
  lassign [$inst getLocation] x y
  lappend wx [expr {$x/1000.0}]; lappend wy [expr {$y/1000.0}]
}
set wx [lsort -real $wx]; set wy [lsort -real $wy]
puts [format "window: %d cells, area %.0f um2, x 5/50/95%% %.0f %.0f %.0f  y 5/50/95%% %.0f %.0f %.0f" $wn $warea [pct $wx .05] [pct $wx .5] [pct $wx .95] [pct $wy .05] [pct $wy .5] [pct $wy .95]]
set f [open $::env(DINT_OUT) w]
foreach name [lsort [array names seen]] { puts $f $name }
close $f
