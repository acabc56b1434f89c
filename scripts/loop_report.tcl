# Loop split on a placed or routed database outside the flow's stages, run through the flow's
# "run" target: DINT_LOOP_ODB and DINT_LOOP_SDC name the database and its constraints, and
# DINT_LOOP_SPEF_DIR a folder of the sign-off's SPEF per corner, without which placement
# parasitics are estimated.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DINT_LOOP_ODB) $::env(DINT_LOOP_SDC)
if {[info exists ::env(DINT_LOOP_SPEF_DIR)] && $::env(DINT_LOOP_SPEF_DIR) ne ""} {
  set_propagated_clock [all_clocks]
  foreach {corner spef} {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef} {
    read_spef -corner $corner $::env(DINT_LOOP_SPEF_DIR)/$spef
  }
  set label routed
} else {
  estimate_parasitics -placement
  set label placed
}
source $::env(DINT_ROOT)/flow/loop_split.tcl
dint_loop_split $label
