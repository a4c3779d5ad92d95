name,figure,value
vdsp,bench_macs_per_kcycle,4000
vdsp,bench_window_end_ns,11283
vdsp,bench_window_start_ns,8843
vdsp,cell_area_um2,1.56104e+06
vdsp,core_area_um2,3.51973e+06
vdsp,die_area_um2,3.62053e+06
vdsp,excepted_endpoints,7898
vdsp,exceptions,17
vdsp,hold_slack_ns,0.071237
vdsp,max_delays_ns,47.52
vdsp,period_ns,7.52
vdsp,power_mw,160.529
vdsp,setup_slack_ns,0.003967
vdsp,synth_cells,153492
vdsp,timed_endpoints,54155
vdsp,wire_length_um,7.58304e+06
