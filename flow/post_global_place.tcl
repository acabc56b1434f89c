source $::env(DINT_ROOT)/flow/setup.tcl
source $::env(DINT_ROOT)/flow/release_fences.tcl

# Chains are stitched on the globally placed flops, so that each link is short and placement
# repair buffers scan_en and the long links. The held synchronizer nets take their scan links
# first, since odb refuses a connection to a dont_touch net.
set held {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}
source $::env(DINT_ROOT)/flow/stitch.tcl
foreach net $held {
  $net setDoNotTouch 1
}
