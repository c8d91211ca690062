name,figure,value
lsic_slice,bench_cycles,3467
lsic_slice,bench_hit_gbps,102.4
lsic_slice,bench_hit_latency,8
lsic_slice,cell_area_um2,4152.12
lsic_slice,core_area_um2,13871.4
lsic_slice,die_area_um2,14395.7
lsic_slice,excepted_endpoints,0
lsic_slice,exceptions,4
lsic_slice,hold_slack_ns,-0.082269
lsic_slice,period_ns,1.25
lsic_slice,power_mw,47.9255
lsic_slice,setup_slack_ns,-0.181848
lsic_slice,synth_cells,25427
lsic_slice,timed_endpoints,21860
lsic_slice,wire_length_um,257925
