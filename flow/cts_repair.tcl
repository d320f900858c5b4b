source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $lib_files { read_liberty -corner slow $lib }
foreach lib $fast_lib_files { read_liberty -corner fast $lib }
read_db $flow_dir/scan_restitch.odb

source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the registers' mean clock arrival, which
# exists only now, so the constraints are read with the tree built and its
# wires estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
set setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report_dir $flow_dir/reports
file mkdir $report_dir
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report_dir/cts_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $report_dir/cts_hold_ends.txt
report_design_area

# CHECKPOINT
write_db $flow_dir/cts.odb
