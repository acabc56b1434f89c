source $::env(DINT_ROOT)/flow/setup.tcl
source $::env(DINT_ROOT)/flow/padding.tcl

# chains are stitched on the placed flops, so that each link is short
if {[file exists $::env(DINT_ROOT)/flow/stitch.tcl]} {
  source $::env(DINT_ROOT)/flow/stitch.tcl
}
