name,figure,value
cir,bench_msps,998.4
cir,bench_window_cycles,712
cir,cell_area_um2,1.09568e+06
cir,core_area_um2,3.16747e+06
cir,die_area_um2,3.32702e+06
cir,excepted_endpoints,4370
cir,exceptions,41
cir,hold_slack_ns,0.061531
cir,max_delays_ns,91.3403
cir,multicycles,3
cir,period_ns,7.2859
cir,power_mw,128.839
cir,setup_slack_ns,0.03304
cir,synth_cells,44462
cir,timed_endpoints,33581
cir,wire_length_um,3.85555e+06
