# scan shift at 25 MHz in every domain
set core_period 40.0
set lane_period 40.0
set apb_period 40.0
set pin_timing 0

source constraints/dint_clocks.sdc

# shift mode: scan enable and the reset bypass are on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/dint_ports.sdc
