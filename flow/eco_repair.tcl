source flow/eco_common.tcl
read_db $flow_dir/eco_swap.odb
source flow/eco_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $release_banned]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# TIMING ON RAISED WIRES
read_extracted $flow_dir/eco_swap.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_swap_electrical.txt

# TOOL SETTINGS
# Repair settings that only the layout tool knows are kept with the tools and
# come in through ECO_REPAIR_HOOK.
if {[info exists ::env(ECO_REPAIR_HOOK)]} { source $::env(ECO_REPAIR_HOOK) }

# REPAIR
# A round repairs on the extracted wires of the last route. Cells whose
# delay grew in the swap leave late paths that one round does not close, so
# up to three rounds are run while setup or hold still misses.
set totals [dict create changed 0 added 0 removed 0 moved 0 kept_moved 0 rewired 0]
for {set round 1} {$round <= 3} {incr round} {
    set before [eco_places]
    global_route -start_incremental
    # The repair sees global-route wires, which read up to 1.5% below the
    # extracted ones at the raised capacitance: without a margin three drivers
    # stayed 0.03 to 0.4 fF over their limit after routing.
    repair_design -cap_margin 10
    repair_timing -setup -setup_margin 5
    repair_timing -hold -hold_margin 10
    set changes [eco_legalize $before]
    global_route -end_incremental
    eco_detailed_route $report_dir/eco_repair_drc.rpt
    dict for {key value} $changes { dict incr totals $key $value }

    read_extracted $flow_dir/eco_repair.spef
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "round %d: setup %.1f, tns %.1f, hold %.1f, %s" $round $setup [sta::total_negative_slack -max] $hold $changes]
    if {$setup >= 0 && $hold >= 0} break
}

set channel [open $report_dir/eco_repair.txt w]
puts $channel "rounds [expr {min($round, 3)}]"
puts $channel [format "setup %.1f\nhold %.1f" $setup $hold]
dict for {key value} $totals { puts $channel "$key $value" }
close $channel

# REPORTS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report_dir/eco_repair_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_repair_electrical.txt

# CHECKPOINT
write_db $flow_dir/eco_repair.odb
