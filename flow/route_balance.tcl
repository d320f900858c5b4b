source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $lib_files { read_liberty -corner slow $lib }
foreach lib $fast_lib_files { read_liberty -corner fast $lib }
read_db $flow_dir/route_detail.odb

source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# EXTRACTED WIRES
proc read_extraction {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::flow_dir/route_balance.spef
    read_spef -corner slow $::flow_dir/route_balance.spef
    read_spef -corner fast $::flow_dir/route_balance.spef
}

# ROOT CHAINS
# The chain is the run of buffers named after the clock between its port and
# the root buffer of its tree, as the tree stage inserted them.
proc loads {net} {
    lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }
}

proc root_chain {block clock} {
    set chain {}
    set net [[$block findBTerm $clock] getNet]
    while {[llength [set next [loads $net]]] == 1} {
        set inst [[lindex $next 0] getInst]
        if {![string match ${clock}_balance* [$inst getName]]} break
        lappend chain [$inst getName]
        set net [[$inst findITerm Y] getNet]
    }
    return $chain
}

proc rise_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at $pin in $corner"
    }
    expr {($early + $late) / 2.0}
}

# Offset of each clock's mean register arrival from clk_core's, and the delay
# that the first buffer of its chain adds, at each corner.
proc measure {block clocks} {
    set figures {}
    foreach corner {slow fast} {
        set core [mean_clock_arrival clk_core $corner]
        foreach clock $clocks {
            set chain [root_chain $block $clock]
            if {![llength $chain]} { error "$clock has no buffers in its root chain" }
            set head [$block findInst [lindex $chain 0]]
            set next [lindex [loads [[$head findITerm Y] getNet]] 0]
            set stage [expr {[rise_arrival [[$next getInst] getName]/[[$next getMTerm] getName] $corner $clock]
                             - [rise_arrival [$head getName]/A $corner $clock]}]
            dict set figures $clock $corner gap [expr {[mean_clock_arrival $clock $corner] - $core}]
            dict set figures $clock $corner stage $stage
        }
    }
    return $figures
}

# STEP CHOICE
# SS and FF scale the chain and clk_core's tree differently, so a whole
# number of stages is chosen that leaves the worse of the two corners
# nearest to clk_core. A positive count removes buffers, a negative one adds.
# A change must gain at least 1 ps, so that a round never reroutes for less.
proc stage_change {figures clock length} {
    set best 0
    set best_worst [worst_gap $figures $clock 0]
    for {set count -2} {$count < $length} {incr count} {
        set worst [worst_gap $figures $clock $count]
        if {$worst < $best_worst - 1.0} {
            set best $count
            set best_worst $worst
        }
    }
    return $best
}

proc worst_gap {figures clock count} {
    set worst 0.0
    foreach corner {slow fast} {
        set gap [expr {[dict get $figures $clock $corner gap] - $count * [dict get $figures $clock $corner stage]}]
        set worst [expr {max($worst, abs($gap))}]
    }
    return $worst
}

proc print_figures {figures title} {
    puts $title
    dict for {clock corners} $figures {
        dict for {corner values} $corners {
            puts [format "  %-8s %-5s mean arrival %+6.1f ps from clk_core's, first stage %5.1f ps" \
                      $clock $corner [dict get $values gap] [dict get $values stage]]
        }
    }
}

# MEASURE ON ROUTED WIRES
set block [ord::get_db_block]
set clocks {clk_cfg clk_imu}
read_extraction
set figures [measure $block $clocks]
set before $figures
set chain_before [lmap clock $clocks { llength [root_chain $block $clock] }]
print_figures $figures "root offsets on the extracted wires, before"

