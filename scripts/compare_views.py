#!/usr/bin/env python3
"""Compare two sets of hand-off views and print the tables of the integration note."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
CLOCKS = ("clk_core", "clk_cfg", "clk_imu")

# Port, clock, arc kind; the kinds are "output" (clock to output), "input" (setup at SS,
# hold at FF) and "reset" (setup at both corners).
PORT_ARCS = [
    ("cfg_rdata", "clk_cfg", "output"),
    ("cfg_arvalid", "clk_cfg", "input"),
    ("cfg_wdata", "clk_cfg", "input"),
    ("imu_ready", "clk_imu", "output"),
    ("imu_valid", "clk_imu", "input"),
    ("imu_data", "clk_imu", "input"),
    ("meas_tready", "clk_core", "output"),
    ("meas_tvalid", "clk_core", "input"),
    ("meas_tdata", "clk_core", "input"),
    ("inc_tvalid", "clk_core", "output"),
    ("inc_tdata", "clk_core", "output"),
    ("inc_tready", "clk_core", "input"),
    ("rst_core_n", "clk_core", "reset"),
]
SCAN_ARCS = [("scan_out", "clk_core", "output"), ("scan_in", "clk_core", "input")]


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []


def parse_liberty(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    pattern = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    position = 0
    while True:
        match = pattern.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                raise SystemExit("{}: cannot parse near {!r}".format(path, rest[:60]))
            break
        position = match.end()
        if match.group(1):
            group = Group(match.group(1), match.group(2).strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1].attributes[match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1].attributes.setdefault(match.group(5), []).append(match.group(6))
        else:
            stack.pop()
    if len(stack) != 1:
        raise SystemExit("{}: unbalanced braces".format(path))
    return root


def pins_of(library):
    cell = next(g for g in library.children[0].children if g.kind == "cell")
    pins = {}
    for group in cell.children:
        if group.kind == "pin":
            pins[group.name] = group
        elif group.kind == "bus":
            for pin in group.children:
                if pin.kind == "pin":
                    pin.attributes.setdefault("direction", group.attributes.get("direction"))
                    pins[pin.name] = pin
    return pins


def first_value(table):
    values = table.attributes.get("values")
    if not values:
        raise SystemExit("table {} has no values".format(table.kind))
    first = values[0].split('"')[1] if '"' in values[0] else values[0]
    return float(first.split(",")[0])


def arcs(pin):
    return [g for g in pin.children if g.kind == "timing"]


def arc_values(pin, related, types, tables):
    found = []
    for arc in arcs(pin):
        if arc.attributes.get("related_pin") != related:
            continue
        if arc.attributes.get("timing_type") not in types:
            continue
        for table in arc.children:
            if table.kind in tables:
                found.append(first_value(table))
    return found


def bits(pins, port):
    return [pin for name, pin in pins.items() if name == port or name.startswith(port + "[")]


def port_figure(pins, port, clock, kind, corner):
    selected = bits(pins, port)
    if not selected:
        raise SystemExit("no pin {}".format(port))
    values = []
    for pin in selected:
        if kind == "output":
            values += arc_values(pin, clock, {"rising_edge"}, {"cell_rise", "cell_fall"})
        elif kind == "reset" or corner == "ss":
            values += arc_values(pin, clock, {"setup_rising", "recovery_rising"},
                                 {"rise_constraint", "fall_constraint"})
        else:
            values += arc_values(pin, clock, {"hold_rising", "removal_rising"},
                                 {"rise_constraint", "fall_constraint"})
    if not values:
        raise SystemExit("no {} arc of {} to {}".format(kind, port, clock))
    if kind == "output" and corner == "ff":
        return min(values)
    return max(values)


def arc_keys(pins):
    keys = []
    for name, pin in pins.items():
        for arc in arcs(pin):
            keys.append((name, arc.attributes.get("related_pin", ""), arc.attributes.get("timing_type", ""),
                         arc.attributes.get("sdf_cond", "")))
    return sorted(keys)


def read_pins_file(path):
    rows = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, edge, layer, position = line.split()
        rows.append((name, edge, layer, float(position)))
    return rows


def lef_size(path):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text())
    if not match:
        raise SystemExit("{}: no SIZE".format(path))
    return float(match.group(1)), float(match.group(2))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, type=Path, help="views of the earlier release")
    parser.add_argument("--new", required=True, type=Path, help="views of this release")
    parser.add_argument("--old-name", default="old")
    parser.add_argument("--new-name", default="new")
    args = parser.parse_args()

    # OUTLINE AND PINS
    old_size, new_size = lef_size(args.old / "srif.lef"), lef_size(args.new / "srif.lef")
    print("outline {} x {} um -> {} x {} um".format(*old_size, *new_size))
    old_pins, new_pins = read_pins_file(args.old / "srif.pins"), read_pins_file(args.new / "srif.pins")
    if [row[0] for row in old_pins] != [row[0] for row in new_pins]:
        print("FAIL pin order differs")
        return 1
    print("pin order identical ({} pins)".format(len(new_pins)))
    shifts = {}
    for old, new in zip(old_pins, new_pins):
        if old[1:3] != new[1:3]:
            print("FAIL {} moves from {} {} to {} {}".format(old[0], old[1], old[2], new[1], new[2]))
            return 1
        shifts.setdefault(old[1], []).append(new[3] - old[3])
    rows = [(edge, len(values), "{:+.3f}".format(min(values)), "{:+.3f}".format(max(values)))
            for edge, values in sorted(shifts.items())]
    print(table(("edge", "pins", "least shift (um)", "largest shift (um)"), rows))

    # LIBERTY
    libraries = {}
    for side, folder in (("old", args.old), ("new", args.new)):
        for corner in CORNERS:
            libraries[side, "func", corner] = pins_of(parse_liberty(folder / "srif_{}.lib".format(corner)))
        for corner in ("ss", "ff"):
            libraries[side, "shift", corner] = pins_of(parse_liberty(folder / "srif_shift_{}.lib".format(corner)))
    for key in [k for k in libraries if k[0] == "old"]:
        old, new = libraries[key], libraries[("new",) + key[1:]]
        same_pins = {n: p.attributes.get("direction") for n, p in old.items()} == \
                    {n: p.attributes.get("direction") for n, p in new.items()}
        same_arcs = arc_keys(old) == arc_keys(new)
        print("{} {}: pins {} ({}), arcs {} ({})".format(key[1], key[2], "identical" if same_pins else "DIFFER",
              len(new), "identical" if same_arcs else "DIFFER", len(arc_keys(new))))

    rows = []
    for clock in CLOCKS:
        for corner in ("ss", "ff"):
            figures = []
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for side in ("old", "new"):
                    pin = libraries[side, "func", corner][clock]
                    values = arc_values(pin, None, {kind}, {"cell_rise"})
                    if not values:
                        raise SystemExit("no {} on {}".format(kind, clock))
                    figures.append("{:.1f}".format(values[0]))
            rows.append((clock, corner.upper(), *figures))
    print(table(("clock", "corner", "min " + args.old_name, "min " + args.new_name,
                 "max " + args.old_name, "max " + args.new_name), rows))

    for side in ("old", "new"):
        pin = libraries[side, "func", "ss"]["clk_core"]
        period = arc_values(pin, "clk_core", {"minimum_period"}, {"rise_constraint"})
        inputs = [(float(p.attributes.get("capacitance", 0)), n) for n, p in libraries[side, "func", "ss"].items()
                  if p.attributes.get("direction") == "input" and not n.startswith("clk_")]
        print("{}: clk_core minimum_period {:.1f} ps, clk_core {:.1f} fF, largest data input {} {:.1f} fF".format(
            side, period[0], float(pin.attributes["capacitance"]), max(inputs)[1], max(inputs)[0]))

    rows = []
    for port, clock, kind in PORT_ARCS + SCAN_ARCS:
        mode = "shift" if (port, clock, kind) in SCAN_ARCS else "func"
        label = {"output": "clock to output", "input": "setup, hold", "reset": "setup"}[kind]
        figures = []
        for corner in ("ss", "ff"):
            for side in ("old", "new"):
                figures.append("{:.1f}".format(port_figure(libraries[side, mode, corner], port, clock, kind, corner)))
        rows.append(("``{}``".format(port), clock, label, *figures))
    print(table(("port", "clock", "arc", "SS " + args.old_name, "SS " + args.new_name,
                 "FF " + args.old_name, "FF " + args.new_name), rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
