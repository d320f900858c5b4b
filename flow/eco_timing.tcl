source flow/settings.tcl
set_thread_count $threads

set stage $::env(STAGE)
set rules $::env(RULES)
set mode $::env(MODE)
set corner $::env(CORNER)
set release_dir [expr {[info exists ::env(RELEASE_DIR)] ? $::env(RELEASE_DIR) : "build/kit_release"}]
set report_dir $flow_dir/reports
file mkdir $report_dir

# ONE CORNER
# One corner is loaded a session, since with two the clock latencies of one
# can mix into the other's paths.
switch $corner {
    ss { set corner_libs $lib_files }
    ff { set corner_libs $fast_lib_files }
    default { error "unknown corner $corner" }
}
foreach lib $corner_libs { read_liberty $lib }
read_db $flow_dir/$stage.odb

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# EXTRACTION
switch $rules {
    kit { set rules_file $platform_dir/rcx_patterns.rules }
    release { set rules_file $release_dir/rcx_patterns.rules }
    default { error "unknown rules $rules" }
}
set name ${stage}_${rules}_${mode}_${corner}
extract_parasitics -ext_model_file $rules_file
write_spef $flow_dir/$name.spef
read_spef $flow_dir/$name.spef
file delete $flow_dir/$name.spef

# FIGURES
set setup [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set channel [open $report_dir/timing_$name.txt w]
puts $channel [format "%s %s %s %s setup %.1f tns %.1f hold %.1f hold_tns %.1f" $stage $rules $mode $corner \
    $setup $tns $hold $hold_tns]
close $channel
report_checks -path_delay max -group_path_count 3 -format end -digits 1 > $report_dir/timing_${name}_setup.txt
report_checks -path_delay min -group_path_count 3 -format end -digits 1 > $report_dir/timing_${name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/timing_${name}_electrical.txt
puts "$name: setup $setup, tns $tns, hold $hold"
