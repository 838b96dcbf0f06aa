name,figure,value
dpd,bench_latency_cycles,13
dpd,bench_samples_per_cycle,32
dpd,cell_area_um2,1137.27
dpd,core_area_um2,100248
dpd,die_area_um2,100926
dpd,excepted_endpoints,274
dpd,exceptions,14
dpd,hold_slack_ns,0.007362
dpd,max_delays_ns,10.889
dpd,period_ns,0.889
dpd,power_mw,197.226
dpd,setup_slack_ns,0.006141
dpd,synth_cells,4140
dpd,timed_endpoints,7757
dpd,wire_length_um,250091
lane,bench_latency_cycles,13
lane,bench_samples_per_cycle,32
lane,cell_area_um2,4624.27
lane,core_area_um2,9274.92
lane,die_area_um2,9720.26
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.005173
lane,period_ns,0.889
lane,power_mw,48.6016
lane,setup_slack_ns,0.003895
lane,synth_cells,31571
lane,timed_endpoints,15850
lane,wire_length_um,141000
