import argparse
import re
import sys

EDGES = "NESW"
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SKIPPED = {"DIRECTION": 1, "USE": 1, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1}

parser = argparse.ArgumentParser(
    description="Write the pin order of a block from its DEF: one line a signal pin with its name, "
                "edge (N, E, S or W), layer and the position of its centre along that edge in um, "
                "counted from the die's west edge on N and S and from its south edge on E and W. "
                "Lines are sorted by edge (N, E, S, W) and position.")
parser.add_argument("def_file")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit("{}: {}".format(args.def_file, message))


def place(box, origin, orientation):
    """Rectangle of a pin shape, relative to the pin, moved to where the pin is placed."""
    x1, y1, x2, y2 = box
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1),
        "E": (y1, -x2, y2, -x1), "W": (-y2, x1, -y1, x2),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1),
    }[orientation]
    return (turned[0] + origin[0], turned[1] + origin[1], turned[2] + origin[0], turned[3] + origin[1])


# DEF
text = open(args.def_file).read()
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
if not units or not die or not section:
    fail("no UNITS, rectangular DIEAREA or PINS section")
scale = float(units.group(1))
die_box = tuple(int(value) for value in die.groups())

# PINS
pins = []
for statement in section.group(2).split(";"):
    tokens = re.findall(r"[()]|[^\s()]+", statement)
    if not tokens:
        continue
    if tokens[0] != "-" or len(tokens) < 2:
        fail("cannot read pin statement: {}".format(" ".join(tokens[:8])))
    pin = {"name": tokens[1].replace("\\", ""), "use": "SIGNAL", "ports": []}
    shapes = []
    position = 2
    while position < len(tokens):
        word = tokens[position]
        if word == "+":
            position += 1
            continue
        if word == "NET":
            position += 2
        elif word == "SPECIAL":
            position += 1
        elif word in SKIPPED:
            if word == "USE":
                pin["use"] = tokens[position + 1]
            position += 1 + SKIPPED[word]
        elif word == "PORT":
            if shapes:
                fail("pin {} has shapes before its first PORT".format(pin["name"]))
            position += 1
        elif word == "LAYER":
            layer = tokens[position + 1]
            position += 2
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            if tokens[position] != "(" or tokens[position + 3] != ")" or tokens[position + 4] != "(" \
                    or tokens[position + 7] != ")":
                fail("cannot read the shape of pin {}".format(pin["name"]))
            box = (int(tokens[position + 1]), int(tokens[position + 2]),
                   int(tokens[position + 5]), int(tokens[position + 6]))
            shapes.append((layer, box))
            position += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            if tokens[position + 1] != "(" or tokens[position + 4] != ")" or tokens[position + 5] not in ORIENTATIONS:
                fail("cannot read the location of pin {}".format(pin["name"]))
            origin = (int(tokens[position + 2]), int(tokens[position + 3]))
            pin["ports"].append([(layer, place(box, origin, tokens[position + 5])) for layer, box in shapes])
            shapes = []
            position += 6
        else:
            fail("pin {}: cannot read '{}'".format(pin["name"], word))
    if shapes:
        fail("pin {} has shapes but no location".format(pin["name"]))
    pins.append(pin)

if len(pins) != int(section.group(1)):
    fail("PINS gives {} pins, the section holds {}".format(section.group(1), len(pins)))

# EDGES
# Supply pins are straps over the whole block, not edge pins, so they are
# left out by their USE.
rows = []
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if len(pin["ports"]) != 1 or not pin["ports"][0]:
        fail("pin {} has {} placed ports, not one".format(pin["name"], len(pin["ports"])))
    shapes = pin["ports"][0]
    x1 = min(box[0] for _, box in shapes)
    y1 = min(box[1] for _, box in shapes)
    x2 = max(box[2] for _, box in shapes)
    y2 = max(box[3] for _, box in shapes)
    touched = [edge for edge, on in zip(EDGES, (y2 == die_box[3], x2 == die_box[2], y1 == die_box[1],
                                                 x1 == die_box[0])) if on]
    if len(touched) != 1:
        fail("pin {} at ({} {}) ({} {}) touches {} die edges".format(pin["name"], x1, y1, x2, y2,
                                                                     len(touched) or "no"))
    edge = touched[0]
    if edge in "NS":
        along = ((x1 + x2) / 2 - die_box[0]) / scale
    else:
        along = ((y1 + y2) / 2 - die_box[1]) / scale
    layers = ",".join(sorted({layer for layer, _ in shapes}))
    rows.append((EDGES.index(edge), along, pin["name"], edge, layers))

if not rows:
    fail("no signal pins")

rows.sort()
with open(args.out, "w") as out:
    out.write("# pin edge layer position_um\n")
    for _, along, name, edge, layers in rows:
        out.write("{} {} {} {:.3f}\n".format(name, edge, layers, along))
counts = {edge: sum(1 for row in rows if row[3] == edge) for edge in EDGES}
print("{}: {} pins ({})".format(args.out, len(rows), ", ".join("{} {}".format(edge, counts[edge]) for edge in EDGES)))
