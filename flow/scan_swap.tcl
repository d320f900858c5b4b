source flow/settings.tcl
set_thread_count $threads

foreach lib $lib_files { read_liberty $lib }
read_db $flow_dir/pdn.odb

# SCAN FLOPS
# Each plain flop becomes the mux-D scan flop of the same drive. Both have
# only a QN output, so chains invert from stage to stage. The flops of the
# reset synchronizers stay plain, because test mode holds their outputs.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt]} continue
    set name [$inst getName]
    if {[regexp {^u_rst_} [string map {\\ {}} $name]]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept plain"

# CHECKPOINT
global_connect
write_db $flow_dir/scan_swap.odb
write_def $flow_dir/scan_swap.def
