name,figure,value
srif,bench_block_cycles,62340
srif,bench_move_cycles,420
srif,bench_row_cycles,3835
srif,bench_solve_cycles,7072
srif,cell_area_um2,17834
srif,core_area_um2,50014.5
srif,die_area_um2,51005.6
srif,excepted_endpoints,424
srif,exceptions,14
srif,frame_cycles,5.82233e+06
srif,hold_slack_ns,0.01283
srif,max_delays_ns,1
srif,period_ns,1.111
srif,power_mw,63.8043
srif,setup_slack_ns,0.052863
srif,synth_cells,115184
srif,timed_endpoints,94345
srif,wire_length_um,1.19568e+06
srif_eco,bench_block_cycles,62340
srif_eco,bench_move_cycles,420
srif_eco,bench_row_cycles,3835
srif_eco,bench_solve_cycles,7072
srif_eco,cell_area_um2,21633.7
srif_eco,core_area_um2,50014.5
srif_eco,die_area_um2,51005.6
srif_eco,excepted_endpoints,424
srif_eco,exceptions,14
srif_eco,frame_cycles,5.82233e+06
srif_eco,hold_slack_ns,0.011971
srif_eco,max_delays_ns,1
srif_eco,period_ns,1.111
srif_eco,power_mw,65.5496
srif_eco,setup_slack_ns,0.012647
srif_eco,synth_cells,115184
srif_eco,timed_endpoints,94345
srif_eco,wire_length_um,1.24951e+06
