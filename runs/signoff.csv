name,figure,value
phdp,bench_cycles,110862
phdp,bench_full_load_window_end_ns,322048
phdp,bench_full_load_window_start_ns,177492
phdp,bench_idle_window_end_ns,19146.1
phdp,bench_idle_window_start_ns,5146.1
phdp,bench_mpixel_per_s,340.02
phdp,bench_two_ink_window_end_ns,1.22538e+06
phdp,bench_two_ink_window_start_ns,1.08083e+06
phdp,cell_area_um2,827524
phdp,core_area_um2,5.85747e+06
phdp,die_area_um2,9.79965e+06
phdp,excepted_endpoints,3905
phdp,exceptions,70
phdp,hold_slack_ns,0.008478
phdp,max_delays_ns,133.529
phdp,period_ns,11.7647
phdp,power_mw,50.9243
phdp,setup_slack_ns,0.317741
phdp,synth_cells,26636
phdp,timed_endpoints,72175
phdp,wire_length_um,4.41426e+06
phdp_eco1,bench_cycles,110862
phdp_eco1,bench_full_load_window_end_ns,322048
phdp_eco1,bench_full_load_window_start_ns,177492
phdp_eco1,bench_idle_window_end_ns,19146.1
phdp_eco1,bench_idle_window_start_ns,5146.1
phdp_eco1,bench_mpixel_per_s,340.02
phdp_eco1,bench_two_ink_window_end_ns,1.22538e+06
phdp_eco1,bench_two_ink_window_start_ns,1.08083e+06
phdp_eco1,cell_area_um2,855985
phdp_eco1,core_area_um2,5.85747e+06
phdp_eco1,die_area_um2,9.79965e+06
phdp_eco1,excepted_endpoints,3798
phdp_eco1,exceptions,70
phdp_eco1,hold_slack_ns,0.050893
phdp_eco1,max_delays_ns,133.529
phdp_eco1,period_ns,11.7647
phdp_eco1,power_mw,52.5025
phdp_eco1,setup_slack_ns,0.044787
phdp_eco1,synth_cells,26520
phdp_eco1,timed_endpoints,71944
phdp_eco1,wire_length_um,4.19509e+06
