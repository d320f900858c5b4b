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

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# CHECKPOINT
write_db $flow_dir/place_global.odb
write_def $flow_dir/place_global.def
