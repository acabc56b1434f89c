name,figure,value
dint,bench_latency_cycles,12
dint,bench_peak_milli,1000
dint,bench_throughput_milli,800
dint,cell_area_um2,1.09219e+06
dint,core_area_um2,7.34188e+06
dint,die_area_um2,7.48921e+06
dint,excepted_endpoints,12828
dint,exceptions,22
dint,hold_slack_ns,0.025196
dint,max_delays_ns,53.333
dint,period_ns,13.333
dint,power_mw,138.028
dint,setup_slack_ns,-2.10689
dint,synth_cells,61008
dint,timed_endpoints,74032
dint,wire_length_um,7.85586e+06
