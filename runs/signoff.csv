name,figure,value
ldc_lane,bench_lane_issue_pct,97.54
ldc_lane,bench_max_latency_cycles,26
ldc_lane,cell_area_um2,10059.5
ldc_lane,core_area_um2,30485
ldc_lane,die_area_um2,31259.5
ldc_lane,excepted_endpoints,0
ldc_lane,exceptions,2
ldc_lane,hold_slack_ns,0.005525
ldc_lane,period_ns,0.909
ldc_lane,power_mw,99.5503
ldc_lane,setup_slack_ns,0.005093
ldc_lane,synth_cells,64864
ldc_lane,timed_endpoints,35208
ldc_lane,wire_length_um,466465
ldc_top,bench_lane_issue_pct,97.54
ldc_top,bench_max_latency_cycles,26
ldc_top,cell_area_um2,15421.1
ldc_top,core_area_um2,155163
ldc_top,die_area_um2,156931
ldc_top,excepted_endpoints,1628
ldc_top,exceptions,14
ldc_top,hold_slack_ns,0.008057
ldc_top,max_delays_ns,0.909
ldc_top,period_ns,0.909
ldc_top,power_mw,484.977
ldc_top,setup_slack_ns,-0.008462
ldc_top,synth_cells,94045
ldc_top,timed_endpoints,65802
ldc_top,wire_length_um,899792
