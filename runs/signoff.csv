name,figure,value
fce,bench_compared_gbps,1024
fce,bench_stop_latency_cycles,5
fce,bench_traffic_end_ns,10384.4
fce,bench_traffic_start_ns,7336.4
fce,cell_area_um2,9184.54
fce,core_area_um2,21420
fce,die_area_um2,22096.6
fce,excepted_endpoints,176
fce,exceptions,13
fce,hold_slack_ns,0.006138
fce,max_delays_ns,1
fce,period_ns,1
fce,power_mw,54.3967
fce,setup_slack_ns,0.099647
fce,synth_cells,46424
fce,timed_endpoints,60989
fce,wire_length_um,523675
fce_eco,bench_compared_gbps,921.7
fce_eco,bench_stop_latency_cycles,5
fce_eco,bench_traffic_end_ns,11256.4
fce_eco,bench_traffic_start_ns,7888.4
fce_eco,cell_area_um2,9019.44
fce_eco,core_area_um2,21420
fce_eco,die_area_um2,22096.6
fce_eco,excepted_endpoints,176
fce_eco,exceptions,13
fce_eco,hold_slack_ns,0.005947
fce_eco,max_delays_ns,1.111
fce_eco,period_ns,1.111
fce_eco,power_mw,49.2496
fce_eco,setup_slack_ns,0.088852
fce_eco,synth_cells,46228
fce_eco,timed_endpoints,60770
fce_eco,wire_length_um,524378
fce_metal,bench_compared_gbps,1024
fce_metal,bench_stop_latency_cycles,5
fce_metal,bench_traffic_end_ns,10384.4
fce_metal,bench_traffic_start_ns,7336.4
fce_metal,cell_area_um2,9184.54
fce_metal,core_area_um2,21420
fce_metal,die_area_um2,22096.6
fce_metal,excepted_endpoints,176
fce_metal,exceptions,13
fce_metal,hold_slack_ns,0.00644
fce_metal,max_delays_ns,1
fce_metal,period_ns,1
fce_metal,power_mw,54.3917
fce_metal,setup_slack_ns,0.10039
fce_metal,synth_cells,46446
fce_metal,timed_endpoints,60997
fce_metal,wire_length_um,524130
fce_wide,bench_compared_gbps,1024
fce_wide,bench_stop_latency_cycles,5
fce_wide,bench_traffic_end_ns,10496.4
fce_wide,bench_traffic_start_ns,7336.4
fce_wide,cell_area_um2,10068.3
fce_wide,core_area_um2,28302.9
fce_wide,die_area_um2,29080
fce_wide,excepted_endpoints,176
fce_wide,exceptions,13
fce_wide,hold_slack_ns,0.006498
fce_wide,max_delays_ns,1
fce_wide,period_ns,1
fce_wide,power_mw,63.6858
fce_wide,setup_slack_ns,0.077229
fce_wide,synth_cells,51518
fce_wide,timed_endpoints,67376
fce_wide,wire_length_um,639292
