source flow/eco_common.tcl
read_db $flow_dir/final.odb
source flow/eco_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $release_banned]

set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers
set before [eco_places]
global_route -start_incremental

# SWAPS
# Banned drives take the nearest allowed drive of the same cell, and SLVT
# flops their LVT twin. Pins keep their names, so connections stay.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $release_swaps $master]} continue
    set target [$db findMaster [dict get $release_swaps $master]]
    if {$target eq "NULL" || ![$inst swapMaster $target]} {
        error "cannot swap [$inst getName] from $master"
    }
    incr swapped
}

# REMAPS
# A family that exists only at banned drives is rebuilt from allowed cells.
# The first cell keeps the instance's name, further cells and inner nets are
# named after it, and all stand where it stood until legalized. A cell whose
# output would drive nothing is left out.
set remapped 0
set remap_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $release_remaps $master]} continue
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set pins [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set index 0
    foreach step [dict get $release_remaps $master] {
        lassign $step cell_name connections
        set output [lindex $connections end]
        if {[string index $output 0] ne "@" && ![dict exists $pins $output]} continue
        set cell_master [$db findMaster $cell_name]
        if {$cell_master eq "NULL"} { error "no master $cell_name for $name" }
        set cell_inst_name [expr {$index == 0 ? $name : "${name}_eco$index"}]
        set cell_inst [odb::dbInst_create $block $cell_master $cell_inst_name]
        $cell_inst setOrient $orient
        $cell_inst setLocation {*}$location
        $cell_inst setPlacementStatus PLACED
        foreach {pin source} $connections {
            if {[string index $source 0] eq "@"} {
                set net_name "${name}_eco_n[string range $source 1 end]"
                set net [$block findNet $net_name]
                if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
            } elseif {[dict exists $pins $source]} {
                set net [dict get $pins $source]
            } else {
                continue
            }
            [$cell_inst findITerm $pin] connect $net
        }
        incr index
        incr remap_cells
    }
    incr remapped
}
global_connect

# LEGALIZING
set changes [eco_legalize $before]
global_route -end_incremental

# DETAILED ROUTING
eco_detailed_route $report_dir/eco_swap_drc.rpt

set channel [open $report_dir/eco_swap.txt w]
puts $channel "swapped $swapped"
puts $channel "remapped $remapped"
puts $channel "remap_cells $remap_cells"
dict for {key value} $changes { puts $channel "$key $value" }
close $channel
puts "swapped $swapped, remapped $remapped into $remap_cells cells, $changes"

# CHECKPOINT
write_db $flow_dir/eco_swap.odb
