source flow/settings.tcl
set_thread_count $threads

foreach lib $lib_files { read_liberty $lib }
read_db $flow_dir/scan_stitch.odb
read_sdc constraints/func.sdc

source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# SCAN PORT BUFFERS
# The scan ports were constant or unread when the ports were buffered, and
# switch in shift mode now that the chains are stitched.
foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $port] \
            -buffer_name scan_port_buffer -net_name scan_port_net
    } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $port \
            -buffer_name scan_port_buffer -net_name scan_port_net
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_port_buffer* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# REPAIR
# The scan enable and the chain nets are new since global placement, so
# slew, load and fan-out are repaired once more before legalizing.
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKPOINT
global_connect
write_db $flow_dir/place_detail.odb
write_def $flow_dir/place_detail.def
write_verilog -remove_cells $tap_cell $flow_dir/place_detail.v
