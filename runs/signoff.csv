name,figure,value
dfc,bench_cycles_per_pair,8
dfc,cell_area_um2,387997
dfc,core_area_um2,5.94797e+06
dfc,die_area_um2,6.16163e+06
dfc,excepted_endpoints,1656
dfc,exceptions,16
dfc,hold_slack_ns,0.103123
dfc,max_delays_ns,62.5
dfc,period_ns,12.5
dfc,power_mw,100.643
dfc,setup_slack_ns,0.662952
dfc,synth_cells,19478
dfc,timed_endpoints,44618
dfc,wire_length_um,2.09628e+06
dfc_compact,bench_cycles_per_pair,8
dfc_compact,cell_area_um2,409087
dfc_compact,core_area_um2,4.07567e+06
dfc_compact,die_area_um2,4.25176e+06
dfc_compact,excepted_endpoints,1652
dfc_compact,exceptions,16
dfc_compact,hold_slack_ns,0.089851
dfc_compact,max_delays_ns,62.5
dfc_compact,period_ns,12.5
dfc_compact,power_mw,104.015
dfc_compact,setup_slack_ns,0.56977
dfc_compact,synth_cells,19441
dfc_compact,timed_endpoints,44616
dfc_compact,wire_length_um,2.29589e+06
dfc_compact_eco,bench_cycles_per_pair,8
dfc_compact_eco,cell_area_um2,402853
dfc_compact_eco,cells_changed,0
dfc_compact_eco,core_area_um2,4.07567e+06
dfc_compact_eco,die_area_um2,4.25176e+06
dfc_compact_eco,excepted_endpoints,1652
dfc_compact_eco,exceptions,16
dfc_compact_eco,hold_slack_ns,0.101279
dfc_compact_eco,max_delays_ns,62.5
dfc_compact_eco,period_ns,12.5
dfc_compact_eco,power_mw,103.58
dfc_compact_eco,setup_slack_ns,0.425768
dfc_compact_eco,synth_cells,19556
dfc_compact_eco,timed_endpoints,44616
dfc_compact_eco,wire_length_um,2.22206e+06
dfc_deep,bench_cycles_per_pair,8
dfc_deep,cell_area_um2,402153
dfc_deep,core_area_um2,7.24793e+06
dfc_deep,die_area_um2,7.48453e+06
dfc_deep,excepted_endpoints,1718
dfc_deep,exceptions,16
dfc_deep,hold_slack_ns,0.09207
dfc_deep,max_delays_ns,62.5
dfc_deep,period_ns,12.5
dfc_deep,power_mw,92.3987
dfc_deep,setup_slack_ns,0.811101
dfc_deep,synth_cells,19799
dfc_deep,timed_endpoints,45433
dfc_deep,wire_length_um,2.49982e+06
dfc_eco,bench_cycles_per_pair,8
dfc_eco,cell_area_um2,388230
dfc_eco,core_area_um2,5.94797e+06
dfc_eco,die_area_um2,6.16163e+06
dfc_eco,eco_changed_pct,0.252597
dfc_eco,excepted_endpoints,1656
dfc_eco,exceptions,16
dfc_eco,hold_slack_ns,0.09516
dfc_eco,max_delays_ns,62.5
dfc_eco,period_ns,12.5
dfc_eco,power_mw,101.349
dfc_eco,setup_slack_ns,0.586679
dfc_eco,synth_cells,24400
dfc_eco,timed_endpoints,44618
dfc_eco,wire_length_um,2.09647e+06
dfc_fast,bench_cycles_per_pair,8
dfc_fast,cell_area_um2,397882
dfc_fast,core_area_um2,5.94797e+06
dfc_fast,die_area_um2,6.16163e+06
dfc_fast,excepted_endpoints,1652
dfc_fast,exceptions,16
dfc_fast,hold_slack_ns,0.072028
dfc_fast,max_delays_ns,61.111
dfc_fast,period_ns,11.111
dfc_fast,power_mw,111.046
dfc_fast,setup_slack_ns,0.804126
dfc_fast,synth_cells,19973
dfc_fast,timed_endpoints,44616
dfc_fast,wire_length_um,2.13619e+06
dfc_lp,bench_cycles_per_pair,8
dfc_lp,cell_area_um2,394597
dfc_lp,core_area_um2,5.94797e+06
dfc_lp,die_area_um2,6.16163e+06
dfc_lp,excepted_endpoints,1714
dfc_lp,exceptions,16
dfc_lp,hold_slack_ns,0.10644
dfc_lp,max_delays_ns,62.5
dfc_lp,period_ns,12.5
dfc_lp,power_mw,81.5249
dfc_lp,setup_slack_ns,0.540844
dfc_lp,synth_cells,19482
dfc_lp,timed_endpoints,44663
dfc_lp,wire_length_um,2.14467e+06
