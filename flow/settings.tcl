# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef \
                    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $platform_dir/lef/fakeram_256x128.lef \
                    $platform_dir/lef/fakeram_256x64.lef]

# Slow corner only. RVT is read for the clock gate cell and the port driver.
set lib_files {}
foreach vt {LVT SLVT RVT} {
    foreach name [list SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz \
                       SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                       OA_${vt}_SS_nldm_211120.lib.gz] {
        lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
}
lappend lib_files $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram_256x64.lib

# From the clock tree on, hold is repaired at FF too. The macros have one
# view, which serves both corners.
set fast_lib_files {}
foreach file $lib_files {
    lappend fast_lib_files [string map {_SS_ _FF_} $file]
}
set dont_use_cells {*_ASAP7_75t_R *xp33* DFFHQx4* DFFLQ* DHL* DLL* ICG* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}

# OUTLINE
# Derived in the floorplan note from the synthesis of the signed-off RTL.
set core_rows 675
set core_sites 5082
set core_space 1.08

# KEEP-OUT
set keepout_width_share 0.25
set keepout_height_share 0.3333333
set keepout_layers {M1 M2 M3 M4}

# MACROS
set macro_halo 2.0
set bank_channel 28.0
set bank_pair_gap 4.32
set stage_channel 28.0
set stage_gap 8.64
set term_west_strip 21.6
set term_channel 40.0
set term_gap 10.8

# PINS
set west_pin_layers {M4 M6}
set west_pin_step 0.24
set south_pin_layer M5
set south_pin_step 0.384
set east_pin_layer M4
set east_pin_step 0.48
set north_pin_layer M5
set north_pin_step 0.96

# POWER GRID
set rail_pitch 0.54
set strap_m5 {0.12 0.072 5.4 0.300}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.456 10.8 2.0}
set mesh_m8 {1.6 1.0 12.5 4.0}
set mesh_m9 {1.6 1.0 12.5 4.0}
set cut_pitch_m6_m8 0.078
set cut_pitch_m8_m9 0.114

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.62

# CONSTRAINTS
set async_inputs {rst_core_n rst_cfg_n rst_imu_n}

# SCAN
set scan_chains 44
set scan_chain_max 620
set sync_first_stage {*sync_meta*}
