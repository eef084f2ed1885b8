name,figure,value
grd_lane,bench_samples_per_kcycle,438
grd_lane,bench_samples_per_kcycle_whole_run,421
grd_lane,bench_workload_end_ns,402222
grd_lane,cell_area_um2,481177
grd_lane,core_area_um2,2.04305e+06
grd_lane,die_area_um2,2.06769e+06
grd_lane,excepted_endpoints,0
grd_lane,exceptions,1
grd_lane,hold_slack_ns,0.072527
grd_lane,period_ns,8.7
grd_lane,power_mw,53.8317
grd_lane,setup_slack_ns,0.434779
grd_lane,synth_cells,34786
grd_lane,timed_endpoints,10923
grd_lane,wire_length_um,1.38888e+06
grd_top,bench_samples_per_kcycle,438
grd_top,bench_samples_per_kcycle_whole_run,421
grd_top,bench_workload_end_ns,402222
grd_top,cell_area_um2,381576
grd_top,core_area_um2,9.1646e+06
grd_top,die_area_um2,9.27133e+06
grd_top,excepted_endpoints,280
grd_top,exceptions,7
grd_top,hold_slack_ns,0.024248
grd_top,max_delays_ns,48.7
grd_top,period_ns,8.7
grd_top,power_mw,231.504
grd_top,setup_slack_ns,0.052261
grd_top,synth_cells,8794
grd_top,timed_endpoints,16100
grd_top,wire_length_um,1.74155e+06
grd_top_eco,bench_samples_per_kcycle,438
grd_top_eco,bench_samples_per_kcycle_whole_run,421
grd_top_eco,bench_workload_end_ns,402222
grd_top_eco,cell_area_um2,382985
grd_top_eco,core_area_um2,9.1646e+06
grd_top_eco,die_area_um2,9.27133e+06
grd_top_eco,excepted_endpoints,280
grd_top_eco,exceptions,7
grd_top_eco,hold_slack_ns,0.022383
grd_top_eco,max_delays_ns,48.7
grd_top_eco,period_ns,8.7
grd_top_eco,power_mw,231.612
grd_top_eco,setup_slack_ns,-0.008727
grd_top_eco,synth_cells,8796
grd_top_eco,timed_endpoints,16140
grd_top_eco,wire_length_um,1.77162e+06
