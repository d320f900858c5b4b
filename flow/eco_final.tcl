source flow/eco_common.tcl
read_db $flow_dir/eco_shift.odb
source flow/eco_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# FILLERS
# As in the signed-off layout, each flavour takes fillers of its own implant
# and no decaps are placed. FILLERxp5 stays allowed (see the ECO note), so
# gaps of one site are filled as before.
filler_placement {FILLER*_ASAP7_75t_*}
global_connect
check_placement -verbose

# WIRING
set opens [check_wiring]
detailed_route -check_only -output_drc $report_dir/eco_final_drc.rpt
puts "final wiring faults $opens"

# ROUTED TIMING
read_extracted $flow_dir/eco_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report_dir/eco_final_setup_ends.txt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 > $report_dir/eco_final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $report_dir/eco_final_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_final_electrical.txt
report_design_area

# CHECKPOINT
write_db $flow_dir/eco_final.odb
write_def $flow_dir/eco_final.def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $flow_dir/eco_final.v
