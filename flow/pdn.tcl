source flow/settings.tcl
set_thread_count $threads

read_db $flow_dir/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails follow the rows, which stop short of the keep-out. M5 and M6 cross
# the whole core and the macros, and M8 and M9 carry the SoC's bumps. M6 and
# M8 both run east-west, so they meet only where a strap happens to lie
# under another. The M7 straps cross both and join every pair. The M8 and
# M9 mesh has two straps of each rail between bumps, which spreads a bump's
# current to the cells it does not stand over. Run 11, without M7 and at
# half that mesh, dropped 5.1% on each rail; trials with either change
# alone dropped 3.1% and 2.8% on VSS, and with both 1.3%.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach {layer values} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $mesh_m8 M9 $mesh_m9] {
    lassign $values width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules of the kit, so
# the cut pitch is widened on every connection.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m8
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m6_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRIDS
# The SRAM supply pins are M4 bars across the macro, reached by the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKPOINT
write_db $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
