name,figure,value
cir,bench_msps,998.4
cir,bench_window_cycles,712
cir,cell_area_um2,1.10361e+06
cir,core_area_um2,3.16747e+06
cir,die_area_um2,3.32702e+06
cir,excepted_endpoints,4382
cir,exceptions,41
cir,hold_slack_ns,0.055261
cir,max_delays_ns,91.3403
cir,multicycles,3
cir,period_ns,7.2859
cir,power_mw,131.179
cir,setup_slack_ns,0.018573
cir,synth_cells,44504
cir,timed_endpoints,33591
cir,wire_length_um,4.2858e+06
