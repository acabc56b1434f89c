source $::env(DINT_ROOT)/flow/setup.tcl
source $::env(DINT_ROOT)/flow/padding.tcl

# core_clk gets the designed tree; the stock builder then does the lane clocks and pclk alone
source $::env(DINT_ROOT)/flow/clock_tree.tcl
