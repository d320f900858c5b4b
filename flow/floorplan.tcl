source flow/settings.tcl
set_thread_count $threads

# DESIGN
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design srif
read_sdc constraints/func.sdc

# OUTLINE
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_space
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
puts "die $die_width x $die_height um, core $core_lx $core_ly $core_ux $core_uy"

# KEEP-OUT
# The north-east corner is kept for the SoC's wiring over the block: no
# cells, no macros, no rails and no routing below M5.
set keepout_lx [expr {$die_width * (1.0 - $keepout_width_share)}]
set keepout_ly [expr {$core_ly + floor(($die_height * (1.0 - $keepout_height_share) - $core_ly) / 0.27) * 0.27}]
set keepout [list [expr {round($keepout_lx * $dbu)}] [expr {round($keepout_ly * $dbu)}] \
                  [$die xMax] [$die yMax]]
puts "keep-out $keepout_lx $keepout_ly $die_width $die_height um"

odb::dbBlockage_create $block {*}$keepout
foreach name $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$keepout
}

# Rows that reach into the keep-out end at its west edge, so no followpins
# are drawn inside it. The row just below also loses its east end, because
# its upper rail would lie half inside the blocked M1 and M2.
set row_end [expr {round(floor(($keepout_lx - $macro_halo - $core_lx) / 0.054) * 0.054 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [lindex $keepout 1]} continue
    set name [$row getName]
    set site_master [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    set sites [expr {$row_end / $spacing}]
    odb::dbRow_create $block $name $site_master {*}$origin $orient HORIZONTAL $sites $spacing
}

# MACROS
# Macros are found by master and instance name. Their places follow from the
# core box and the channel settings.
proc find_macro {master name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[string map {\\ {}} [$inst getName]] eq $name} { return [$inst getName] }
    }
    error "no $master instance is named $name"
}

set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set term_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]

# Factor banks in two facing pairs on the south edge, each pair around a
# channel that holds two rotation cells. The macro pins are on the west edge,
# so the west bank of a pair is mirrored.
set x $core_lx
foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    place_macro -macro_name [find_macro fakeram_256x128 "gen_cells\[$west\].u_cell.u_bank.u_macro"] \
        -location [list $x $core_ly] -orientation MY
    set x [expr {$x + $bank_width + $bank_channel}]
    place_macro -macro_name [find_macro fakeram_256x128 "gen_cells\[$east\].u_cell.u_bank.u_macro"] \
        -location [list $x $core_ly] -orientation R0
    set x [expr {$x + $bank_width + $bank_pair_gap}]
}
set bank_row_ux [expr {$x - $bank_pair_gap}]
set bank_row_uy [expr {$core_ly + $bank_height}]

# Staging memories south-centre, facing each other across the ingest logic.
set x [expr {$bank_row_ux + $stage_gap}]
place_macro -macro_name [find_macro fakeram_256x128 "u_ingest.u_stage0.u_macro"] \
    -location [list $x $core_ly] -orientation MY
set stage_lx $x
set x [expr {$x + $bank_width + $stage_channel}]
place_macro -macro_name [find_macro fakeram_256x128 "u_ingest.u_stage1.u_macro"] \
    -location [list $x $core_ly] -orientation R0
set stage_ux [expr {$x + $bank_width}]

# Preintegration memories above the bank row near the IMU pins, facing each
# other across the preintegration logic.
set y [expr {$bank_row_uy + $term_gap}]
set x [expr {$core_lx + $term_west_strip}]
place_macro -macro_name [find_macro fakeram_256x64 "u_preint.u_term0.u_macro"] \
    -location [list $x $y] -orientation MY
set x [expr {$x + $term_width + $term_channel}]
place_macro -macro_name [find_macro fakeram_256x64 "u_preint.u_term1.u_macro"] \
    -location [list $x $y] -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every pin is placed by interface. The west edge above the bank row takes
# about 281 pins, so they alternate between two layers.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap p [get_ports $pattern] {get_full_name $p}]] { lappend names $port }
    }
    return $names
}

proc place_row {names side start step layers} {
    global die_width die_height
    set i 0
    foreach name $names {
        set at [expr {$start + $i * $step}]
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        switch $side {
            west  { set location [list 0 $at] }
            east  { set location [list $die_width $at] }
            south { set location [list $at 0] }
            north { set location [list $at $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr i
    }
    return [expr {$start + $i * $step}]
}

set west_names [port_names {clk_cfg clk_imu rst_core_n rst_cfg_n rst_imu_n imu_valid imu_ready imu_data* cfg_*}]
set west_start [expr {$bank_row_uy + $macro_halo}]
set west_end [place_row $west_names west $west_start $west_pin_step $west_pin_layers]
if {$west_end > $die_height - 1.0} { error "west pins run past the die: $west_end" }

set meas_names [port_names {meas_tvalid meas_tready meas_tlast meas_tuser* meas_tdata*}]
set meas_span [expr {[llength $meas_names] * $south_pin_step}]
set meas_start [expr {($stage_lx + $stage_ux - $meas_span) / 2.0}]
place_row $meas_names south $meas_start $south_pin_step $south_pin_layer
place_row clk_core south [expr {($core_lx + $bank_row_ux) / 2.0}] 0 $south_pin_layer

set inc_names [port_names {inc_tvalid inc_tready inc_tlast inc_tdata*}]
set inc_start [expr {($keepout_ly - [llength $inc_names] * $east_pin_step) / 2.0}]
place_row $inc_names east $inc_start $east_pin_step $east_pin_layer

set scan_names [port_names {scan_en scan_mode scan_in* scan_out*}]
set scan_start [expr {$keepout_lx - 8.0 - [llength $scan_names] * $north_pin_step}]
place_row $scan_names north $scan_start $north_pin_step $north_pin_layer

# CHECKPOINT
file mkdir $flow_dir
write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
