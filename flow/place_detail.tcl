source flow/settings.tcl
set_thread_count $threads

foreach lib $lib_files { read_liberty $lib }
read_db $flow_dir/scan_stitch.odb
read_sdc constraints/func.sdc

source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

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
