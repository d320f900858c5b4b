source flow/settings.tcl
set_thread_count $threads

foreach lib $lib_files { read_liberty $lib }
set stage $::env(STAGE)
read_db $flow_dir/$stage.odb

set report_dir $flow_dir/reports
file mkdir $report_dir
set faults {}

# CONSTRAINTS
# One mode a run. Names that match nothing are caught in the log of this
# run. Every gap that check_setup finds is a fault, but for the asynchronous
# reset inputs, which carry a bound and no input delay in functional mode.
set mode $::env(MODE)
set sdc_file constraints/$mode.sdc
if {[info exists ::env(SDC_FILE)]} { set sdc_file $::env(SDC_FILE) }
read_sdc $sdc_file
set file $report_dir/${stage}_${mode}_check_setup.txt
check_setup -verbose > $file

set channel [open $file]
set heading ""
foreach line [split [read $channel] "\n"] {
    if {[string match "Warning:*" $line]} {
        set heading $line
        if {![string match "*missing set_input_delay*" $heading]} { lappend faults "$mode: $heading" }
    } elseif {[string trim $line] ne "" && [string match "*missing set_input_delay*" $heading]} {
        if {[string trim $line] ni $async_inputs} { lappend faults "$mode: input [string trim $line] has no delay" }
    }
}
close $channel

# MACROS
# Every macro is placed, fixed or firm, inside the core, clear of the
# keep-out and of every other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set keepout [lindex [$block getBlockages] 0]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend faults "$name lies outside the core" }
    if {$keepout ne ""} {
        set area [$keepout getBBox]
        if {[$box xMax] > [$area xMin] && [$box yMax] > [$area yMin]} { lappend faults "$name reaches into the keep-out" }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set rect [$other getBBox]
        if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] &&
            [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} { lappend faults "$name overlaps [$other getName]" }
    }
}

# SUPPLIES
# Every supply pin of every instance is on its net, and both nets pass the
# grid check. Before legalizing, cells stand off their rails, so only the
# grid itself is checked there.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr open_pins }
    }
}
if {$open_pins} { lappend faults "$open_pins supply pins are not connected" }
set grid_options [expr {$stage eq "place_detail" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file $report_dir/${stage}_$net.rpt} message]} {
        lappend faults "$net grid: $message"
    }
}

# VERDICT
foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} { error "[llength $faults] faults in $stage ($mode)" }
puts "check of $stage ($mode): [llength $macros] macros, no faults"
