# Port budgets follow the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(DINT_SDC)
# The designed tree moves each clock gate to its leaves, which stretches the enable nets.
repair_design_helper
source $::env(DINT_ROOT)/flow/transmit.tcl
repair_timing_helper
detailed_placement
