source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $lib_files { read_liberty -corner slow $lib }
foreach lib $fast_lib_files { read_liberty -corner fast $lib }
read_db $flow_dir/place_detail.odb
read_sdc constraints/func.sdc

source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# MACRO CLOCK PINS
# Left on the net, the macros would get a branch of their own and be
# clocked well before their registers. They are taken off here and joined
# to the nearest leaf of the register tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set macro_pins $pin [[$pin getNet] getName]
    $pin disconnect
}

# CLOCK TREES
# Clock buffers are LVT. The sink slew aim at SS keeps clock pins well
# under the 60 ps that the specification allows at typical.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -max_sink_slew 70 -max_skew 25

# MACROS ON THE REGISTER TREE
# A leaf of the macro's own clock is a net that the tree built from that
# clock's net (named after it), or that net itself, and that reaches registers. Nets behind
# other clock gates are named after those gates and are not taken. A clock gate is
# sequential too, but a net that drives only gates and buffers lies a level or more above
# the leaves, and a macro hung there ran 100 ps early, so gates do not count.
proc leaf_nets {block root} {
    regsub -all {[^A-Za-z0-9_]} $root _ key
    set leaves {}
    foreach net [$block getNets] {
        set name [$net getName]
        set built [expr {[string match clknet_* $name] && [string range $name end-[string length $key] end] eq "_$key"}]
        if {!$built && $name ne $root} continue
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# Among the leaves within 20 um of the nearest, the macro takes the one whose
# driver switches earliest on placement estimates, because its clock pin and
# wire make it the latest sink of a leaf.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dict for {pin root} $macro_pins {
    set box [$pin getBBox]
    set candidates {}
    foreach net [leaf_nets $block $root] {
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        set output [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]
        lappend candidates [list $distance [get_property $output arrival_max_rise] $net]
    }
    if {$candidates eq ""} { error "no leaf of $root for [[$pin getInst] getName]" }
    set nearest [lindex [lsort -real -index 0 $candidates] 0 0]
    set near [lmap candidate $candidates { expr {[lindex $candidate 0] <= $nearest + 20000 ? $candidate : [continue]} }]
    lassign [lindex [lsort -real -index 1 $near] 0] distance arrival best
    $pin connect $best
    puts "macro clock [[$pin getInst] getName] on [$best getName], [expr {$distance / 1000.0}] um from its driver, which switches at [format %.1f $arrival] ps"
}

# ROOT DELAY AGAINST CLK_CORE
# clk_cfg crosses with clk_core as one clock, and in shift the tester drives
# all three clock pins from one source. The smaller clk_cfg and clk_imu
# trees are therefore delayed at their roots by a chain of buffers until
# each mean register latency at SS lies within half a buffer of clk_core's.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc balance_root {block clock} {
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival $clock slow]}]
    set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set location [list [expr {[$port_box xMax] / 1000.0 + 3.0}] [expr {[$port_box yMin] / 1000.0}]]
    set step 15.0
    set count 0
    while {$gap > $step / 2 && $count < 40} {
        set net [get_nets -of_objects [get_ports $clock]]
        insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L -location $location \
            -buffer_name ${clock}_balance -net_name ${clock}_balance
        incr count
        estimate_parasitics -placement
        set next [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival $clock slow]}]
        set step [expr {$gap - $next}]
        set gap $next
    }
    puts "$clock latency gap to clk_core after $count buffers: [format %.1f $gap] ps at SS"
}

balance_root $block clk_cfg
balance_root $block clk_imu
detailed_placement

# CHECKPOINT
write_db $flow_dir/cts_tree.odb
