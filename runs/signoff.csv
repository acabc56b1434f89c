name,figure,value
dint,bench_latency_cycles,12
dint,bench_peak_milli,1000
dint,bench_throughput_milli,800
dint,cell_area_um2,1.06848e+06
dint,core_area_um2,7.34188e+06
dint,die_area_um2,7.48921e+06
dint,excepted_endpoints,11354
dint,exceptions,22
dint,hold_slack_ns,-0.009813
dint,max_delays_ns,53.333
dint,period_ns,13.333
dint,power_mw,135.764
dint,setup_slack_ns,-3.08194
dint,synth_cells,59249
dint,timed_endpoints,73130
dint,wire_length_um,7.49829e+06
