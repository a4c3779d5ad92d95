name,figure,value
vdsp,bench_macs_per_kcycle,4000
vdsp,bench_window_end_ns,11283
vdsp,bench_window_start_ns,8843
vdsp,cell_area_um2,1.4589e+06
vdsp,core_area_um2,3.51957e+06
vdsp,die_area_um2,3.61991e+06
vdsp,excepted_endpoints,7886
vdsp,exceptions,18
vdsp,hold_slack_ns,-0.105185
vdsp,max_delays_ns,47.52
vdsp,period_ns,7.52
vdsp,power_mw,148.889
vdsp,setup_slack_ns,-1.22354
vdsp,synth_cells,153596
vdsp,timed_endpoints,44178
vdsp,wire_length_um,7.23558e+06
