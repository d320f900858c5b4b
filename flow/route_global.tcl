source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $lib_files { read_liberty -corner slow $lib }
foreach lib $fast_lib_files { read_liberty -corner fast $lib }
read_db $flow_dir/cts_shift.odb

source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set report_dir $flow_dir/reports
file mkdir $report_dir
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $report_dir/congestion.rpt -guide_file $flow_dir/route.guide
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
# Moved and new cells are placed legally and their nets routed again.
set setup_margin 10
set hold_margin 10
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check can find
# nothing. It stays so that a later kit with rules is caught.
check_antennas

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report_dir/route_global_setup_ends.txt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 > $report_dir/route_global_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $report_dir/route_global_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_global_electrical.txt
report_design_area

# CHECKPOINT
write_db $flow_dir/route_global.odb
