name,figure,value
rigel,bench_fill_beats_per_cycle,0.33
rigel,bench_macs_per_cycle,4
rigel,cell_area_um2,659950
rigel,core_area_um2,1.84941e+06
rigel,die_area_um2,1.91002e+06
rigel,excepted_endpoints,6296
rigel,exceptions,12
rigel,hold_slack_ns,0.026158
rigel,max_delays_ns,7.3
rigel,period_ns,7.3
rigel,power_mw,27.5496
rigel,setup_slack_ns,0.677513
rigel,synth_cells,37537
rigel,timed_endpoints,24531
rigel,wire_length_um,3.20478e+06
rigel_150,bench_fill_beats_per_cycle,0.33
rigel_150,bench_macs_per_cycle,4
rigel_150,cell_area_um2,659950
rigel_150,core_area_um2,1.84941e+06
rigel_150,die_area_um2,1.91002e+06
rigel_150,excepted_endpoints,6296
rigel_150,exceptions,12
rigel_150,hold_slack_ns,0.026158
rigel_150,max_delays_ns,6.667
rigel_150,period_ns,6.667
rigel_150,power_mw,30.091
rigel_150,setup_slack_ns,0.044513
rigel_150,synth_cells,37537
rigel_150,timed_endpoints,24531
rigel_150,wire_length_um,3.20478e+06
