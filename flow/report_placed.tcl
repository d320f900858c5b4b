source flow/settings.tcl
set_thread_count $threads

foreach lib $lib_files { read_liberty $lib }
read_db $flow_dir/place_detail.odb
read_sdc constraints/func.sdc

source flow/rc.tcl
estimate_parasitics -placement

# TIMING AT SS
# Clocks are still ideal here. Derates, uncertainty, scan flops and clock
# gates are all in, as the constraints give them.
set report_dir $flow_dir/reports
file mkdir $report_dir
report_worst_slack -max -digits 1 > $report_dir/placed_wns.txt
report_tns -digits 1 >> $report_dir/placed_wns.txt
report_worst_slack -min -digits 1 >> $report_dir/placed_wns.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $report_dir/placed_setup_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report_dir/placed_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/placed_hold_paths.txt
check_setup -verbose > $report_dir/placed_check_setup.txt
report_design_area > $report_dir/placed_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.txt

foreach file {placed_wns.txt placed_area.txt} {
    set channel [open $report_dir/$file]
    puts [read $channel]
    close $channel
}
