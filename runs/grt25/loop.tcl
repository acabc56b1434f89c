# the loop split and the worst core_clk path at ss on the placed database, or on the clock tree's
# with DINT_STAGE=cts
set stage [expr {[info exists ::env(DINT_STAGE)] && $::env(DINT_STAGE) eq "cts" ? "4_cts" : "3_place"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
source $::env(DINT_ROOT)/flow/loop_split.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 1
dint_loop_split [expr {$stage eq "4_cts" ? "clock tree" : "placement"}]
report_checks -path_delay max -group_path_count 1 -format end -digits 3 -path_group core_clk
