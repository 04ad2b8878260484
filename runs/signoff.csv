name,figure,value
fac_slice,bench_cycles,5275
fac_slice,bench_lane_stall_cycles,0
fac_slice,bench_live_latency_cycles,7
fac_slice,bench_records_end_ns,28689
fac_slice,bench_records_start_ns,24331
fac_slice,bench_sweep_cycles,523
fac_slice,bench_unload_end_ns,43874
fac_slice,bench_unload_start_ns,35265
fac_slice,cell_area_um2,1.10725e+06
fac_slice,core_area_um2,5.74012e+06
fac_slice,die_area_um2,6.33557e+06
fac_slice,excepted_endpoints,32787
fac_slice,exceptions,22
fac_slice,hold_slack_ns,0.022769
fac_slice,max_delays_ns,8.333
fac_slice,period_ns,8.333
fac_slice,power_mw,85.4751
fac_slice,setup_slack_ns,-0.024802
fac_slice,synth_cells,44035
fac_slice,timed_endpoints,38084
fac_slice,wire_length_um,5.98389e+06
