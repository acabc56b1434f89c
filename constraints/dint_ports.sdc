set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

if {$pin_timing} {
  # lanes, at the pins: data valid from 4.0 ns before to 4.0 ns after the rising edge of rxclkN
  set_input_delay -clock rxclk0 -max [expr {$lane_period - 4.0}] [get_ports rx0_*]
  set_input_delay -clock rxclk0 -min 4.0 [get_ports rx0_*]
  set_input_delay -clock rxclk1 -max [expr {$lane_period - 4.0}] [get_ports rx1_*]
  set_input_delay -clock rxclk1 -min 4.0 [get_ports rx1_*]

  # transmit, at the pins: the decoder needs 4.5 ns setup and 4.5 ns hold around the rising edge of txclk
  set_output_delay -clock txclk -max 4.5 [get_ports tx_*]
  set_output_delay -clock txclk -min -4.5 [get_ports tx_*]
} else {
  # In scan shift the lanes and the transmit port face the tester, which gets 40% of the
  # shift period on each side of the block, as on the scan ports.
  foreach lane {0 1} {
    set lane_clock [at_mean_arrival rxclk$lane]
    set_input_delay {*}$lane_clock -max [expr {0.4 * $lane_period}] [get_ports rx${lane}_*]
    set_input_delay {*}$lane_clock -min 0.0 [get_ports rx${lane}_*]
  }
  set transmit_clock [at_mean_arrival core_clk]
  set_output_delay {*}$transmit_clock -max [expr {0.4 * $core_period}] [get_ports tx_*]
  set_output_delay {*}$transmit_clock -min 0.0 [get_ports tx_*]
}

# apb
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 16.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 16.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# irq is sampled by the chip's interrupt controller on core_clk, which gets half a cycle
set core_clock [at_mean_arrival core_clk]
set_output_delay {*}$core_clock -max [expr {0.5 * $core_period}] [get_ports irq]
set_output_delay {*}$core_clock -min 0.0 [get_ports irq]

# scan chains: chain 0 on rxclk0, 1 on rxclk1, 2 on pclk, 3 to 7 on core_clk
# the tester gets 40% of the shift period on each side of the block
foreach chain {0 1 2 3 4 5 6 7} clock {rxclk0 rxclk1 pclk core_clk core_clk core_clk core_clk core_clk} {
  set chain_clock [at_mean_arrival $clock]
  set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$chain_clock -max $budget [get_ports "scan_in[$chain]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$chain_clock -max $budget [get_ports "scan_out[$chain]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out[$chain]"]
}

# asynchronous inputs, each arriving in the domain that synchronizes it
set_input_delay -clock core_clk 0.0 [get_ports {rst_n credit_rtn}]
set_input_delay -clock pclk 0.0 [get_ports presetn]

# derating for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they get 10% at every corner
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# crossings
# Each is bounded by the shorter period of its two clocks and has no hold check, because the
# receiving side takes it through a synchronizer or after a synchronized qualifier.
set crossing_bound [expr {min($core_period, $lane_period)}]

# lane 0 FIFO write pointer and data into core_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rxclk0] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxclk0] -to [get_clocks core_clk]
# lane 0 FIFO read pointer and the core ready flag into rxclk0
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxclk0]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxclk0]

# lane 1 FIFO write pointer and data into core_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rxclk1] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rxclk1] -to [get_clocks core_clk]
# lane 1 FIFO read pointer and the core ready flag into rxclk1
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rxclk1]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rxclk1]

set crossing_bound [expr {min($core_period, $apb_period)}]

# apb request, held address and write data into core_clk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# acknowledge, held read data and the core ready flag into pclk
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# credit_rtn changes at any time and goes through a two-flop synchronizer in core_clk
set_max_delay $core_period -ignore_clock_latency -from [get_ports credit_rtn]
set_false_path -hold -from [get_ports credit_rtn]

# rst_n is asserted asynchronously and released through the reset synchronizers of core_clk and both lanes
set_max_delay [expr {min($core_period, $lane_period)}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn likewise through the pclk reset synchronizer
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
