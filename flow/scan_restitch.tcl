source flow/settings.tcl
set_thread_count $threads

define_corners slow fast
foreach lib $lib_files { read_liberty -corner slow $lib }
foreach lib $fast_lib_files { read_liberty -corner fast $lib }
read_db $flow_dir/cts_tree.odb

source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK ARRIVALS
# The chains were stitched by location before the tree existed, so most links
# joined flops on different leaves, and a link whose capture clock comes later
# than its launch clock needs hold buffers. Now that the leaves and their
# arrivals are known, each chain is walked leaf by leaf from the latest
# arrival to the earliest.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

proc escaped {name} {
    string map {\[ \\\[ \] \\\]} $name
}

# CHAINS AS STITCHED
# The chain list of the scan stitch gives each chain's domain and its two
# ends. Its head net (behind the scan_in buffer) and its tail load (the
# scan_out buffer) stay with the chain index, so the pins keep their chains.
set chain_index {}
set chain_port {}
set chain_head {}
set chain_tail {}
set listed [open $flow_dir/scan_chains.txt]
while {[gets $listed line] >= 0} {
    lassign $line index port length first last
    set first_inst [$block findInst $first]
    set last_inst [$block findInst $last]
    if {$first_inst eq "NULL" || $last_inst eq "NULL"} { error "chain $index: no flop $first or $last" }
    dict set chain_port $index $port
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set head [$scan_in getNet]
    foreach iterm [$head getITerms] {
        if {[string match scan_port_buffer* [[$iterm getInst] getName]]} {
            set head [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    dict set chain_head $index $head

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tail_net [$scan_out getNet]
    set tail $scan_out
    foreach iterm [$tail_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tail [[$iterm getInst] findITerm A]
        }
    }
    set source [$tail getNet]
    for {set depth 0} {$depth < 8 && $source ne [[$last_inst findITerm QN] getNet]} {incr depth} {
        set driver ""
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set source [[$driver findITerm A] getNet]
    }
    if {$source ne [[$last_inst findITerm QN] getNet]} {
        error "chain $index: scan_out is not fed by the QN net of $last"
    }
    dict set chain_tail $index $tail
    lappend chain_index $index
}
close $listed

# FLOPS BY DOMAIN AND LEAF
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
        set net [$iterm getNet]
    }
    return ""
}

set domains {}
set port_of_leaf {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set leaf_name [$leaf getName]
    if {![dict exists $port_of_leaf $leaf_name]} {
        set port [clock_port $leaf]
        if {$port eq ""} { error "no clock port behind [$inst getName]" }
        dict set port_of_leaf $leaf_name $port
    }
    set port [dict get $port_of_leaf $leaf_name]
    set arrival [get_property [get_pins "[escaped [$inst getName]]/CLK"] arrival_min_rise]
    lassign [$inst getLocation] x y
    dict lappend domains $port [list [$inst getName] $x $y $leaf_name $arrival]
}

# CHAIN MEMBERS
# A domain's leaves are taken in order of their mean x and cut into the
# domain's chains of equal length, so a chain spans a strip of the core and a
# leaf is split only where a chain ends.
set members {}
dict for {port flops} $domains {
    set indices {}
    foreach index $chain_index {
        if {[dict get $chain_port $index] eq $port} { lappend indices $index }
    }
    if {[llength $indices] == 0} { error "domain $port has no chain" }

    set leaves {}
    foreach flop $flops { dict lappend leaves [lindex $flop 3] $flop }
    set by_x {}
    dict for {leaf list} $leaves {
        set sum 0.0
        foreach flop $list { set sum [expr {$sum + [lindex $flop 1]}] }
        lappend by_x [list [expr {$sum / [llength $list]}] $list]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 $by_x] { lappend ordered {*}[lindex $entry 1] }

    set count [llength $indices]
    set total [llength $ordered]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        dict set members [lindex $indices $i] [lrange $ordered $first $last]
    }
}

# CHAIN ORDER
# Within a chain the leaves go from the latest mean arrival to the earliest,
# and each leaf is walked by y. No chain ends on the first stage of a
# synchronizer, whose output would then be seen at a scan port.
set chains {}
foreach index $chain_index {
    set leaves {}
    foreach flop [dict get $members $index] { dict lappend leaves [lindex $flop 3] $flop }
    set by_arrival {}
    dict for {leaf list} $leaves {
        set sum 0.0
        foreach flop $list { set sum [expr {$sum + [lindex $flop 4]}] }
        lappend by_arrival [list [expr {$sum / [llength $list]}] [lsort -integer -index 2 $list]]
    }
    set names {}
    foreach entry [lsort -real -decreasing -index 0 $by_arrival] {
        foreach flop [lindex $entry 1] { lappend names [lindex $flop 0] }
    }
    set end [expr {[llength $names] - 1}]
    while {$end > 0 && [string match $sync_first_stage [lindex $names $end]]} { incr end -1 }
    if {$end != [llength $names] - 1} {
        set tail [lindex $names $end]
        set names [linsert [lreplace $names $end $end] end $tail]
    }
    dict set chains $index $names
}

# UNSTITCH
# Every SI pin and chain tail is taken off its net. A buffer that then drives
# nothing carried only scan data and goes.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect }
}
# The scan_out buffers are kept from repairs, so they are released for the
# move of their input and kept again after it.
set kept {}
foreach index $chain_index {
    set tail [dict get $chain_tail $index]
    if {![catch {$tail getInst} inst]} {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend kept $inst
        }
    }
    $tail disconnect
}
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} continue
        if {[string match scan_port_buffer* [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
}

# STITCH
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set report [open $flow_dir/scan_chains_tree.txt w]
set links 0
set leaf_changes 0
set later 0
foreach index $chain_index {
    set names [dict get $chains $index]
    set net [dict get $chain_head $index]
    set previous ""
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        if {$previous ne ""} {
            incr links
            set launch [[$previous findITerm CLK] getNet]
            set capture [[$inst findITerm CLK] getNet]
            if {$launch ne $capture} {
                incr leaf_changes
                set launch_arrival [get_property [get_pins "[escaped [$previous getName]]/CLK"] arrival_min_rise]
                set capture_arrival [get_property [get_pins "[escaped $name]/CLK"] arrival_min_rise]
                if {$capture_arrival > $launch_arrival} { incr later }
            }
        }
        set net [output_net $inst]
        set previous $inst
    }
    [dict get $chain_tail $index] connect $net
    puts $report [format "%2d %-8s %4d %s %s" $index [dict get $chain_port $index] [llength $names] [lindex $names 0] [lindex $names end]]
}
close $report
foreach inst $kept { $inst setDoNotTouch 1 }
puts "scan restitch: $links links, $leaf_changes change leaf, $later of them to a later clock; $removed scan-only buffers removed"

# CHECKPOINT
write_db $flow_dir/scan_restitch.odb
