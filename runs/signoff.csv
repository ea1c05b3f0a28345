name,figure,value
rigel,bench_fill_beats_per_cycle,0.33
rigel,bench_macs_per_cycle,4
rigel,cell_area_um2,656027
rigel,core_area_um2,1.84941e+06
rigel,die_area_um2,1.91002e+06
rigel,excepted_endpoints,6244
rigel,exceptions,12
rigel,hold_slack_ns,0.022479
rigel,max_delays_ns,7.3
rigel,period_ns,7.3
rigel,power_mw,27.7038
rigel,setup_slack_ns,0.146937
rigel,synth_cells,37339
rigel,timed_endpoints,24509
rigel,wire_length_um,3.15485e+06
rigel_150,bench_fill_beats_per_cycle,0.33
rigel_150,bench_macs_per_cycle,4
rigel_150,cell_area_um2,656027
rigel_150,core_area_um2,1.84941e+06
rigel_150,die_area_um2,1.91002e+06
rigel_150,excepted_endpoints,6244
rigel_150,exceptions,12
rigel_150,hold_slack_ns,0.022479
rigel_150,max_delays_ns,6.667
rigel_150,period_ns,6.667
rigel_150,power_mw,30.2609
rigel_150,setup_slack_ns,-0.486064
rigel_150,synth_cells,37339
rigel_150,timed_endpoints,24509
rigel_150,wire_length_um,3.15485e+06
