name,figure,value
dfc,bench_cycles_per_pair,8
dfc,cell_area_um2,456859
dfc,core_area_um2,5.94797e+06
dfc,die_area_um2,6.16163e+06
dfc,excepted_endpoints,1652
dfc,exceptions,16
dfc,hold_slack_ns,0.103982
dfc,max_delays_ns,62.5
dfc,period_ns,12.5
dfc,power_mw,103.794
dfc,setup_slack_ns,0.578739
dfc,synth_cells,19779
dfc,timed_endpoints,44616
dfc,wire_length_um,2.20488e+06
