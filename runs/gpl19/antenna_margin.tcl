# Which of the nets that broke the antenna rule after route18's first detailed route (265) would
# the final antenna repair at global routing have protected with a larger ratio margin?
# On grt17a's final database (diodes at margin 10 already in), repair_antennas runs once more at
# DINT_MARGIN, and the nets that gain a diode are compared with the list in DINT_DR0_NETS (the
# "Net:" lines of route18's drt_antennas_1.log, one name a line).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
proc diode_nets {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[string match *diode* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
      }
    }
  }
  return $nets
}
set before [diode_nets $block]
# the global router's incremental routes without the resistance-aware mode, as flow/antenna.tcl
# sets them (GRT-0183 at a margin of 90 without it)
global_route -start_incremental
global_route -end_incremental
repair_antennas -iterations 1 -ratio_margin $::env(DINT_MARGIN)
set after [diode_nets $block]
set gained {}
dict for {name one} $after { if {![dict exists $before $name]} { lappend gained $name } }
set stream [open $::env(DINT_DR0_NETS)]
set dr0 [split [string trim [read $stream]] \n]
close $stream
set covered 0
set protected_before 0
foreach name $dr0 {
  set name [string map {\\ {}} $name]
  if {[lsearch -exact $gained $name] >= 0} { incr covered }
  if {[dict exists $before $name]} { incr protected_before }
}
puts "dint margin $::env(DINT_MARGIN): [llength $gained] nets gain a diode; of the [llength $dr0] nets that broke the rule after the first detailed route, $covered are among them and $protected_before had a diode already"
