name,figure,value
ers_top,bench_link_records_per_kcycle,1000
ers_top,bench_peak_events_per_cycle,4.05
ers_top,cell_area_um2,302861
ers_top,core_area_um2,7.41052e+06
ers_top,die_area_um2,7.45729e+06
ers_top,excepted_endpoints,28
ers_top,exceptions,9
ers_top,hold_slack_ns,0.123613
ers_top,max_delays_ns,8.7
ers_top,period_ns,8.7
ers_top,power_mw,63.4309
ers_top,setup_slack_ns,0.651609
ers_top,synth_cells,11555
ers_top,timed_endpoints,20114
ers_top,wire_length_um,1.3404e+06
tile_sorter,bench_link_records_per_kcycle,1000
tile_sorter,bench_peak_events_per_cycle,4.05
tile_sorter,cell_area_um2,485717
tile_sorter,core_area_um2,1.49156e+06
tile_sorter,die_area_um2,1.51533e+06
tile_sorter,excepted_endpoints,236
tile_sorter,exceptions,13
tile_sorter,hold_slack_ns,0.100811
tile_sorter,max_delays_ns,8.7
tile_sorter,period_ns,8.7
tile_sorter,power_mw,11.9101
tile_sorter,setup_slack_ns,0.893958
tile_sorter,synth_cells,16514
tile_sorter,timed_endpoints,39975
tile_sorter,wire_length_um,1.51692e+06
