name,figure,value
srif,bench_block_cycles,62340
srif,bench_move_cycles,420
srif,bench_row_cycles,3835
srif,bench_solve_cycles,7072
srif,cell_area_um2,17362.5
srif,core_area_um2,50014.5
srif,die_area_um2,51005.6
srif,excepted_endpoints,424
srif,exceptions,14
srif,frame_cycles,5.82233e+06
srif,hold_slack_ns,0.013152
srif,max_delays_ns,1
srif,period_ns,1.111
srif,power_mw,63.2599
srif,setup_slack_ns,0.041099
srif,synth_cells,112030
srif,timed_endpoints,93485
srif,wire_length_um,1.09976e+06
srif_eco,bench_block_cycles,62340
srif_eco,bench_move_cycles,420
srif_eco,bench_row_cycles,3835
srif_eco,bench_solve_cycles,7072
srif_eco,cell_area_um2,22110.8
srif_eco,core_area_um2,50014.5
srif_eco,die_area_um2,51005.6
srif_eco,excepted_endpoints,424
srif_eco,exceptions,14
srif_eco,frame_cycles,5.82233e+06
srif_eco,hold_slack_ns,0.013106
srif_eco,max_delays_ns,1
srif_eco,period_ns,1.111
srif_eco,power_mw,65.8577
srif_eco,setup_slack_ns,0.026415
srif_eco,synth_cells,112030
srif_eco,timed_endpoints,93485
srif_eco,wire_length_um,1.20867e+06
