source $::env(DINT_ROOT)/flow/setup.tcl
source $::env(DINT_ROOT)/flow/release_fences.tcl

# Chains are stitched on the globally placed flops, so that each link is short and placement
# repair buffers scan_en and the long links.
source $::env(DINT_ROOT)/flow/stitch.tcl
