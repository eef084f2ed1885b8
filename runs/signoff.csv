name,figure,value
grd_lane,bench_samples_per_kcycle,438
grd_lane,bench_samples_per_kcycle_whole_run,421
grd_lane,bench_workload_end_ns,396115
grd_lane,cell_area_um2,499965
grd_lane,core_area_um2,2.08573e+06
grd_lane,die_area_um2,2.11066e+06
grd_lane,excepted_endpoints,0
grd_lane,exceptions,1
grd_lane,hold_slack_ns,0.057404
grd_lane,period_ns,8.7
grd_lane,power_mw,54.9909
grd_lane,setup_slack_ns,0.706935
grd_lane,synth_cells,34786
grd_lane,timed_endpoints,10923
grd_lane,wire_length_um,1.41259e+06
