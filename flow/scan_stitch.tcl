source flow/settings.tcl
set_thread_count $threads

foreach lib $lib_files { read_liberty $lib }
read_db $flow_dir/place_global.odb

set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock port behind its clock pin, traced back
# through clock gates and buffers.
proc clock_port {net} {
    set block [ord::get_db_block]
    for {set depth 0} {$depth < 32} {incr depth} {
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
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} { error "no clock port behind [$inst getName]" }
    set location [$inst getLocation]
    dict lappend domains $port [list [$inst getName] {*}$location]
}

# CHAIN COUNT
# Every domain gets one chain, and each further chain goes to the domain
# whose chains are longest at that point.
set order [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}
}}} [dict keys $domains]]
set chains_of {}
foreach port $order { dict set chains_of $port 1 }
for {set left [expr {$scan_chains - [llength $order]}]} {$left > 0} {incr left -1} {
    set longest ""
    set worst 0
    foreach port $order {
        set length [expr {int(ceil([llength [dict get $domains $port]] / double([dict get $chains_of $port])))}]
        if {$length > $worst} { set worst $length; set longest $port }
    }
    dict incr chains_of $longest
}

# CHAIN ORDER
# Within a domain the flops are cut into strips by x, one strip a chain, and
# each strip is walked by y. A chain never ends on the first stage of a
# synchronizer, whose output would then be seen at a scan port.
set chains {}
foreach port $order {
    set flops [lsort -integer -index 1 [dict get $domains $port]]
    set count [dict get $chains_of $port]
    set total [llength $flops]
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        set strip [lsort -integer -index 2 [lrange $flops $first $last]]
        if {$i % 2} { set strip [lreverse $strip] }
        set names [lmap flop $strip { lindex $flop 0 }]
        set end [expr {[llength $names] - 1}]
        while {$end > 0 && [string match $sync_first_stage [lindex $names $end]]} { incr end -1 }
        if {$end != [llength $names] - 1} {
            set tail [lindex $names $end]
            set names [linsert [lreplace $names $end $end] end $tail]
        }
        lappend chains [list $port $names]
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

set report [open $flow_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain port names
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # The RTL ties each scan output low. The tie cell goes once nothing else
    # reads its net.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    $scan_out connect $net
    puts $report [format "%2d %-8s %4d %s %s" $index $port [llength $names] [lindex $names 0] [lindex $names end]]
    incr index
}
close $report
puts "scan stitch: [llength $chains] chains, [dict size $domains] domains"

# CHECKPOINT
write_db $flow_dir/scan_stitch.odb
write_def $flow_dir/scan_stitch.def
write_verilog -remove_cells $tap_cell $flow_dir/scan_stitch.v
