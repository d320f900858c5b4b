lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# LIBRARIES
# LVT is read first, so flops and clock buffers come from it. SLVT is there
# for the paths that need it. Two RVT files are read only for the clock gate
# cell that the wrapper names and for the port driver of the constraints.
foreach vt {LVT SLVT} {
    foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# CELL CHOICE
# DFFHQx4 has no scan twin. Scan flops are swapped in during layout, and
# xp33 drives are too weak for the loads here.
set_dont_use [list *DFFHQx4* *DFFLQ* SDF* ICG* DHL* DLL* *xp33* *_ASAP7_75t_R DFF*_ASAP7_75t_SL]
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# DESIGN
read_rtl -top srif $rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -in_place {srif_imu_link* srif_preint* srif_ingest* srif_boundary* srif_rotation_cell*
                              srif_backsub* srif_sequencer* srif_cfg* srif_reset_sync*}
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
# Paths are built with 5% more delay than the constraints' derate, because
# placement lost up to 100 ps on adder chains that synthesis judged met.
# The clock tree is left out of the estimate: port budgets count from the
# mean clock arrival at the registers, so the tree costs port paths nothing,
# and charging it made outputs look 144 ps late and slowed the whole clock.
set_layout_estimate -figures {derate 0.05 latency 0}
synthesize -effort medium -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.txt
write_netlist -flat -paths $out_dir/srif.v
write_register_record -flat $out_dir/registers.tsv
