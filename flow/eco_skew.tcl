source flow/eco_common.tcl
read_db $flow_dir/eco_repair.odb
source flow/eco_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $release_banned]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

read_spef -corner slow $flow_dir/eco_repair.spef
read_spef -corner fast $flow_dir/eco_repair.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# USEFUL SKEW
# The repair leaves a few registers short whose launch clock arrives well
# after their own, while the paths that start at them have slack to spare.
# Registers within the repair's 5 ps margin are taken too, since rerouting
# moves them by a few picoseconds.
# Their clock pins take one clock buffer of their own on each leaf net, which
# moves their capture edge later, when every path out of them keeps at least
# the buffer's delay and a margin.
set skew_cell BUFx4_ASAP7_75t_L
set skew_delay 15.0
set skew_margin 10.0

set groups [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 5 -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set short [expr {-[get_property $path slack]}]
    set inst [get_cells -of_objects $end]
    set clock_pin [get_pins -of_objects $inst -filter "is_register_clock"]
    if {[llength $clock_pin] != 1} continue
    set onward [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
    set spare [expr {[llength $onward] ? [get_property [lindex $onward 0] slack] : 1000.0}]
    set name [get_full_name $clock_pin]
    if {$short + 5.0 > $skew_delay || $spare < $skew_delay + $skew_margin} {
        puts [format "skew: %s short %.1f ps, onward slack %.1f ps, left" $name $short $spare]
        continue
    }
    set leaf [get_full_name [get_nets -of_objects $clock_pin]]
    dict lappend groups $leaf $name
}

set before [eco_places]
global_route -start_incremental
set index 0
dict for {leaf pins} $groups {
    puts "skew: [llength $pins] clock pins of $leaf behind $skew_cell"
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $skew_cell -buffer_name eco_skew_$index \
        -net_name eco_skew_$index
    incr index
}

# REPAIR
if {[info exists ::env(ECO_REPAIR_HOOK)]} { source $::env(ECO_REPAIR_HOOK) }
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
set changes [eco_legalize $before]
global_route -end_incremental
eco_detailed_route $report_dir/eco_skew_drc.rpt

read_extracted $flow_dir/eco_skew.spef
puts [format "skew: %d leaf nets, setup %.1f, tns %.1f, hold %.1f, %s" $index [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min] $changes]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report_dir/eco_skew_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_skew_electrical.txt

# CHECKPOINT
write_db $flow_dir/eco_skew.odb
