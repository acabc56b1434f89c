create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rxclk0 -period $lane_period [get_ports rxclk0]
create_clock -name rxclk1 -period $lane_period [get_ports rxclk1]
create_clock -name pclk -period $apb_period [get_ports pclk]

# txclk is core_clk inverted by u_tx/u_txclk_inv and forwarded to the decoder
create_generated_clock -name txclk -source [get_ports core_clk] -divide_by 1 -invert [get_ports txclk]

# setup uncertainty 3% of each period, rounded up to 10 ps
set_clock_uncertainty -setup [expr {ceil(3.0 * $core_period) / 100.0}] [get_clocks {core_clk txclk}]
set_clock_uncertainty -setup [expr {ceil(3.0 * $lane_period) / 100.0}] [get_clocks {rxclk0 rxclk1}]
set_clock_uncertainty -setup [expr {ceil(3.0 * $apb_period) / 100.0}] [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
