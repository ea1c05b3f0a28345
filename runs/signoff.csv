name,figure,value
rigel,bench_fill_beats_per_cycle,0.33
rigel,bench_macs_per_cycle,4
rigel,cell_area_um2,636932
rigel,core_area_um2,1.84941e+06
rigel,die_area_um2,1.91002e+06
rigel,excepted_endpoints,5722
rigel,exceptions,12
rigel,hold_slack_ns,0.039055
rigel,max_delays_ns,7.3
rigel,period_ns,7.3
rigel,power_mw,25.1542
rigel,setup_slack_ns,0.106518
rigel,synth_cells,37743
rigel,timed_endpoints,22960
rigel,wire_length_um,2.93467e+06
