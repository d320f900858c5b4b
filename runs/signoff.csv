name,figure,value
srif,bench_block_cycles,62340
srif,bench_move_cycles,420
srif,bench_row_cycles,3835
srif,bench_solve_cycles,7072
srif,cell_area_um2,18414.3
srif,core_area_um2,50014.5
srif,die_area_um2,51005.6
srif,excepted_endpoints,424
srif,exceptions,14
srif,frame_cycles,5.82233e+06
srif,hold_slack_ns,0.013182
srif,max_delays_ns,1
srif,period_ns,1.111
srif,power_mw,64.0484
srif,setup_slack_ns,0.04708
srif,synth_cells,120294
srif,timed_endpoints,97549
srif,wire_length_um,1.19263e+06
srif_eco,bench_block_cycles,62340
srif_eco,bench_move_cycles,420
srif_eco,bench_row_cycles,3835
srif_eco,bench_solve_cycles,7072
srif_eco,cell_area_um2,22315.1
srif_eco,core_area_um2,50014.5
srif_eco,die_area_um2,51005.6
srif_eco,excepted_endpoints,424
srif_eco,exceptions,14
srif_eco,frame_cycles,5.82233e+06
srif_eco,hold_slack_ns,0.012184
srif_eco,max_delays_ns,1
srif_eco,period_ns,1.111
srif_eco,power_mw,65.8232
srif_eco,setup_slack_ns,0.014677
srif_eco,synth_cells,120294
srif_eco,timed_endpoints,97549
srif_eco,wire_length_um,1.24856e+06
