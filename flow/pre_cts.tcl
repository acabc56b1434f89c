source $::env(DINT_ROOT)/flow/setup.tcl
source $::env(DINT_ROOT)/flow/padding.tcl
