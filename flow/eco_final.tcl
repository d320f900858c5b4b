source flow/eco_common.tcl
read_db $flow_dir/eco_shift.odb
source flow/eco_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $release_banned]
read_extracted $flow_dir/eco_shift.spef

# CLOCK PIN SLEW
# The raised capacitance slows the routed leaf nets too, so leaf buffers
# whose sinks exceed the aim of the routed balance stage on the raised rules
# take the next larger clock buffer. In run 27 one leaf of the
# preintegration unit reached 61.8 ps at typical in the ECO.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set slew_aim 70.0
set drivers [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_aim} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [get_property $driver instance]
    set master [get_property [get_property $inst liberty_cell] name]
    if {[lsearch $clock_sizes $master] < 0 || $master eq [lindex $clock_sizes end]} {
        puts [format "clock pin %s at %.1f ps, driven by %s (%s), not resized" [get_full_name $pin] $slew \
                  [get_full_name $inst] $master]
        continue
    }
    dict set drivers [get_full_name $inst] $master
}
if {[dict size $drivers]} {
    set before [eco_places]
    global_route -start_incremental
    dict for {name master} $drivers {
        set larger [lindex $clock_sizes [expr {[lsearch $clock_sizes $master] + 1}]]
        puts "clock pin slew: $name $master -> $larger"
        replace_cell [get_cells $name] $larger
    }
    set changes [eco_legalize $before]
    global_route -end_incremental
    eco_detailed_route $report_dir/eco_final_clock_drc.rpt
    read_extracted $flow_dir/eco_shift.spef
    puts "clock pin slew: [dict size $drivers] leaf buffers resized, $changes"
}

# LEAF SPLIT
# A leaf whose buffer is already the largest clock buffer is split instead.
# Its slowest sink, and every sink nearer to that sink than to the buffer,
# move to a new buffer of the same size at their centre, fed from the leaf's
# own input. In run 29 one leaf joined the clock pin of a bank to ingest and
# rotation cell registers 45 um of wire away, and an ingest register read
# 68 ps at typical in the ECO.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set slowest [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_aim} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set inst [get_property $driver instance]
    if {[get_property [get_property $inst liberty_cell] name] ne [lindex $clock_sizes end]} continue
    set name [get_full_name $inst]
    if {[dict exists $slowest $name] && [lindex [dict get $slowest $name] 2] >= $slew} continue
    dict set slowest $name [list $inst $pin $slew]
}
if {[dict size $slowest]} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster [lindex $clock_sizes end]]
    set before [eco_places]
    global_route -start_incremental
    set index 0
    dict for {name entry} $slowest {
        lassign $entry inst pin slew
        set leaf [sta::sta_to_db_inst $inst]
        set output_net [[$leaf findITerm Y] getNet]
        lassign [pin_centre [$leaf findITerm Y]] leaf_x leaf_y
        lassign [pin_centre [sta::sta_to_db_pin $pin]] far_x far_y
        set moved {}
        set sum_x 0
        set sum_y 0
        foreach iterm [$output_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [pin_centre $iterm] x y
            if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $leaf_x) + abs($y - $leaf_y)} {
                lappend moved $iterm
                incr sum_x $x
                incr sum_y $y
            }
        }
        set split_net [odb::dbNet_create $block clknet_split_$index]
        $split_net setSigType CLOCK
        set split [odb::dbInst_create $block $buffer_master clkbuf_split_$index]
        [$split findITerm A] connect [[$leaf findITerm A] getNet]
        [$split findITerm Y] connect $split_net
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $split_net
        }
        $split setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
        $split setPlacementStatus PLACED
        puts [format "leaf split: %d sinks of %s to clkbuf_split_%d, slowest %s at %.1f ps" [llength $moved] \
                  $name $index [get_full_name $pin] $slew]
        incr index
    }
    set changes [eco_legalize $before]
    global_route -end_incremental
    eco_detailed_route $report_dir/eco_final_split_drc.rpt
    read_extracted $flow_dir/eco_shift.spef
    puts "leaf split: $index leaves split, $changes"
}

set worst_clock_slew 0.0
foreach pin [all_registers -clock_pins] {
    set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max])}]
}
puts [format "worst register clock pin slew at SS %.1f ps" $worst_clock_slew]

# SETUP AFTER THE SHIFT REPAIR AND THE CLOCK STEPS
# The shift stage sizes cells against the shift constraints, and on the RTL
# with the block fold it took a setup upsize back on a back-substitution path
# (NAND2x1p5 to NAND2x1, -52.8 ps at SS). A split leaf brings its sinks' clock
# earlier, which in run 29 cost the data inputs of a bank 7.2 ps. Func setup
# is repaired once more on the routed wires before the fillers go in.
set setup [sta::worst_slack -max]
if {$setup < 0} {
    set before [eco_places]
    global_route -start_incremental
    repair_timing -setup -setup_margin 5
    set changes [eco_legalize $before]
    global_route -end_incremental
    eco_detailed_route $report_dir/eco_final_repair_drc.rpt
    read_extracted $flow_dir/eco_shift.spef
    puts [format "setup %.1f before the repair after the shift stage: %s" $setup $changes]
}

# FILLERS
# As in the signed-off layout, each flavour takes fillers of its own implant
# and no decaps are placed. FILLERxp5 stays allowed (see the ECO note), so
# gaps of one site are filled as before.
filler_placement {FILLER*_ASAP7_75t_*}
global_connect
check_placement -verbose

# WIRING
set opens [check_wiring]
detailed_route -check_only -output_drc $report_dir/eco_final_drc.rpt
puts "final wiring faults $opens"

# ROUTED TIMING
read_extracted $flow_dir/eco_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report_dir/eco_final_setup_ends.txt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 > $report_dir/eco_final_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $report_dir/eco_final_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_final_electrical.txt
report_design_area

# CHECKPOINT
write_db $flow_dir/eco_final.odb
write_def $flow_dir/eco_final.def
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $flow_dir/eco_final.v
