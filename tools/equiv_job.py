import argparse
import os

LIB_DIR = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
GROUPS = ["SEQ_{}_SS_nldm_220123.lib", "INVBUF_{}_SS_nldm_220122.lib.gz", "SIMPLE_{}_SS_nldm_211120.lib.gz",
          "AO_{}_SS_nldm_211120.lib.gz", "OA_{}_SS_nldm_211120.lib.gz"]

parser = argparse.ArgumentParser()
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--wall", type=int, default=1500)
args = parser.parse_args()

libraries = [os.path.join(LIB_DIR, "asap7sc7p5t_" + group.format(vt)) for vt in ("LVT", "SLVT", "RVT") for group in GROUPS]
libraries += [os.path.join(LIB_DIR, name) for name in ("fakeram_256x128.lib", "fakeram_256x64.lib")]

# Several clocks, so the pulse rule is off and crossings stay unchecked here.
# The scan enable is held low, as in functional operation. All three resets
# are held long enough for the synchronizers' release count, and the RTL's
# x (reads past an end, undriven stubs) may take any value.
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    "verilog_design1_top: 'srif'",
    "verilog_design2_top: 'srif'",
    "liberty_files: [" + ", ".join("'{}'".format(path) for path in libraries) + "]",
    "mode: replace",
    "golden_x: dont_care",
    "reset: {rst_core_n: 0, rst_cfg_n: 0, rst_imu_n: 0}",
    "reset_cycles: 40",
    "coarse_cells: true",
    "clock: ['clk_core', 'clk_cfg', 'clk_imu']",
    "control_rule: off",
    "constants: {scan_en: 0, scan_mode: 0}",
    "hints: ['in/stages']",
    "report_json: 'equiv.json'",
    "threads: {}".format(args.threads),
    "budget_wall_s: {}".format(args.wall),
]
print("\n".join(lines))
