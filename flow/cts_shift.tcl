source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $lib_files { read_liberty -corner slow $lib }
foreach lib $fast_lib_files { read_liberty -corner fast $lib }
read_db $flow_dir/cts.odb

source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# SHIFT CONSTRAINTS
# Hold in shift differs from functional hold in two places: scan_in feeds
# the first flop of each chain, and one tester clock makes the clk_imu and
# clk_core trees related. Both are repaired here on the shift constraints.
# The added delay lies on scan inputs and on crossings that the functional
# constraints bound only by a maximum delay.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min -digits 1

# REPAIR
# The scan inputs are constant in functional mode, so only here do their
# long nets to the first flop of each chain get their slew repaired.
set hold_margin 10
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report_dir $flow_dir/reports
file mkdir $report_dir
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $report_dir/cts_shift_hold_ends.txt
report_design_area

# CHECKPOINT
write_db $flow_dir/cts_shift.odb
