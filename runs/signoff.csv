name,figure,value
ers_top,bench_link_records_per_kcycle,1000
ers_top,bench_peak_events_per_cycle,4.05
ers_top,cell_area_um2,311101
ers_top,core_area_um2,7.40639e+06
ers_top,die_area_um2,7.45315e+06
ers_top,excepted_endpoints,34
ers_top,exceptions,9
ers_top,hold_slack_ns,0.10489
ers_top,max_delays_ns,8
ers_top,period_ns,8
ers_top,power_mw,67.556
ers_top,setup_slack_ns,0.582276
ers_top,synth_cells,12332
ers_top,timed_endpoints,21358
ers_top,wire_length_um,1.46024e+06
ers_top_115mhz,excepted_endpoints,34
ers_top_115mhz,exceptions,9
ers_top_115mhz,hold_slack_ns,0.10489
ers_top_115mhz,max_delays_ns,8
ers_top_115mhz,period_ns,8.7
ers_top_115mhz,power_mw,65.6601
ers_top_115mhz,setup_slack_ns,1.28228
ers_top_115mhz,timed_endpoints,21358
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
ers_top_hd,cell_area_um2,318835
ers_top_hd,core_area_um2,8.33978e+06
ers_top_hd,die_area_um2,8.38939e+06
ers_top_hd,excepted_endpoints,34
ers_top_hd,exceptions,9
ers_top_hd,hold_slack_ns,0.107822
ers_top_hd,max_delays_ns,8
ers_top_hd,period_ns,8.7
ers_top_hd,power_mw,66.5251
ers_top_hd,setup_slack_ns,0.634292
ers_top_hd,synth_cells,12525
ers_top_hd,timed_endpoints,21294
ers_top_hd,wire_length_um,1.47942e+06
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
tile_sorter_115mhz,cell_area_um2,669111
tile_sorter_115mhz,core_area_um2,1.48759e+06
tile_sorter_115mhz,die_area_um2,1.51133e+06
tile_sorter_115mhz,excepted_endpoints,222
tile_sorter_115mhz,exceptions,13
tile_sorter_115mhz,hold_slack_ns,0.090656
tile_sorter_115mhz,max_delays_ns,8
tile_sorter_115mhz,period_ns,8.7
tile_sorter_115mhz,power_mw,13.0253
tile_sorter_115mhz,setup_slack_ns,1.11775
tile_sorter_115mhz,synth_cells,20755
tile_sorter_115mhz,timed_endpoints,55108
tile_sorter_115mhz,wire_length_um,2.28686e+06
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
