name,figure,value
ers_top,bench_link_records_per_kcycle,1000
ers_top,bench_peak_events_per_cycle,4.05
ers_top,cell_area_um2,291197
ers_top,core_area_um2,7.40639e+06
ers_top,die_area_um2,7.45315e+06
ers_top,excepted_endpoints,20
ers_top,exceptions,9
ers_top,hold_slack_ns,0.111939
ers_top,max_delays_ns,8.7
ers_top,period_ns,8.7
ers_top,power_mw,61.1007
ers_top,setup_slack_ns,0.651029
ers_top,synth_cells,11555
ers_top,timed_endpoints,20110
ers_top,wire_length_um,1.38816e+06
ers_top_eco,bench_link_records_per_kcycle,1000
ers_top_eco,bench_peak_events_per_cycle,4.05
ers_top_eco,cell_area_um2,291197
ers_top_eco,core_area_um2,7.40639e+06
ers_top_eco,die_area_um2,7.45315e+06
ers_top_eco,excepted_endpoints,20
ers_top_eco,exceptions,9
ers_top_eco,hold_slack_ns,0.111939
ers_top_eco,max_delays_ns,8.7
ers_top_eco,period_ns,8.7
ers_top_eco,power_mw,59.6197
ers_top_eco,setup_slack_ns,0.653261
ers_top_eco,synth_cells,11546
ers_top_eco,timed_endpoints,20110
ers_top_eco,wire_length_um,1.3907e+06
tile_sorter,bench_link_records_per_kcycle,1000
tile_sorter,bench_peak_events_per_cycle,4.05
tile_sorter,cell_area_um2,485559
tile_sorter,core_area_um2,1.48759e+06
tile_sorter,die_area_um2,1.51133e+06
tile_sorter,excepted_endpoints,240
tile_sorter,exceptions,13
tile_sorter,hold_slack_ns,0.084187
tile_sorter,max_delays_ns,8.7
tile_sorter,period_ns,8.7
tile_sorter,power_mw,11.6198
tile_sorter,setup_slack_ns,0.824062
tile_sorter,synth_cells,16416
tile_sorter,timed_endpoints,39975
tile_sorter,wire_length_um,1.58645e+06
