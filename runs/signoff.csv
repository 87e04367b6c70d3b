name,figure,value
cir,bench_msps,998.4
cir,bench_window_cycles,712
cir,cell_area_um2,1.10361e+06
cir,core_area_um2,3.16747e+06
cir,die_area_um2,3.32702e+06
cir,excepted_endpoints,4230
cir,exceptions,34
cir,hold_slack_ns,-0.006928
cir,max_delays_ns,91.3403
cir,multicycles,3
cir,period_ns,7.2859
cir,power_mw,140.414
cir,setup_slack_ns,-1.77645
cir,synth_cells,44062
cir,timed_endpoints,33592
cir,wire_length_um,4.29928e+06
