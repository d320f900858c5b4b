name,figure,value
srif,bench_block_cycles,62148
srif,bench_move_cycles,420
srif,bench_row_cycles,3748
srif,bench_solve_cycles,7072
srif,cell_area_um2,21567.1
srif,core_area_um2,56429.9
srif,die_area_um2,57482.4
srif,excepted_endpoints,424
srif,exceptions,14
srif,frame_cycles,5.69164e+06
srif,hold_slack_ns,0.012855
srif,max_delays_ns,1
srif,period_ns,1.111
srif,power_mw,74.0018
srif,setup_slack_ns,0.048546
srif,synth_cells,141825
srif,timed_endpoints,104118
srif,wire_length_um,1.22374e+06
srif_eco,bench_block_cycles,62148
srif_eco,bench_move_cycles,420
srif_eco,bench_row_cycles,3748
srif_eco,bench_solve_cycles,7072
srif_eco,cell_area_um2,26449.3
srif_eco,core_area_um2,56429.9
srif_eco,die_area_um2,57482.4
srif_eco,excepted_endpoints,424
srif_eco,exceptions,14
srif_eco,frame_cycles,5.69164e+06
srif_eco,hold_slack_ns,0.01075
srif_eco,max_delays_ns,1
srif_eco,period_ns,1.111
srif_eco,power_mw,75.9082
srif_eco,setup_slack_ns,0.009579
srif_eco,synth_cells,141825
srif_eco,timed_endpoints,104118
srif_eco,wire_length_um,1.29608e+06
