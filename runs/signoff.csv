name,figure,value
grd_lane,bench_samples_per_kcycle,438
grd_lane,bench_samples_per_kcycle_whole_run,421
grd_lane,bench_workload_end_ns,396115
grd_lane,cell_area_um2,502113
grd_lane,core_area_um2,2.08573e+06
grd_lane,die_area_um2,2.11066e+06
grd_lane,excepted_endpoints,0
grd_lane,exceptions,1
grd_lane,hold_slack_ns,0.056523
grd_lane,period_ns,8.7
grd_lane,power_mw,54.9184
grd_lane,setup_slack_ns,0.409464
grd_lane,synth_cells,34786
grd_lane,timed_endpoints,10923
grd_lane,wire_length_um,1.41312e+06
grd_top,bench_samples_per_kcycle,438
grd_top,bench_samples_per_kcycle_whole_run,421
grd_top,bench_workload_end_ns,396115
grd_top,cell_area_um2,466885
grd_top,core_area_um2,9.66497e+06
grd_top,die_area_um2,9.79866e+06
grd_top,excepted_endpoints,276
grd_top,exceptions,7
grd_top,hold_slack_ns,0.094442
grd_top,max_delays_ns,48.7
grd_top,period_ns,8.7
grd_top,power_mw,236.535
grd_top,setup_slack_ns,0.115134
grd_top,synth_cells,11131
grd_top,timed_endpoints,19086
grd_top,wire_length_um,2.06925e+06
