source flow/settings.tcl
set_thread_count $threads

foreach lib $lib_files { read_liberty $lib }
read_db $flow_dir/scan_swap.odb
read_sdc constraints/func.sdc

# PARASITICS
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that the SoC sees one
# known cell at each pin and repairs keep the port's load off the logic.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# The port buffers are kept from every later repair, which otherwise may
# remove one and leave a port on logic (rst_core_n after the tree in run 24).
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} { $inst setDoNotTouch 1 }
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# CHECKPOINT
write_db $flow_dir/place_global.odb
write_def $flow_dir/place_global.def
