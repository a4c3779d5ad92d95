name,figure,value
vdsp,bench_macs_per_kcycle,4000
vdsp,bench_window_end_ns,11283
vdsp,bench_window_start_ns,8843
vdsp,cell_area_um2,1.46146e+06
vdsp,core_area_um2,3.51973e+06
vdsp,die_area_um2,3.62053e+06
vdsp,excepted_endpoints,7918
vdsp,exceptions,17
vdsp,hold_slack_ns,0.078246
vdsp,max_delays_ns,47.52
vdsp,period_ns,7.52
vdsp,power_mw,130.261
vdsp,setup_slack_ns,0.060195
vdsp,synth_cells,153492
vdsp,timed_endpoints,55895
vdsp,wire_length_um,7.28494e+06
