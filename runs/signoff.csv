name,figure,value
srif,bench_row_cycles,3748
srif,cell_area_um2,21037.5
srif,core_area_um2,56429.9
srif,die_area_um2,57482.4
srif,excepted_endpoints,424
srif,exceptions,14
srif,hold_slack_ns,0.012404
srif,max_delays_ns,1
srif,period_ns,1.111
srif,power_mw,74.6352
srif,setup_slack_ns,0.040405
srif,synth_cells,140200
srif,timed_endpoints,100550
srif,wire_length_um,1.16019e+06
