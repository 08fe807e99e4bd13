name,figure,value
ers_top,bench_link_records_per_kcycle,1000
ers_top,bench_peak_events_per_cycle,4.05
ers_top,cell_area_um2,403749
ers_top,core_area_um2,7.40639e+06
ers_top,die_area_um2,7.45315e+06
ers_top,excepted_endpoints,34
ers_top,exceptions,9
ers_top,hold_slack_ns,0.107684
ers_top,max_delays_ns,8
ers_top,period_ns,8
ers_top,power_mw,68.147
ers_top,setup_slack_ns,0.500597
ers_top,synth_cells,16288
ers_top,timed_endpoints,22030
ers_top,wire_length_um,1.94314e+06
ers_top_115mhz,excepted_endpoints,34
ers_top_115mhz,exceptions,9
ers_top_115mhz,hold_slack_ns,0.107684
ers_top_115mhz,max_delays_ns,8
ers_top_115mhz,period_ns,8.7
ers_top_115mhz,power_mw,66.3017
ers_top_115mhz,setup_slack_ns,1.2006
ers_top_115mhz,timed_endpoints,22030
ers_top_eco,bench_link_records_per_kcycle,1000
ers_top_eco,bench_peak_events_per_cycle,4.05
ers_top_eco,cell_area_um2,292530
ers_top_eco,core_area_um2,7.40639e+06
ers_top_eco,die_area_um2,7.45315e+06
ers_top_eco,excepted_endpoints,20
ers_top_eco,exceptions,9
ers_top_eco,hold_slack_ns,0.108242
ers_top_eco,max_delays_ns,8
ers_top_eco,period_ns,8
ers_top_eco,power_mw,62.1391
ers_top_eco,setup_slack_ns,0.58187
ers_top_eco,synth_cells,11585
ers_top_eco,timed_endpoints,20174
ers_top_eco,wire_length_um,1.38087e+06
ers_top_hd,bench_link_records_per_kcycle,1000
ers_top_hd,bench_peak_events_per_cycle,4.05
ers_top_hd,cell_area_um2,402570
ers_top_hd,core_area_um2,8.33978e+06
ers_top_hd,die_area_um2,8.38939e+06
ers_top_hd,excepted_endpoints,34
ers_top_hd,exceptions,9
ers_top_hd,hold_slack_ns,0.116298
ers_top_hd,max_delays_ns,8
ers_top_hd,period_ns,8.7
ers_top_hd,power_mw,67.5184
ers_top_hd,setup_slack_ns,0.453522
ers_top_hd,synth_cells,15536
ers_top_hd,timed_endpoints,21966
ers_top_hd,wire_length_um,2.08019e+06
tile_sorter,bench_link_records_per_kcycle,1000
tile_sorter,bench_peak_events_per_cycle,4.05
tile_sorter,cell_area_um2,708866
tile_sorter,core_area_um2,1.48759e+06
tile_sorter,die_area_um2,1.51133e+06
tile_sorter,excepted_endpoints,230
tile_sorter,exceptions,13
tile_sorter,hold_slack_ns,0.100237
tile_sorter,max_delays_ns,8
tile_sorter,period_ns,8
tile_sorter,power_mw,13.1464
tile_sorter,setup_slack_ns,0.403477
tile_sorter,synth_cells,24809
tile_sorter,timed_endpoints,56311
tile_sorter,wire_length_um,2.53865e+06
tile_sorter_115mhz,bench_link_records_per_kcycle,1000
tile_sorter_115mhz,bench_peak_events_per_cycle,4.05
tile_sorter_115mhz,cell_area_um2,708866
tile_sorter_115mhz,core_area_um2,1.48759e+06
tile_sorter_115mhz,die_area_um2,1.51133e+06
tile_sorter_115mhz,excepted_endpoints,230
tile_sorter_115mhz,exceptions,13
tile_sorter_115mhz,hold_slack_ns,0.100237
tile_sorter_115mhz,max_delays_ns,8
tile_sorter_115mhz,period_ns,8.7
tile_sorter_115mhz,power_mw,12.7954
tile_sorter_115mhz,setup_slack_ns,1.10348
tile_sorter_115mhz,synth_cells,24809
tile_sorter_115mhz,timed_endpoints,56311
tile_sorter_115mhz,wire_length_um,2.53865e+06
tile_sorter_hd,bench_link_records_per_kcycle,1000
tile_sorter_hd,bench_peak_events_per_cycle,4.05
tile_sorter_hd,cell_area_um2,859247
tile_sorter_hd,core_area_um2,1.69786e+06
tile_sorter_hd,die_area_um2,1.72326e+06
tile_sorter_hd,excepted_endpoints,206
tile_sorter_hd,exceptions,13
tile_sorter_hd,hold_slack_ns,0.100874
tile_sorter_hd,max_delays_ns,8
tile_sorter_hd,period_ns,8.7
tile_sorter_hd,power_mw,12.9529
tile_sorter_hd,setup_slack_ns,0.433574
tile_sorter_hd,synth_cells,28716
tile_sorter_hd,timed_endpoints,70347
tile_sorter_hd,wire_length_um,2.85175e+06
