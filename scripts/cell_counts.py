import argparse
import collections
import re

UNITS = ["u_imu_link", "u_preint", "u_ingest", "u_boundary", "u_backsub", "u_sequencer", "u_cfg"]
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def unit_of(name):
    name = name.replace("\\", "")
    match = re.match(r"gen_cells\[(\d+)\]\.u_cell", name)
    if match:
        return "gen_cells[{}].u_cell".format(match.group(1))
    head = name.split(".")[0]
    if head.startswith("u_rst_"):
        return "reset synchronizers"
    return head if head in UNITS else "top and glue"


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return FLAVOURS[match.group(1)] if match else "macro"


def netlist_cells(path):
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        yield master, name


def def_cells(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        name, master = match.groups()
        yield master, name


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    args = parser.parse_args()

    cells = list(netlist_cells(args.netlist) if args.netlist else def_cells(args.def_file))
    logic = [(master, name) for master, name in cells if not PHYSICAL.match(master)]

    # UNITS
    units = collections.Counter(unit_of(name) for master, name in logic if flavour_of(master) != "macro")
    flops = collections.Counter(unit_of(name) for master, name in logic if re.match(r"(DFF|SDF|ASYNC)", master))
    print("{:24s} {:>8s} {:>8s}".format("unit", "cells", "flops"))
    for unit in sorted(units):
        print("{:24s} {:8d} {:8d}".format(unit, units[unit], flops[unit]))
    print("{:24s} {:8d} {:8d}".format("total", sum(units.values()), sum(flops.values())))

    # FLAVOURS
    flavours = collections.Counter(flavour_of(master) for master, name in logic)
    standard = sum(count for flavour, count in flavours.items() if flavour != "macro")
    print()
    for flavour in ("LVT", "SLVT", "RVT", "macro"):
        share = 100.0 * flavours[flavour] / standard if flavour != "macro" and standard else 0.0
        print("{:8s} {:8d} {:6.1f}%".format(flavour, flavours[flavour], share))
    physical = len(cells) - len(logic)
    print("taps and fill {:d} (not counted above)".format(physical))


if __name__ == "__main__":
    main()
