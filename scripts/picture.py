import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def, read_lef_sizes, read_settings  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=720)
args = parser.parse_args()

settings = read_settings(args.settings)
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
sizes = read_lef_sizes([os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                        if name.startswith(("asap7sc7p5t_28", "fakeram_256"))])
placed = Def(args.def_file)

# SHAPES
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("srif")
layers = {name: layout.layer(index, 0) for index, name in enumerate(("die", "keepout", "cells", "flops", "macros", "pins"))}


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


die = placed.die
top.shapes(layers["die"]).insert(box(*die))
width, height = die[2] - die[0], die[3] - die[1]
keepout = (die[2] - width * float(settings["keepout_width_share"]), die[3] - height * float(settings["keepout_height_share"]))
top.shapes(layers["keepout"]).insert(box(keepout[0], keepout[1], die[2], die[3]))
for name, (master, location) in placed.components.items():
    if location is None or master not in sizes or master.startswith("TAPCELL"):
        continue
    size_x, size_y = sizes[master]
    kind = "macros" if master.startswith("fakeram") else "flops" if master.startswith(("SDF", "DFF")) else "cells"
    top.shapes(layers[kind]).insert(box(location[0], location[1], location[0] + size_x, location[1] + size_y))
for name, (layer, x, y) in placed.pins.items():
    if name not in ("VDD", "VSS"):
        top.shapes(layers["pins"]).insert(box(x - 0.6, y - 0.6, x + 0.6, y + 0.6))

# VIEW
# The view reads the shapes back from a scratch file beside the picture.
scratch = args.out + ".oas"
layout.write(scratch)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
view.max_hier()
colours = [0x000000, 0xd04040, 0x9db8d8, 0x3c6ea8, 0x4a9a4a, 0xe08000]
patterns = [1, 5, 0, 0, 0, 0]
for node in view.each_layer():
    number = int(node.source.split("/")[0])
    node.fill_color = colours[number]
    node.frame_color = colours[number]
    node.dither_pattern = patterns[number]
view.zoom_fit()
view.save_image(args.out, args.width, int(args.width * height / width) + 20)
os.remove(scratch)
