source flow/rc.tcl

# RELEASE RC
# Sourced after read_db, since the layers come with the database.
# set_wire_rc copies a layer's values when it runs, so the clock estimate on
# M5 is taken again once the raised values are in.
source $release_dir/layer_rc.tcl
set_wire_rc -clock -layer M5
