name,figure,value
fujairah_its,bench_bist_all_end_ns,5476
fujairah_its,bench_bist_all_start_ns,5284
fujairah_its,bench_bist_end_ns,6548
fujairah_its,bench_bist_start_ns,2632
fujairah_its,bench_cycles,8705
fujairah_its,bench_hit_latency_cycles,5
fujairah_its,bench_hit_translations_per_kcycle,1000
fujairah_its,bench_miss_translations_per_kcycle,362
fujairah_its,bench_window_end_ns,26499
fujairah_its,bench_window_start_ns,6499
fujairah_its,cell_area_um2,10027.6
fujairah_its,core_area_um2,30382.4
fujairah_its,die_area_um2,32293.4
fujairah_its,excepted_endpoints,9036
fujairah_its,exceptions,16
fujairah_its,hold_slack_ns,0.00581
fujairah_its,max_delays_ns,8
fujairah_its,period_ns,1
fujairah_its,power_mw,80.6279
fujairah_its,setup_slack_ns,0.046254
fujairah_its,synth_cells,58608
fujairah_its,timed_endpoints,122586
fujairah_its,wire_length_um,514730
fujairah_its_2to1,bench_bist_all_end_ns,5476
fujairah_its_2to1,bench_bist_all_start_ns,5284
fujairah_its_2to1,bench_bist_end_ns,6548
fujairah_its_2to1,bench_bist_start_ns,2632
fujairah_its_2to1,bench_cycles,8705
fujairah_its_2to1,bench_hit_latency_cycles,5
fujairah_its_2to1,bench_hit_translations_per_kcycle,1000
fujairah_its_2to1,bench_miss_translations_per_kcycle,362
fujairah_its_2to1,bench_window_end_ns,26499
fujairah_its_2to1,bench_window_start_ns,6499
fujairah_its_2to1,cell_area_um2,10016.4
fujairah_its_2to1,core_area_um2,30370.3
fujairah_its_2to1,core_aspect,2.00351
fujairah_its_2to1,die_area_um2,31986.4
fujairah_its_2to1,excepted_endpoints,9036
fujairah_its_2to1,exceptions,16
fujairah_its_2to1,hold_slack_ns,0.006716
fujairah_its_2to1,max_delays_ns,8
fujairah_its_2to1,period_ns,1
fujairah_its_2to1,power_mw,80.4702
fujairah_its_2to1,setup_slack_ns,0.042126
fujairah_its_2to1,synth_cells,58588
fujairah_its_2to1,timed_endpoints,122588
fujairah_its_2to1,wire_length_um,492205
fujairah_its_8800,bench_bist_all_end_ns,4915
fujairah_its_8800,bench_bist_all_start_ns,4741
fujairah_its_8800,bench_bist_end_ns,5668
fujairah_its_8800,bench_bist_start_ns,2347
fujairah_its_8800,bench_cycles,8461
fujairah_its_8800,bench_hit_latency_cycles,5
fujairah_its_8800,bench_hit_translations_per_kcycle,1000
fujairah_its_8800,bench_miss_translations_per_kcycle,364
fujairah_its_8800,bench_window_end_ns,24053
fujairah_its_8800,bench_window_start_ns,5893
fujairah_its_8800,cell_area_um2,10054.1
fujairah_its_8800,core_area_um2,30382.4
fujairah_its_8800,die_area_um2,32293.4
fujairah_its_8800,excepted_endpoints,9082
fujairah_its_8800,exceptions,18
fujairah_its_8800,hold_slack_ns,0.005815
fujairah_its_8800,max_delays_ns,8.724
fujairah_its_8800,period_ns,0.908
fujairah_its_8800,power_mw,88.5542
fujairah_its_8800,setup_slack_ns,0.003349
fujairah_its_8800,synth_cells,58588
fujairah_its_8800,timed_endpoints,122586
fujairah_its_8800,wire_length_um,517176
fujairah_its_eco,bench_bist_all_end_ns,5476
fujairah_its_eco,bench_bist_all_start_ns,5284
fujairah_its_eco,bench_bist_end_ns,6548
fujairah_its_eco,bench_bist_start_ns,2632
fujairah_its_eco,bench_cycles,8705
fujairah_its_eco,bench_hit_latency_cycles,5
fujairah_its_eco,bench_hit_translations_per_kcycle,1000
fujairah_its_eco,bench_miss_translations_per_kcycle,362
fujairah_its_eco,bench_window_end_ns,26499
fujairah_its_eco,bench_window_start_ns,6499
fujairah_its_eco,cell_area_um2,10054
fujairah_its_eco,core_area_um2,30382.4
fujairah_its_eco,die_area_um2,32293.4
fujairah_its_eco,excepted_endpoints,9028
fujairah_its_eco,exceptions,16
fujairah_its_eco,hold_slack_ns,0.005918
fujairah_its_eco,max_delays_ns,8
fujairah_its_eco,period_ns,1
fujairah_its_eco,power_mw,80.6308
fujairah_its_eco,setup_slack_ns,0.043068
fujairah_its_eco,synth_cells,58588
fujairah_its_eco,timed_endpoints,122586
fujairah_its_eco,wire_length_um,517163