# TRIM AND ECO ROUTE
# Buffers come off or go in at the port end of the chain, where they sit side
# by side, so the long wire to the tree's root keeps its length. Only the port
# net and the nets of added buffers are routed again.
set report_dir $flow_dir/reports
file mkdir $report_dir
set buffer_cell BUFx4_ASAP7_75t_L
for {set round 1} {$round <= 3} {incr round} {
    set changes {}
    foreach clock $clocks {
        set count [stage_change $figures $clock [llength [root_chain $block $clock]]]
        if {$count != 0} { dict set changes $clock $count }
    }
    if {![dict size $changes]} break

    global_route -start_incremental
    dict for {clock count} $changes {
        set chain [root_chain $block $clock]
        if {$count > 0} {
            # Given no instances, remove_buffers strips every buffer in the
            # design, the clock trees too. The count here is at least one.
            set names [lrange $chain 0 [expr {$count - 1}]]
            puts "round $round: $clock loses $names"
            remove_buffers [get_cells $names]
        } else {
            set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
            set location [list [expr {[$port_box xMax] / 1000.0 + 3.0}] [expr {[$port_box yMin] / 1000.0}]]
            puts "round $round: $clock gains [expr {-$count}] x $buffer_cell"
            for {set added 0} {$added < -$count} {incr added} {
                insert_buffer -net [get_nets -of_objects [get_ports $clock]] -buffer_cell $buffer_cell \
                    -location $location -buffer_name ${clock}_balance -net_name ${clock}_balance
            }
        }
        set port_net [[$block findBTerm $clock] getNet]
        if {[$port_net getWire] ne "NULL"} { odb::dbWire_destroy [$port_net getWire] }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/route_balance_drc.rpt -verbose 1

    read_extraction
    set figures [measure $block $clocks]
    print_figures $figures "root offsets on the extracted wires, after round $round"
}

# CLOCK PIN SLEW
# The tree aims at 70 ps at its sinks on estimated wires, and a routed leaf
# net came out at 98 ps at SS (65 ps at typical, over the 60 ps that the
# specification allows there). Every clock buffer whose sinks see more than
# the aim at SS on the extracted wires takes the next larger clock buffer,
# and its nets are routed again. Typical runs at two thirds to 0.77 of SS on
# these nets: in run 27 a leaf held to 79.9 ps at SS read 61.5 ps at typical
# in sign-off, so the aim is 70 ps.
set clock_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set slew_aim 70.0

proc slow_clock_drivers {aim sizes} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew <= $aim} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set inst [get_property $driver instance]
        set master [get_property [get_property $inst liberty_cell] name]
        if {[lsearch $sizes $master] < 0 || $master eq [lindex $sizes end]} {
            puts [format "clock pin %s at %.1f ps, driven by %s (%s), not resized" [get_full_name $pin] $slew \
                      [get_full_name $inst] $master]
            continue
        }
        dict set drivers [get_full_name $inst] $master
    }
    return $drivers
}

set resized 0
for {set round 1} {$round <= 3} {incr round} {
    set drivers [slow_clock_drivers $slew_aim $clock_sizes]
    if {![dict size $drivers]} break
    global_route -start_incremental
    dict for {name master} $drivers {
        set larger [lindex $clock_sizes [expr {[lsearch $clock_sizes $master] + 1}]]
        puts "round $round: $name $master -> $larger"
        replace_cell [get_cells $name] $larger
        incr resized
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/route_balance_drc.rpt -verbose 1
    read_extraction
}
set worst_clock_slew 0.0
foreach pin [all_registers -clock_pins] {
    set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max])}]
}
puts [format "clock buffers resized %d, worst register clock pin slew at SS %.1f ps" $resized $worst_clock_slew]

# REPORTS
puts [format "%-8s %-5s %9s %9s %7s" clock corner before_ps after_ps buffers]
foreach clock $clocks length $chain_before {
    foreach corner {slow fast} {
        puts [format "%-8s %-5s %+9.1f %+9.1f %3d->%-3d" $clock $corner [dict get $before $clock $corner gap] \
                  [dict get $figures $clock $corner gap] $length [llength [root_chain $block $clock]]]
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# CHECKPOINT
write_db $flow_dir/route_balance.odb
