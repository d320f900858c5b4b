source flow/settings.tcl
set_thread_count $threads

set release_dir [expr {[info exists ::env(RELEASE_DIR)] ? $::env(RELEASE_DIR) : "build/kit_release"}]
source $release_dir/release.tcl
set release_rules $release_dir/rcx_patterns.rules
set report_dir $flow_dir/reports
file mkdir $report_dir

define_corners slow fast
foreach lib $lib_files { read_liberty -corner slow $lib }
foreach lib $fast_lib_files { read_liberty -corner fast $lib }

# PLACEMENT SNAPSHOT
proc eco_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# LEGALIZING
# Cells that kept their master and place are LOCKED while the legalizer runs,
# so that only new, resized and remapped cells move, and are PLACED again
# afterwards. Every net on a cell that changed or moved loses its wires, so
# that the router connects it afresh rather than to the old pin shapes.
proc eco_legalize {before} {
    set block [ord::get_db_block]
    set locked {}
    set changed 0
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
            continue
        }
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr changed
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set moved 0
    set kept_moved 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name]} {
            set then [dict get $before $name]
            if {$then eq $now} continue
            if {[lrange $then 1 end] ne [lrange $now 1 end]} {
                incr moved
                if {[lindex $then 0] eq [lindex $now 0]} { incr kept_moved }
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    set removed 0
    dict for {name place} $before {
        if {[$block findInst $name] eq "NULL"} { incr removed }
    }
    set rewired 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    return [dict create changed $changed added $added removed $removed moved $moved kept_moved $kept_moved \
        rewired $rewired]
}

# DETAILED ROUTING
# The router can stop on a pin that it finds no access to (DRT-1231), on nets
# that the ECO did not touch. Such a run is repeated once with every signal
# wire removed and the global routes kept.
proc eco_detailed_route {report} {
    set options [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1]
    if {![catch {detailed_route {*}$options} message]} return
    if {![string match "*DRT-1231*" $message]} { error $message }
    puts "detailed route stopped on DRT-1231, routing every signal net again"
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route {*}$options
}

# ROUTED TIMING
# Each corner takes its own copy of the extracted wires.
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::release_rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

