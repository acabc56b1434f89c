set core_period 13.333
set lane_period 20.0
set apb_period 40.0
set pin_timing 1

source constraints/dint_clocks.sdc
source constraints/dint_ports.sdc

# The flow leaves scan_en and test_mode free, so that it repairs the shift paths (hold above all)
# together with the functional ones. Both are static in each mode, so they only get a bound.
set_input_delay -clock core_clk 0.0 [get_ports {scan_en test_mode}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
