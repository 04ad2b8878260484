name,figure,value
fac_slice,bench_cycles,5243
fac_slice,bench_lane_stall_cycles,0
fac_slice,bench_live_latency_cycles,7
fac_slice,bench_records_end_ns,28423
fac_slice,bench_records_start_ns,24064
fac_slice,bench_sweep_cycles,523
fac_slice,bench_unload_end_ns,43607
fac_slice,bench_unload_start_ns,34998
fac_slice,cell_area_um2,1.07342e+06
fac_slice,core_area_um2,5.5855e+06
fac_slice,die_area_um2,6.17364e+06
fac_slice,excepted_endpoints,33285
fac_slice,exceptions,21
fac_slice,hold_slack_ns,0.05782
fac_slice,max_delays_ns,8.333
fac_slice,period_ns,8.333
fac_slice,power_mw,81.665
fac_slice,setup_slack_ns,0.07097
fac_slice,synth_cells,38325
fac_slice,timed_endpoints,38554
fac_slice,wire_length_um,5.05705e+06
