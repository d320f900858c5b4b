source flow/settings.tcl
set_thread_count $threads

# CORNER
# One corner a session. With the slow libraries loaded beside the fast ones,
# the fast model takes the slow clock-to-output and hides hold at the top.
set corner $::env(CORNER)
switch $corner {
    ss { set corner_libs $lib_files }
    ff { set corner_libs $fast_lib_files }
    tt { set corner_libs [lmap file $lib_files { string map {_SS_ _TT_} $file }] }
    default { error "CORNER is ss, ff or tt, not $corner" }
}
foreach lib $corner_libs { read_liberty $lib }
# The ECO's views come from its own database and extraction rules.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$platform_dir/rcx_patterns.rules"}]
read_db $flow_dir/$stage.odb
source flow/rc.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow_dir/views"}]
file mkdir $views_dir
set stem [expr {$mode eq "func" ? "srif_$corner" : "srif_${mode}_$corner"}]

# The slow session also writes the constraints as applied and the views
# that do not depend on the corner.
set main [expr {$corner eq "ss"}]

# PARASITICS
# Every session extracts the same wires with the same rules. Only the slow
# functional session keeps its file.
set spef [expr {$main && $mode eq "func" ? "$views_dir/srif.spef" : "$views_dir/$stem.spef"}]
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
if {$spef ne "$views_dir/srif.spef"} { file delete $spef }

# CONSTRAINTS
# The file comes without set_driving_cell, so that the model's arcs start at
# the pins and the SoC adds its own drivers. Port budgets count from the
# mean clock arrival, which the constraints measure only with the tree
# marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$main} { write_sdc $views_dir/srif_$mode.sdc }

# TIMING MODEL
write_timing_model -library_name $stem -cell_name srif $views_dir/$stem.lib

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach clock {clk_core clk_cfg clk_imu} {
    puts "mean clock arrival $clock at $corner: [format %.1f [mean_clock_arrival $clock]] ps"
}

# ABSTRACT AND NETLIST
if {$main && $mode eq "func"} {
    # The keep-out's routing blockages come off first, because the SoC's
    # monitor and its wiring use M1 to M4 there. The block has no metal of
    # its own below M5 in that corner.
    set block [ord::get_db_block]
    set area [[lindex [$block getBlockages] 0] getBBox]
    set keepout [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    set opened 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $keepout} continue
        if {[[$box getTechLayer] getName] ni $keepout_layers} continue
        odb::dbObstruction_destroy $obstruction
        incr opened
    }
    if {$opened != [llength $keepout_layers]} { error "found $opened keep-out blockages, not [llength $keepout_layers]" }
    write_abstract_lef $views_dir/srif.lef
    write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $views_dir/srif.v
}
