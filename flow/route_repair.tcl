source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $lib_files { read_liberty -corner slow $lib }
foreach lib $fast_lib_files { read_liberty -corner fast $lib }
read_db $flow_dir/route_balance.odb

source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# TIMING ON EXTRACTED WIRES
# Hold into the banks' write data and across the clk_core to clk_cfg
# crossing reads up to 50 ps worse on extracted wires than on global routes,
# because the macro clock pins and the clk_cfg root chain gain wire delay.
set report_dir $flow_dir/reports
read_spef -corner slow $flow_dir/route_balance.spef
read_spef -corner fast $flow_dir/route_balance.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/route_repair_drc.rpt -verbose 1

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/route_repair.spef
read_spef -corner slow $flow_dir/route_repair.spef
read_spef -corner fast $flow_dir/route_repair.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# CHECKPOINT
write_db $flow_dir/route_repair.odb
