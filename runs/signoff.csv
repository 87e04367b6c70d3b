name,figure,value
cir,bench_msps,998.4
cir,bench_window_cycles,713
cir,cell_area_um2,1.10361e+06
cir,core_area_um2,3.16747e+06
cir,die_area_um2,3.32702e+06
cir,excepted_endpoints,2500
cir,exceptions,32
cir,hold_slack_ns,-0.31705
cir,max_delays_ns,91.3403
cir,period_ns,7.2859
cir,power_mw,146.058
cir,setup_slack_ns,-3.43753
cir,synth_cells,44167
cir,timed_endpoints,33589
cir,wire_length_um,4.2025e+06
