# Bad input for scripts/clock_report.tcl: the wire from the clock driver to the rx0_llr[3] capture
# flop is given a delay of 3.0 ns, which moves that flop about 1.7 ns later than the other seven
# on the placed database. Lane 0 must then fail on its data-minus-clock spread and its insertion.
#   DINT_ODB=build/flow/results/sky130hd/dint/base/3_place.odb DINT_CORNER=ss DINT_REPORT=build/flow/tests/clock_late_capture.txt \
#   DINT_EXTRA_SDC=tests/cases/clock_late_capture.tcl openroad -exit -no_splash -threads 2 scripts/clock_report.tcl
set capture [get_fanout -from [get_ports {rx0_llr[3]}] -endpoints_only -flat]
set clock_pin [get_pins -of_objects [get_cells -of_objects $capture] -filter "is_register_clock == 1"]
set driver [sta::net_driver_pins [$clock_pin net]]
sta::set_assigned_delay -net -from $driver -to $clock_pin 3.0
