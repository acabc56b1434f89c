set core_period 13.333
set lane_period 20.0
set apb_period 40.0
set pin_timing 1

source constraints/dint_clocks.sdc

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/dint_ports.sdc
