import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# CONSTRAINTS
# One file drops the measurement input and increment output budgets, the
# other misspells a port and is otherwise whole.
text = open("constraints/func.sdc").read()
unbudgeted = text
for line in ("set_input_delay {*}$outside -max 445 $meas_in", "set_input_delay {*}$outside -min 0 $meas_in",
             "set_output_delay {*}$outside -max 610 $inc_out", "set_output_delay {*}$outside -min 0 $inc_out"):
    unbudgeted = unbudgeted.replace(line + "\n", "")
open(os.path.join(args.out, "func_unbudgeted.sdc"), "w").write(unbudgeted)
misspelt = text.replace("[get_ports inc_tready]", "[get_ports inc_tready_n]")
open(os.path.join(args.out, "func_misspelt.sdc"), "w").write(misspelt)

# MACRO IN THE KEEP-OUT
script = """source flow/settings.tcl
read_db $flow_dir/scan_stitch.odb
set block [ord::get_db_block]
set area [[lindex [$block getBlockages] 0] getBBox]
foreach inst [$block getInsts] {
    if {[string match {gen_cells*3*.u_cell.u_bank.u_macro} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$area xMin] + 2000}] [expr {[$area yMin] + 2000}]
        $inst setPlacementStatus FIRM
    }
}
write_db $flow_dir/stage_bad.odb
"""
open(os.path.join(args.out, "move_bank.tcl"), "w").write(script)
