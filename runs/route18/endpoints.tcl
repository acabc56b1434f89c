# failing setup endpoints of route18's first detailed route at ss, by unit
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_dr0.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow /var/cache/dint-build/route18/so_dr0/parasitics/ss_100C_1v60.spef
read_spef -corner fast /var/cache/dint-build/route18/so_dr0/parasitics/ff_n40C_1v95.spef
report_wns -digits 3
report_tns -digits 2
set window 0
set other {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set pin [get_full_name [get_property $path endpoint]]
  if {[string match u_asm/u_win/* $pin]} { incr window } else { lappend other $pin }
}
puts "endpoints: $window in the window, [llength $other] elsewhere: $other"
