source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $lib_files { read_liberty -corner slow $lib }
foreach lib $fast_lib_files { read_liberty -corner fast $lib }
read_db $flow_dir/route_shift.odb

source flow/rc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# FILLERS
# Each threshold flavour needs fillers of its own implant. No decaps are
# placed, since those added to a routed design can break spacing to wires.
filler_placement {FILLER*_ASAP7_75t_*}
global_connect
check_placement -verbose

# WIRING
set report_dir $flow_dir/reports
file mkdir $report_dir
set opens [check_wiring]
set markers [detailed_route -check_only -output_drc $report_dir/final_drc.rpt]
puts "final wiring faults $opens"

# ROUTED TIMING
# Timing sees the extracted wires only once they are read back, and each
# corner takes its own copy.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report_dir/final_setup_ends.txt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 > $report_dir/final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $report_dir/final_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_design_area

# CHECKPOINT
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $flow_dir/final.v
