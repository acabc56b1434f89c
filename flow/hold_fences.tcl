source $::env(DINT_ROOT)/flow/setup.tcl
source $::env(DINT_ROOT)/flow/padding.tcl
source $::env(DINT_ROOT)/flow/fences.tcl

# A buffer between synchronizer stages would eat into the settling time, and the chain stitching
# expects each first stage to drive its second directly.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match */stage1* [$inst getName]] && [[$inst getMaster] isSequential]} {
    [[$inst findITerm Q] getNet] setDoNotTouch 1
  }
}

# fenced cells are set row by row in their boxes and held while the rest is placed
foreach fence [dint_fences] {
  lassign $fence name x0 y0 x1 y1 cells
  set x $x0
  set y $y0
  foreach inst $cells {
    set width [dint::dbu [[$inst getMaster] getWidth]]
    if {$x + $width > $x1} {
      set x $x0
      set y [expr {$y + [dint::dbu [[$inst getMaster] getHeight]]}]
    }
    $inst setPlacementStatus PLACED
    $inst setLocation [dint::um $x] [dint::um $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
  puts [format "dint fence %s: %d cells held in (%.2f %.2f) (%.2f %.2f)" $name [llength $cells] $x0 $y0 $x1 $y1]
}

# Each macro's read-data registers (those of the bits in use) stand outside its halo at their dout1 pins and are held there
# through global placement. Placed by timing, u_store7 and u_store5 drove 33.0 and 29.7 fF from
# dout1 at ff against the macro's 27.6 fF limit (run route12).
set read_registers 0
set macros [lmap index {0 1 2 3 4 5 6 7} {dint::store $index}]
lappend macros [dint::desc]
foreach macro $macros {
  set box [$macro getBBox]
  set placed 0
  foreach iterm [$macro getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]]} {
      continue
    }
    set flops [lmap load [[$iterm getNet] getITerms] {
      expr {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential] ? [$load getInst] : [continue]}
    }]
    if {[llength $flops] == 0} {
      continue
    }
    if {[llength $flops] > 1} {
      error "dint: [$macro getName] [[$iterm getMTerm] getName] reaches [llength $flops] registers, expected one"
    }
    set flop [lindex $flops 0]
    set pin [$iterm getBBox]
    set height [[$flop getMaster] getHeight]
    set halo [dint::um $dint::macro_halo]
    if {[$pin yMin] + [$pin yMax] > [$box yMin] + [$box yMax]} {
      set y [expr {[$box yMax] + $halo}]
    } else {
      set y [expr {[$box yMin] - $halo - $height}]
    }
    set x [expr {([$pin xMin] + [$pin xMax] - [[$flop getMaster] getWidth]) / 2}]
    $flop setPlacementStatus PLACED
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr placed
  }
  puts "dint: [$macro getName] has $placed read-data registers at its dout1 pins"
  incr read_registers $placed
}
puts "dint: $read_registers read-data registers held at their macros' dout1 pins"
