import argparse
import glob
import gzip
import itertools
import os
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LIBERTY_GROUPS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
BANNED_DRIVES = {"xp33", "xp5"}
SCALED_LAYERS = [2, 3, 4, 5]
MASTER = re.compile(r"^(?P<family>[A-Za-z0-9]+?)(?P<drive>x\d*(?:p\d+)?)?(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<flavour>SL|L|R)$")


class KitError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def one_file(pattern):
    found = sorted(glob.glob(pattern))
    if len(found) != 1:
        raise KitError("expected one file for {}, found {}".format(pattern, len(found)))
    return found[0]


def split_master(name):
    match = MASTER.match(name)
    if not match:
        return None
    drive = match.group("drive") or ""
    if drive and drive.startswith("x") and not re.search(r"\d", drive):
        return None
    return match.group("family"), drive, match.group("variant"), match.group("flavour")


def drive_value(drive):
    match = re.match(r"^x(\d*)(?:p(\d+))?$", drive)
    if not match:
        raise KitError("cannot read the drive " + repr(drive))
    whole = int(match.group(1)) if match.group(1) else 0
    part = float("0." + match.group(2)) if match.group(2) else 0.0
    return whole + part


# LEF
def read_lef(path):
    macros = {}
    current = None
    pin = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                if current is not None:
                    raise KitError("{}:{}: MACRO {} opens inside {}".format(path, number, words[1], current))
                current = words[1]
                macros[current] = {"class": None, "size": None, "pins": {}}
            elif current is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                record = macros[current]
                if record["class"] is None or record["size"] is None:
                    raise KitError("{}:{}: MACRO {} has no CLASS or SIZE".format(path, number, current))
                current = None
            elif words[0] == "CLASS" and pin is None and macros[current]["class"] is None:
                macros[current]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                try:
                    macros[current]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise KitError("{}:{}: unreadable SIZE".format(path, number))
            elif words[0] == "PIN":
                pin = words[1]
                macros[current]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macros[current]["pins"][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    if current is not None:
        raise KitError("{}: MACRO {} has no END".format(path, current))
    if not macros:
        raise KitError("{}: no MACRO found".format(path))
    return macros


# LIBERTY
def liberty_lines(path):
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return text.split("\n")


def read_liberty(path):
    cells = {}
    depth = 0
    cell = None
    cell_depth = None
    pin = None
    pin_depth = None
    for number, line in enumerate(liberty_lines(path), 1):
        stripped = line.strip()
        opened = stripped.count("{")
        closed = stripped.count("}")
        match = re.match(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
        if match:
            group, name = match.groups()
            if group == "cell":
                if cell is not None:
                    raise KitError("{}:{}: cell {} opens inside {}".format(path, number, name, cell))
                cell = name
                cell_depth = depth + 1
                cells[cell] = {"area": None, "pins": {}, "kind": "logic"}
            elif cell is not None and group == "pin" and pin is None:
                pin = name
                pin_depth = depth + 1
                cells[cell]["pins"][pin] = {"direction": None, "function": None}
            elif cell is not None and group in ("ff", "latch", "statetable"):
                if cells[cell]["kind"] == "logic":
                    cells[cell]["kind"] = {"ff": "flop", "latch": "latch", "statetable": "latch"}[group]
        elif cell is not None:
            attribute = re.match(r"^(\w+)\s*:\s*(.+?)\s*;?\s*$", stripped)
            if attribute:
                key, value = attribute.groups()
                value = value.strip().strip('"')
                if key == "area" and depth == cell_depth:
                    try:
                        cells[cell]["area"] = float(value)
                    except ValueError:
                        raise KitError("{}:{}: unreadable area of {}".format(path, number, cell))
                elif key == "clock_gating_integrated_cell":
                    cells[cell]["kind"] = "clock gate"
                elif pin is not None and depth == pin_depth and key in ("direction", "function"):
                    cells[cell]["pins"][pin][key] = value
        depth += opened - closed
        if depth < 0:
            raise KitError("{}:{}: unbalanced braces".format(path, number))
        if pin is not None and depth < pin_depth:
            pin = None
        if cell is not None and depth < cell_depth:
            if cells[cell]["area"] is None:
                raise KitError("{}: cell {} has no area".format(path, cell))
            cell = None
    if depth != 0:
        raise KitError("{}: braces do not close at the end".format(path))
    if not cells:
        raise KitError("{}: no cell found".format(path))
    return cells


# BOOLEAN FUNCTIONS
class Expression:
    """Truth tables of Liberty functions as integers, one bit a row."""

    def __init__(self, text, variables):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
        self.position = 0
        self.variables = variables
        self.rows = 1 << len(variables)
        self.full = (1 << self.rows) - 1

    def variable(self, name):
        if name not in self.variables:
            raise KitError("function names an unknown pin " + name)
        index = self.variables.index(name)
        return sum(1 << row for row in range(self.rows) if row >> index & 1)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        value = self.parse_or()
        if self.peek() is not None:
            raise KitError("unparsed token " + self.peek())
        return value

    def parse_or(self):
        value = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.take()
            value |= self.parse_xor()
        return value

    def parse_xor(self):
        value = self.parse_and()
        while self.peek() == "^":
            self.take()
            value ^= self.parse_and()
        return value

    def parse_and(self):
        value = self.parse_unary()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            value &= self.parse_unary()
        return value

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            value = self.full ^ self.parse_unary()
        else:
            value = self.parse_atom()
        while self.peek() == "'":
            self.take()
            value = self.full ^ value
        return value

    def parse_atom(self):
        token = self.take()
        if token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise KitError("unbalanced parentheses")
            return value
        if token == "0":
            return 0
        if token == "1":
            return self.full
        if token is None or not re.match(r"^[A-Za-z_]", token):
            raise KitError("unexpected token {}".format(token))
        return self.variable(token)


def truth_table(function, variables):
    return Expression(function, variables).parse()


def substitute(table, inputs, sources, variables):
    """Table of a cell whose input i is driven by sources[i], itself a table over variables."""
    rows = 1 << len(variables)
    result = 0
    for row in range(rows):
        index = 0
        for position, source in enumerate(sources):
            if source >> row & 1:
                index |= 1 << position
        if table >> index & 1:
            result |= 1 << row
    return result


# CELL LIBRARY
def load_kit(platform, flavours):
    cells = {}
    for flavour in flavours:
        lef = one_file(os.path.join(platform, "lef", "asap7sc7p5t_28_{}_1x_*.lef".format(flavour)))
        macros = read_lef(lef)
        liberty = {}
        for group in LIBERTY_GROUPS:
            pattern = "asap7sc7p5t_{}_{}_SS_nldm_*.lib*".format(group, FLAVOURS[flavour])
            liberty.update(read_liberty(one_file(os.path.join(platform, "lib", "NLDM", pattern))))
        for name, macro in macros.items():
            if not name.endswith("_ASAP7_75t_" + flavour):
                raise KitError("{}: {} is not of flavour {}".format(lef, name, flavour))
            record = {"name": name, "class": macro["class"], "width": macro["size"][0], "flavour": flavour,
                      "lef_pins": macro["pins"], "liberty": liberty.get(name)}
            physical = macro["class"] != "CORE"
            if record["liberty"] is None and not physical:
                raise KitError("{} is in {} but in no Liberty file of {}".format(name, lef, FLAVOURS[flavour]))
            parts = split_master(name)
            if parts is None and not physical:
                raise KitError("cannot read the drive of " + name)
            record["parts"] = parts
            cells[name] = record
        for name in liberty:
            if name not in macros:
                raise KitError("{} is in Liberty but not in {}".format(name, lef))
    return cells


def ports(cell):
    pins = cell["liberty"]["pins"]
    inputs = sorted(pin for pin, info in pins.items() if info["direction"] == "input")
    outputs = sorted(pin for pin, info in pins.items() if info["direction"] == "output")
    return inputs, outputs


def is_banned(cell):
    parts = cell["parts"]
    if cell["class"] != "CORE" or parts is None:
        return False
    family, drive, variant, flavour = parts
    if drive in BANNED_DRIVES and not variant:
        return True
    return flavour == "SL" and cell["liberty"]["kind"] != "logic"


# SWAPS
def nearest_drive(cell, cells, banned):
    family, drive, variant, flavour = cell["parts"]
    if cell["liberty"]["kind"] != "logic" and flavour == "SL":
        twin = cell["name"][:-len("SL")] + "L"
        if twin not in cells or twin in banned:
            raise KitError("{} has no allowed LVT twin".format(cell["name"]))
        return twin
    value = drive_value(drive)
    choices = []
    for other in cells.values():
        if other["name"] in banned or other["parts"] is None or other["class"] != "CORE":
            continue
        if other["parts"][0] == family and other["parts"][2] == variant and other["parts"][3] == flavour:
            choices.append((abs(drive_value(other["parts"][1]) - value), -drive_value(other["parts"][1]), other["name"]))
    if not choices:
        return None
    choice = min(choices)[2]
    if sorted(cells[choice]["liberty"]["pins"]) != sorted(cell["liberty"]["pins"]):
        raise KitError("{} and {} differ in pins".format(cell["name"], choice))
    return choice


# REMAPS
def letters(pin):
    return re.match(r"^[A-Za-z]+", pin).group(0)


def pin_maps(cell_inputs, targets, cover):
    """Maps of a cell's inputs onto target pins of the same letter, covering every pin in cover."""
    options = []
    for pin in cell_inputs:
        choices = [target for target in targets if letters(target) == letters(pin)]
        if not choices:
            return
        options.append(choices)
    count = 1
    for choices in options:
        count *= len(choices)
    if count > 20000:
        return
    for chosen in itertools.product(*options):
        if cover <= set(chosen):
            yield dict(zip(cell_inputs, chosen))


def candidates(cells, banned, flavour):
    result = []
    for cell in cells.values():
        if cell["name"] in banned or cell["class"] != "CORE" or cell["flavour"] != flavour:
            continue
        if cell["liberty"] is None or cell["liberty"]["kind"] != "logic":
            continue
        inputs, outputs = ports(cell)
        if len(outputs) != 1 or not inputs:
            continue
        function = cell["liberty"]["pins"][outputs[0]]["function"]
        if not function:
            continue
        result.append((cell, inputs, outputs[0], truth_table(function, inputs)))
    return result


def remap_output(target, variables, library, inverter):
    """Plan of allowed cells for one output: one cell, a cell and an inverter, or two levels.

    Fewer cells come first, then fewer inputs tied together, then less area."""
    tables = {pin: truth_table(pin, variables) for pin in variables}
    full = (1 << (1 << len(variables))) - 1
    plans = []
    for cell, inputs, output, table in library:
        for mapping in pin_maps(inputs, variables, set(variables)):
            value = substitute(table, inputs, [tables[mapping[pin]] for pin in inputs], variables)
            tied = len(inputs) - len(set(mapping.values()))
            if value == target:
                plans.append((1, tied, cell["liberty"]["area"], [(cell, mapping, output)]))
            elif value == full ^ target:
                plans.append((2, tied, cell["liberty"]["area"] + inverter[0]["liberty"]["area"],
                               [(cell, mapping, output), (inverter[0], None, inverter[2])]))
    if plans:
        return min(plans, key=lambda plan: (plan[0], plan[1], plan[2], plan[3][0][0]["name"]))[3]
    second = [entry for entry in library if len(entry[1]) == 2]
    for cell, inputs, output, table in library:
        for rest in variables:
            used = [pin for pin in variables if pin != rest]
            for mapping in pin_maps(inputs, used, set(used)):
                inner = substitute(table, inputs, [tables[mapping[pin]] for pin in inputs], variables)
                for outer, outer_inputs, outer_output, outer_table in second:
                    for first, other in (outer_inputs, outer_inputs[::-1]):
                        sources = {first: inner, other: tables[rest]}
                        value = substitute(outer_table, outer_inputs, [sources[pin] for pin in outer_inputs], variables)
                        if value == target:
                            area = cell["liberty"]["area"] + outer["liberty"]["area"]
                            tied = len(inputs) - len(set(mapping.values()))
                            plans.append((tied, area, cell["name"], outer["name"],
                                          [(cell, mapping, output), (outer, {first: None, other: rest}, outer_output)]))
    if not plans:
        return None
    return min(plans, key=lambda plan: plan[:4])[4]


def remap_plan(cell, library, inverter):
    inputs, outputs = ports(cell)
    steps = []
    label = 0
    for output in outputs:
        function = cell["liberty"]["pins"][output]["function"]
        if not function:
            raise KitError("{} pin {} has no function".format(cell["name"], output))
        plan = remap_output(truth_table(function, inputs), inputs, library, inverter)
        if plan is None:
            raise KitError("no allowed cells give {} pin {}".format(cell["name"], output))
        cells = plan
        if len(cells) == 1:
            first, mapping, first_output = cells[0]
            steps.append((first["name"], [(pin, mapping[pin]) for pin in sorted(mapping)] + [(first_output, output)]))
            continue
        label += 1
        inner = "@{}".format(label)
        first, mapping, first_output = cells[0]
        steps.append((first["name"], [(pin, mapping[pin]) for pin in sorted(mapping)] + [(first_output, inner)]))
        second, second_mapping, second_output = cells[1]
        if second_mapping is None:
            second_inputs, _ = ports(second)
            second_mapping = {second_inputs[0]: None}
        pins = [(pin, inner if source is None else source) for pin, source in sorted(second_mapping.items())]
        steps.append((second["name"], pins + [(second_output, output)]))
    return steps


# RC
def read_set_rc(path):
    layers = {}
    lines = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if words[0] not in ("set_layer_rc", "set_wire_rc"):
                raise KitError("{}:{}: unparsed line: {}".format(path, number, text))
            options = {}
            flags = []
            index = 1
            while index < len(words):
                if index + 1 < len(words) and words[index] in ("-layer", "-via", "-resistance", "-capacitance"):
                    options[words[index]] = words[index + 1]
                    index += 2
                elif words[index] in ("-signal", "-clock"):
                    flags.append(words[index])
                    index += 1
                else:
                    raise KitError("{}:{}: unparsed option {}".format(path, number, words[index]))
            for key in ("-resistance", "-capacitance"):
                if key in options:
                    try:
                        float(options[key])
                    except ValueError:
                        raise KitError("{}:{}: unreadable {}".format(path, number, key))
            if "-layer" in options:
                layers[options["-layer"]] = options
            lines.append((words[0], flags, options))
    for number in SCALED_LAYERS:
        layer = "M{}".format(number)
        if layer not in layers or "-capacitance" not in layers[layer]:
            raise KitError("{}: layer {} has no capacitance".format(path, layer))
    return lines


def write_layer_rc(lines, scale, out):
    scaled = {"M{}".format(number) for number in SCALED_LAYERS}
    with open(out, "w") as stream:
        stream.write("# Generated by scripts/kit_release.py from the platform's setRC.tcl: wire capacitance of\n")
        stream.write("# M2 to M5, and of the signal and clock averages, times {}.\n".format(scale))
        for command, flags, options in lines:
            words = [command] + flags
            for key in ("-layer", "-via", "-resistance", "-capacitance"):
                if key not in options:
                    continue
                value = options[key]
                if key == "-capacitance" and (options.get("-layer") in scaled or command == "set_wire_rc"):
                    value = "{:.6g}".format(float(value) * scale)
                words += [key, value]
            stream.write(" ".join(words) + "\n")


def scale_rules(path, out, scale):
    header = {"DIAGMODEL", "LayerCount", "DensityRate", "DensityModel"}
    scaled_rows = {number: 0 for number in SCALED_LAYERS}
    layer_count = None
    section = None
    rows_left = 0
    output = []
    with open(path) as stream:
        lines = stream.read().split("\n")
    if not lines or not lines[0].startswith("Extraction Rules"):
        raise KitError("{}: no title line".format(path))
    output.append(lines[0])
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if rows_left:
            if len(words) != 4:
                raise KitError("{}:{}: row of {} values, expected 4: {}".format(path, number, len(words), line))
            try:
                values = [float(word) for word in words]
            except ValueError:
                raise KitError("{}:{}: unreadable row: {}".format(path, number, line))
            metal, kind = section
            if metal in scaled_rows and kind != "RESOVER":
                words = [words[0], "{:.6g}".format(values[1] * scale), "{:.6g}".format(values[2] * scale), words[3]]
                line = " ".join(words)
                scaled_rows[metal] += 1
            rows_left -= 1
        elif not words:
            pass
        elif words[0] in header:
            if words[0] == "LayerCount":
                layer_count = int(words[1])
        elif words[0] == "Metal" and len(words) >= 3:
            section = (int(words[1]), words[2])
        elif words[0] == "WIDTH" and words[1] == "Table":
            pass
        elif words[0] == "DIST" and len(words) == 5 and words[1] == "count":
            if section is None:
                raise KitError("{}:{}: DIST outside a Metal section".format(path, number))
            rows_left = int(words[2])
        elif line.strip() == "END DIST" or words[:2] == ["END", "DensityModel"]:
            pass
        else:
            raise KitError("{}:{}: unparsed line: {}".format(path, number, line))
        output.append(line)
    if rows_left:
        raise KitError("{}: the last DIST table is short of {} rows".format(path, rows_left))
    if layer_count is None:
        raise KitError("{}: no LayerCount".format(path))
    for metal, count in scaled_rows.items():
        if count == 0:
            raise KitError("{}: no capacitance rows found for Metal {}".format(path, metal))
    with open(out, "w") as stream:
        stream.write("\n".join(output))
    return scaled_rows


# OUTPUT
def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$\"{}]", text) else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--flavour", action="append", choices=sorted(FLAVOURS), help="threshold flavours read (L, SL, R)")
    parser.add_argument("--scale", type=float, default=1.12, help="factor on M2 to M5 wire capacitance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    flavours = args.flavour or ["L", "SL", "R"]

    try:
        if not os.path.isdir(args.platform):
            raise KitError("no platform folder " + args.platform)
        os.makedirs(args.out, exist_ok=True)
        cells = load_kit(args.platform, flavours)
        banned = {name for name, cell in cells.items() if is_banned(cell)}

        # SWAPS AND REMAPS
        swaps = {}
        families = {}
        for name in sorted(banned):
            target = nearest_drive(cells[name], cells, banned)
            if target:
                swaps[name] = target
            else:
                families.setdefault(cells[name]["parts"][0], []).append(name)
        remaps = {}
        for flavour in flavours:
            library = candidates(cells, banned, flavour)
            inverters = [entry for entry in library if len(entry[1]) == 1 and entry[3] == 1]
            if not inverters:
                raise KitError("no allowed inverter of flavour " + flavour)
            inverter = min(inverters, key=lambda entry: (entry[0]["liberty"]["area"], entry[0]["name"]))
            for family in sorted(families):
                for name in families[family]:
                    if cells[name]["flavour"] == flavour:
                        remaps[name] = remap_plan(cells[name], library, inverter)

        # RC
        rc_lines = read_set_rc(os.path.join(args.platform, "setRC.tcl"))
        write_layer_rc(rc_lines, args.scale, os.path.join(args.out, "layer_rc.tcl"))
        rows = scale_rules(os.path.join(args.platform, "rcx_patterns.rules"),
                           os.path.join(args.out, "rcx_patterns.rules"), args.scale)
    except (KitError, OSError, ValueError) as error:
        print("kit_release: {}".format(error), file=sys.stderr)
        return 1

    generated = "# Generated by scripts/kit_release.py from {}\n".format(args.platform)
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as stream:
        stream.write(generated)
        for name in sorted(banned):
            stream.write(name + "\n")
    with open(os.path.join(args.out, "remap.tsv"), "w") as stream:
        stream.write(generated)
        stream.write("family\tbanned\treplacement\n")
        for name in sorted(remaps):
            text = "; ".join("{} ({})".format(master, " ".join("{}={}".format(pin, source) for pin, source in pins))
                             for master, pins in remaps[name])
            stream.write("{}\t{}\t{}\n".format(cells[name]["parts"][0], name, text))
    with open(os.path.join(args.out, "release.tcl"), "w") as stream:
        stream.write(generated)
        stream.write("set release_banned {\n")
        for name in sorted(banned):
            stream.write("    {}\n".format(name))
        stream.write("}\n\nset release_swaps [dict create \\\n")
        for name in sorted(swaps):
            stream.write("    {} {} \\\n".format(name, swaps[name]))
        stream.write("]\n\n")
        stream.write("# Each remap is a list of cells, each a master and its pins; a pin's source is a pin of\n")
        stream.write("# the banned cell or an inner net named @N.\n")
        stream.write("set release_remaps [dict create \\\n")
        for name in sorted(remaps):
            steps = " ".join("{{{} {{{}}}}}".format(master, " ".join("{} {}".format(pin, tcl_word(source)) for pin, source in pins))
                             for master, pins in remaps[name])
            stream.write("    {} {{{}}} \\\n".format(name, steps))
        stream.write("]\n")

    # SUMMARY
    kinds = {}
    for name in banned:
        cell = cells[name]
        kind = "SLVT " + cell["liberty"]["kind"] if cell["parts"][1] not in BANNED_DRIVES else "drive " + cell["parts"][1]
        kinds[kind] = kinds.get(kind, 0) + 1
    print("{:28s} {:6d}".format("masters read", len(cells)))
    for kind in sorted(kinds):
        print("{:28s} {:6d}".format("banned, " + kind, kinds[kind]))
    print("{:28s} {:6d}".format("resized or Vt twin", len(swaps)))
    print("{:28s} {:6d} in {} families".format("remapped", len(remaps), len(families)))
    for family in sorted(families):
        example = families[family][0]
        print("  {:12s} {}".format(family, " + ".join(master for master, pins in remaps[example])))
    for metal in sorted(rows):
        print("M{} capacitance rows scaled {:6d}".format(metal, rows[metal]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
