import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_counts import netlist_cells  # noqa: E402
from check_floorplan import read_lef_sizes  # noqa: E402

SITE = (0.054, 0.27)
TAP_AREA_PER_ROW = 0.108 * 0.27 * 8   # two end caps and about six taps a row

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--utilization", type=float, default=0.53)
parser.add_argument("--aspect", type=float, default=1.5)
parser.add_argument("--core-space", type=float, default=1.08)
parser.add_argument("--keepout", type=float, default=1.0 / 12.0)
args = parser.parse_args()

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                        if name.startswith(("asap7sc7p5t_28", "fakeram_256"))])
cells = list(netlist_cells(args.netlist))
macro_area = sum(sizes[m][0] * sizes[m][1] for m, n in cells if m.startswith("fakeram"))
cell_area = sum(sizes[m][0] * sizes[m][1] for m, n in cells if m in sizes and not m.startswith("fakeram"))

# Rows first, then sites for the aspect ratio of the die, until the taps settle.
rows = 500
for step in range(5):
    used = cell_area + macro_area + rows * TAP_AREA_PER_ROW
    core = used / args.utilization / (1.0 - args.keepout)
    die_height = math.sqrt(core / args.aspect)
    for attempt in range(20):
        core_height = die_height - 2 * args.core_space
        core_width = args.aspect * die_height - 2 * args.core_space
        die_height *= math.sqrt(core / (core_height * core_width))
    rows = int(round((die_height - 2 * args.core_space) / SITE[1]))
sites = int(round((args.aspect * (rows * SITE[1] + 2 * args.core_space) - 2 * args.core_space) / SITE[0]))
core_width, core_height = sites * SITE[0], rows * SITE[1]
free = core_width * core_height * (1.0 - args.keepout)
print("cells {} with area {:.0f} um2, macros {:.0f} um2, taps about {:.0f} um2".format(
    len(cells), cell_area, macro_area, rows * TAP_AREA_PER_ROW))
print("core_rows {} core_sites {}: core {:.2f} x {:.2f} um, die {:.2f} x {:.2f} um".format(
    rows, sites, core_width, core_height, core_width + 2 * args.core_space, core_height + 2 * args.core_space))
print("utilization of the core less the keep-out {:.1f}%".format(100 * (cell_area + macro_area + rows * TAP_AREA_PER_ROW) / free))
