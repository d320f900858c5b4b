name,figure,value
srif,bench_row_cycles,3748
srif,cell_area_um2,21124
srif,core_area_um2,58805.8
srif,die_area_um2,59880.1
srif,excepted_endpoints,424
srif,exceptions,14
srif,hold_slack_ns,0.013281
srif,max_delays_ns,1
srif,period_ns,1.111
srif,power_mw,74.7283
srif,setup_slack_ns,0.046241
srif,synth_cells,141656
srif,timed_endpoints,100846
srif,wire_length_um,1.17612e+06
