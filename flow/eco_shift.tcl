source flow/eco_common.tcl
read_db $flow_dir/eco_skew.odb
source flow/eco_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $release_banned]
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# SHIFT HOLD ON RAISED WIRES
read_spef -corner slow $flow_dir/eco_skew.spef
read_spef -corner fast $flow_dir/eco_skew.spef
report_worst_slack -min -digits 1

set before [eco_places]
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 10
set changes [eco_legalize $before]
global_route -end_incremental
eco_detailed_route $report_dir/eco_shift_drc.rpt
puts "shift repair: $changes"

set channel [open $report_dir/eco_shift.txt w]
dict for {key value} $changes { puts $channel "$key $value" }
close $channel

# REPORTS
read_extracted $flow_dir/eco_shift.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $report_dir/eco_shift_hold_ends.txt

# CHECKPOINT
write_db $flow_dir/eco_shift.odb
