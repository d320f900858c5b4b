#!/usr/bin/env python3
"""Hold the hand-off views to the routed layout's pins.

The abstract's outline and pin shapes must equal the DEF's, and the Liberty
files, the netlist and the pin order file must name the same signal pins with
the same directions and layers.
"""
import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


class ViewError(Exception):
    pass


# DEF

def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ViewError(f"{path}: UNITS, DIEAREA or PINS not found")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    pins = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        name = re.match(r"- (\S+) ", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        if not (name and direction):
            raise ViewError(f"{path}: pin statement not understood: {statement[:80]}")
        shapes = set()
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise ViewError(f"{path}: pin {name.group(1)} has an unplaced port")
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENTATIONS:
                raise ViewError(f"{path}: pin {name.group(1)} has orientation {orient}")
            turn = ORIENTATIONS[orient]
            layers = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not layers:
                raise ViewError(f"{path}: pin {name.group(1)} has a port without a shape")
            for layer, *corners in layers:
                ax, ay = turn(int(corners[0]), int(corners[1]))
                bx, by = turn(int(corners[2]), int(corners[3]))
                shapes.add((layer, min(ax, bx) + px, min(ay, by) + py, max(ax, bx) + px, max(ay, by) + py))
        pins[name.group(1)] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                               "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise ViewError(f"{path}: PINS says {section.group(1)}, {len(pins)} read")
    return scale, (x1 - x0, y1 - y0), pins


# LEF

def read_lef(path, macro, scale):
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not body:
        raise ViewError(f"{path}: MACRO {macro} not found")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body.group(1), re.M)
    if not size:
        raise ViewError(f"{path}: SIZE not found")
    dbu = lambda value: round(float(value) * scale)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body.group(1), re.M | re.S):
        name, block = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", block)
        if not direction:
            raise ViewError(f"{path}: pin {name} has no DIRECTION")
        shapes = set()
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise ViewError(f"{path}: pin {name}: RECT not understood: {line.strip()}")
                values = [dbu(v) for v in words[-5:-1]] if words[1] == "MASK" else [dbu(v) for v in words[1:5]]
                shapes.add((layer, min(values[0], values[2]), min(values[1], values[3]),
                            max(values[0], values[2]), max(values[1], values[3])))
            elif words[:1] in (["POLYGON"], ["PATH"]):
                raise ViewError(f"{path}: pin {name} has a {words[0]}, which this check does not read")
        if not shapes:
            raise ViewError(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1), "shapes": shapes}
    if not pins:
        raise ViewError(f"{path}: no PIN read")
    return (dbu(size.group(1)), dbu(size.group(2))), pins


# LIBERTY AND NETLIST

def read_liberty(path):
    text = open(path).read()
    pins = {}
    position = 0
    pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', re.M)
    for match in pattern.finditer(text):
        following = text[match.end():match.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", following)
        if not direction:
            raise ViewError(f"{path}: pin {match.group(1)} has no direction next to it")
        pins[match.group(1)] = direction.group(1).upper()
        position = match.end()
    if not pins or position == 0:
        raise ViewError(f"{path}: no pin read")
    return pins


def read_netlist(path, module):
    text = open(path).read()
    header = re.search(rf"^module {re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise ViewError(f"{path}: module {module} not found")
    pins = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                             header.group(2), re.M):
        kind, high, low, names = match.groups()
        for name in (n.strip() for n in names.split(",")):
            if high is None:
                pins[name] = kind.upper()
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                pins[f"{name}[{bit}]"] = kind.upper()
    if not pins:
        raise ViewError(f"{path}: no port of {module} read")
    return pins


def read_pin_order(path):
    pins = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 4:
            raise ViewError(f"{path}: line not understood: {line.strip()}")
        pins[words[0]] = words[2]
    return pins


# COMPARISON

def compare_names(label, expected, found, problems):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    if missing:
        problems.append(f"{label}: {len(missing)} pins missing ({', '.join(missing[:5])})")
    if extra:
        problems.append(f"{label}: {len(extra)} pins not in the layout ({', '.join(extra[:5])})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--top", default="srif")
    args = parser.parse_args()

    problems = []
    try:
        scale, die, layout = read_def(args.def_file)
        size, abstract = read_lef(args.lef, args.top, scale)
        signals = {name: pin for name, pin in layout.items() if pin["use"] not in ("POWER", "GROUND")}

        if size != die:
            problems.append(f"LEF size {size} differs from the die {die}")
        compare_names("LEF", layout, abstract, problems)
        for name in sorted(set(layout) & set(abstract)):
            if abstract[name]["direction"] != layout[name]["direction"]:
                problems.append(f"LEF pin {name}: direction {abstract[name]['direction']}, "
                                f"layout {layout[name]['direction']}")
            if abstract[name]["shapes"] != layout[name]["shapes"]:
                moved = sorted(abstract[name]["shapes"] ^ layout[name]["shapes"])[:2]
                problems.append(f"LEF pin {name}: shapes differ from the layout ({moved})")

        for lib in args.lib:
            liberty = read_liberty(lib)
            compare_names(lib, signals, liberty, problems)
            for name in sorted(set(signals) & set(liberty)):
                if liberty[name] != signals[name]["direction"]:
                    problems.append(f"{lib} pin {name}: direction {liberty[name]}")

        netlist = read_netlist(args.netlist, args.top)
        compare_names("netlist", signals, netlist, problems)
        for name in sorted(set(signals) & set(netlist)):
            if netlist[name] != signals[name]["direction"]:
                problems.append(f"netlist port {name}: direction {netlist[name]}")

        order = read_pin_order(args.pins)
        compare_names("pin order", signals, order, problems)
        for name in sorted(set(signals) & set(order)):
            layers = {shape[0] for shape in signals[name]["shapes"]}
            if order[name] not in layers:
                problems.append(f"pin order {name}: layer {order[name]}, layout {sorted(layers)}")
    except (OSError, ViewError) as error:
        print(f"views: FAIL, {error}")
        return 1

    for problem in problems[:40]:
        print(problem)
    if problems:
        print(f"views: FAIL, {len(problems)} differences")
        return 1
    print(f"views: PASS, {len(layout)} pins in the LEF, {len(signals)} signal pins in "
          f"{len(args.lib)} Liberty files, the netlist and the pin order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
