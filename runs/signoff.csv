name,figure,value
lsic_slice,bench_cycles,3467
lsic_slice,bench_hit_gbps,102.4
lsic_slice,bench_hit_latency,8
lsic_slice,cell_area_um2,4374.83
lsic_slice,core_area_um2,13749.6
lsic_slice,die_area_um2,14271.7
lsic_slice,excepted_endpoints,0
lsic_slice,exceptions,4
lsic_slice,hold_slack_ns,-0.031988
lsic_slice,period_ns,1.25
lsic_slice,power_mw,49.5896
lsic_slice,setup_slack_ns,0.051261
lsic_slice,synth_cells,24833
lsic_slice,timed_endpoints,22458
lsic_slice,wire_length_um,244702
lsic_top,bench_hit_gbps_min,102.4
lsic_top,bench_hit_latency_max,12
lsic_top,bench_hit_latency_min,12
lsic_top,bench_hit_latency_s0,12
lsic_top,bench_hit_latency_s1,12
lsic_top,bench_hit_latency_s2,12
lsic_top,bench_hit_latency_s3,12
lsic_top,bench_hit_latency_s4,12
lsic_top,bench_hit_latency_s5,12
lsic_top,bench_hit_latency_s6,12
lsic_top,bench_hit_latency_s7,12
lsic_top,bench_window_end_ns,3914.1
lsic_top,bench_window_start_ns,2345.4
lsic_top,cell_area_um2,6274.24
lsic_top,core_area_um2,153227
lsic_top,die_area_um2,157071
lsic_top,excepted_endpoints,6014
lsic_top,exceptions,11
lsic_top,hit_latency_spread,0
lsic_top,hold_slack_ns,-0.006135
lsic_top,max_delays_ns,3.75
lsic_top,period_ns,1.25
lsic_top,power_mw,412.46
lsic_top,setup_slack_ns,0.022396
lsic_top,synth_cells,20388
lsic_top,timed_endpoints,25780
lsic_top,wire_length_um,1.07992e+06
