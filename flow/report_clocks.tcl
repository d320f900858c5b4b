source flow/settings.tcl
set_thread_count $threads

# CORNER
set corner $::env(CORNER)
switch $corner {
    ss { set corner_libs $lib_files }
    ff { set corner_libs $fast_lib_files }
    default { error "CORNER is ss or ff, not $corner" }
}
foreach lib $corner_libs { read_liberty $lib }
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db $flow_dir/$stage.odb
source flow/rc.tcl

# PARASITICS
# The routed design is timed on its extracted wires. An unrouted one gets
# placement estimates, so that a stage without a tree can be judged too.
if {[file exists $flow_dir/$stage.spef]} {
    read_spef $flow_dir/$stage.spef
} else {
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# SINKS
# Each register's and macro's clock pin, at the middle of its early and late
# arrival, so that the derates and clk_cfg's source window cancel out.
set block [ord::get_db_block]
set sinks {}
foreach clock {clk_core clk_cfg clk_imu} {
    dict set sinks $clock registers [all_registers -clock [get_clocks $clock] -clock_pins]
    dict set sinks $clock macros {}
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { error "macro [$inst getName] has [llength $clocks] clocks at its clock pin" }
    set clock [get_name [lindex $clocks 0]]
    dict set sinks $clock macros [concat [dict get $sinks $clock macros] [list $pin]]
}

proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "no rising arrival at [get_full_name $pin]"
    }
    expr {($late + $early) / 2.0}
}

# TABLE
set report_dir $flow_dir/reports
file mkdir $report_dir
set out [open $report_dir/clocks_${stage}_$corner.txt w]
set lines [list [format "%-9s %-9s %6s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps skew_ps]]
set means {}
set skews {}
foreach clock {clk_core clk_cfg clk_imu} {
    set all {}
    foreach kind {registers macros} {
        set times [lmap pin [dict get $sinks $clock $kind] { arrival $pin }]
        if {![llength $times]} {
            if {$kind eq "registers"} { error "$clock reaches no register" }
            continue
        }
        lappend all {*}$times
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend lines [format "%-9s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $times] $low $mean $high [expr {$high - $low}]]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    dict set means $clock [expr {[tcl::mathop::+ {*}[lmap pin [dict get $sinks $clock registers] { arrival $pin }]] \
                                 / [llength [dict get $sinks $clock registers]]}]
    dict set skews $clock [expr {$high - $low}]
    lappend lines [format "%-9s %-9s %6d %9.1f %9s %9.1f %9.1f" $clock all [llength $all] $low "" $high [expr {$high - $low}]]
}
foreach line $lines {
    puts $line
    puts $out $line
}

# LIMITS
# The tree is built to 25 ps of skew on estimates, and routed wires have
# doubled that. Beyond 60 ps, about 5% of the core period, a branch is
# broken or a macro hangs on the wrong leaf. clk_cfg must stay near clk_core, since the two cross as one clock,
# and clk_imu near both, since one tester clock drives all three in shift.
set max_skew 60.0
set max_gap {clk_cfg 20.0 clk_imu 40.0}
set misses {}
if {[llength [dict get $sinks clk_core macros]] != 8} {
    lappend misses "clk_core clocks [llength [dict get $sinks clk_core macros]] macros, not 8"
}
dict for {clock skew} $skews {
    if {$skew > $max_skew} { lappend misses [format "%s skew %.1f ps over %.1f" $clock $skew $max_skew] }
}
dict for {clock bound} $max_gap {
    set gap [expr {[dict get $means $clock] - [dict get $means clk_core]}]
    set line [format "%s mean register arrival %+.1f ps from clk_core's" $clock $gap]
    puts $line
    puts $out $line
    if {abs($gap) > $bound} { lappend misses "$line, over $bound" }
}
foreach miss $misses {
    puts "MISS $miss"
    puts $out "MISS $miss"
}
close $out
if {[llength $misses]} { error "[llength $misses] clock misses at $corner" }
puts "clock report at $corner: no misses"
