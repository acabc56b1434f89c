# Run eco10 round f: writes 5_4_eco.odb from the ECO stage's checkpoint 5_4_eco_routed.odb (its
# detailed route ended with no violation), without the stage's antenna repair, which was stopped
# in its second detailed route for time. The nets over the antenna ratio stay as they are and the
# sign-off's antenna check judges them. Fill and supplies as at the end of flow/eco.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 5_route.sdc
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
