name,figure,value
rigel,bench_fill_beats_per_cycle,0.33
rigel,bench_macs_per_cycle,4
rigel,cell_area_um2,649341
rigel,core_area_um2,1.7222e+06
rigel,die_area_um2,1.78073e+06
rigel,excepted_endpoints,5710
rigel,exceptions,12
rigel,hold_slack_ns,-0.011625
rigel,max_delays_ns,7.3
rigel,period_ns,7.3
rigel,power_mw,26.3102
rigel,setup_slack_ns,-1.73655
rigel,synth_cells,37667
rigel,timed_endpoints,22912
rigel,wire_length_um,3.06273e+06
