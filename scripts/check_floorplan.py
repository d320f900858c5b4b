import argparse
import collections
import os
import re
import sys

# TARGETS
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
ASPECT = 1.5
KEEPOUT_WIDTH_SHARE = 0.25
KEEPOUT_HEIGHT_SHARE = 1.0 / 3.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHAINS = 44
CHAIN_MAX = 620
BANK_CHANNEL = 28.0
CHANNEL_TOLERANCE = 2.0
WEST_LAYERS = {"M4", "M6"}

# DEF orientations of R0 and MY
NORTH = "N"
MIRRORED = "FN"


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^set (\w+) (\S.*)$", line.strip())
        if match:
            value = match.group(2).strip()
            settings[match.group(1)] = value.strip("{}").split() if value.startswith("{") else value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"^MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = [tuple(float(v) / self.dbu for v in (m.group(1), m.group(2))) + (int(m.group(3)), float(m.group(4)) / self.dbu)
                     for m in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+)", text, re.M)]
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)((?:[^;])*);", self.section(text, "COMPONENTS"), re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (\S+) (\S+) \) (\S+)", rest)
            location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu, place.group(4)) if place else None
            self.components[name.replace("\\", "")] = (master, location)
        self.pins = {}
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)((?:[^;])*);", self.section(text, "PINS"), re.M):
            name, net, rest = match.groups()
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", rest)
            if layer and place:
                self.pins[name] = (layer.group(1), float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu)
        self.blockages = []
        for match in re.finditer(r"- (LAYER \S+|PLACEMENT)[^;]*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", self.section(text, "BLOCKAGES")):
            kind = match.group(1).replace("LAYER ", "")
            self.blockages.append((kind, [float(v) / self.dbu for v in match.groups()[1:]]))
        self.special_wires = []
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ \( (\S+) (\S+) \)(?: \( (\S+) (\S+) \))?",
                                 self.section(text, "SPECIALNETS")):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 in (None, "*") else x2
            y2 = y1 if y2 in (None, "*") else y2
            self.special_wires.append((layer, [float(v) / self.dbu for v in (x1, y1, x2, y2)]))
        self.nets = {}
        self.net_layers = collections.Counter()
        for match in re.finditer(r"^\s*- (\S+)((?:[^;])*);", self.section(text, "NETS"), re.M):
            name, rest = match.groups()
            self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", rest):
                self.net_layers[layer] += 1

    @staticmethod
    def section(text, name):
        start = text.find("\n" + name + " ")
        return text[start:text.index("END " + name, start)] if start >= 0 else ""


class Checker:
    def __init__(self):
        self.faults = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
            return
        self.faults.append(message)
        if len(self.faults) <= 30:
            print("FAIL " + message)
        elif len(self.faults) == 31:
            print("FAIL ... further faults are counted only")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(a, b):
    return a[0] <= b[0] + 1e-3 and a[1] <= b[1] + 1e-3 and a[2] >= b[2] - 1e-3 and a[3] >= b[3] - 1e-3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    sizes = read_lef_sizes([os.path.join(platform, name) for name in os.listdir(platform)
                            if name.startswith(("asap7sc7p5t_28", "fakeram_256"))])
    check = Checker()

    # SETTINGS
    check.expect(int(settings["scan_chains"]) == CHAINS, "settings give {} scan chains".format(settings["scan_chains"]))
    check.expect(int(settings["scan_chain_max"]) <= CHAIN_MAX, "settings allow chains of {}".format(settings["scan_chain_max"]))
    check.expect(abs(float(settings["keepout_width_share"]) - KEEPOUT_WIDTH_SHARE) < 1e-3, "keep-out width share")
    check.expect(abs(float(settings["keepout_height_share"]) - KEEPOUT_HEIGHT_SHARE) < 1e-3, "keep-out height share")
    check.expect(settings["keepout_layers"] == KEEPOUT_LAYERS, "keep-out layers are {}".format(settings["keepout_layers"]))
    low, high = settings["signal_layers"].split("-")
    check.expect(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1], "signal layers are {}".format(settings["signal_layers"]))

    # OUTLINE AND UTILIZATION
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width / height - ASPECT) < 0.01, "die is {:.2f} x {:.2f} um, not 1.5:1".format(width, height))
    keepout = [die[2] - width * KEEPOUT_WIDTH_SHARE, die[3] - height * KEEPOUT_HEIGHT_SHARE, die[2], die[3]]
    margin = float(settings["core_space"])
    core = [die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin]
    free = (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - keepout[0]) * (core[3] - keepout[1])
    used = sum(sizes[master][0] * sizes[master][1] for master, location in floorplan.components.values() if master in sizes)
    missing = {master for master, location in floorplan.components.values() if master not in sizes}
    check.expect(not missing, "no size known for {}".format(sorted(missing)[:5]))
    utilization = used / free
    print("utilization at the floorplan {:.1f}% of {:.0f} um2 (core less keep-out)".format(100 * utilization, free))
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "utilization at the floorplan is {:.1f}%, target 53%".format(100 * utilization))

    # KEEP-OUT
    # The blockages may start a little lower, where the keep-out is snapped to the rows.
    blocked = {kind: box for kind, box in placed.blockages if covers(box, [keepout[0], keepout[1] + 0.3, keepout[2], keepout[3]])}
    check.expect("PLACEMENT" in blocked, "no placement blockage covers the keep-out")
    for layer in KEEPOUT_LAYERS:
        check.expect(layer in blocked, "no {} routing blockage covers the keep-out".format(layer))
    area = blocked.get("PLACEMENT", keepout)
    for name, (master, location) in placed.components.items():
        if location is None:
            continue
        size = sizes.get(master, (0.0, 0.0))
        box_width, box_height = (size[1], size[0]) if location[2] in ("E", "W", "FE", "FW") else size
        box = [location[0], location[1], location[0] + box_width, location[1] + box_height]
        check.expect(not overlaps(box, area), "{} ({}) lies in the keep-out".format(name, master))
    for layer, box in placed.special_wires:
        if layer in KEEPOUT_LAYERS:
            check.expect(not overlaps(box, area), "{} supply wire at {} in the keep-out".format(layer, box[:2]))
    for x, y, sites, step in placed.rows:
        check.expect(not overlaps([x, y, x + sites * step, y + 0.27], area), "row at {:.2f} {:.2f} reaches the keep-out".format(x, y))

    # MACROS
    def macro(name):
        master, location = placed.components.get(name, (None, None))
        check.expect(location is not None, "macro {} is missing or unplaced".format(name))
        return location or (0.0, 0.0, "")

    banks = [macro("gen_cells[{}].u_cell.u_bank.u_macro".format(c)) for c in range(4)]
    bank_width, bank_height = sizes["fakeram_256x128"]
    for pair in ((0, 1), (2, 3)):
        west, east = banks[pair[0]], banks[pair[1]]
        check.expect(west[2] == MIRRORED and east[2] == NORTH, "banks {} are not MY and R0".format(pair))
        channel = east[0] - (west[0] + bank_width)
        check.expect(abs(channel - BANK_CHANNEL) <= CHANNEL_TOLERANCE, "bank channel {} is {:.1f} um".format(pair, channel))
    for index, bank in enumerate(banks):
        check.expect(abs(bank[1] - core[1]) < 0.5, "bank {} is not on the south edge".format(index))
    bank_top = max([bank[1] for bank in banks if abs(bank[1] - core[1]) < 0.5] or [core[1]]) + bank_height
    bank_ux = max(bank[0] for bank in banks) + bank_width
    bank_lx = min(bank[0] for bank in banks)
    stages = [macro("u_ingest.u_stage{}.u_macro".format(s)) for s in range(2)]
    check.expect(stages[0][2] == MIRRORED and stages[1][2] == NORTH, "staging memories are not MY and R0")
    check.expect(all(abs(s[1] - core[1]) < 0.5 for s in stages), "staging memories are not on the south edge")
    terms = [macro("u_preint.u_term{}.u_macro".format(t)) for t in range(2)]
    check.expect(terms[0][2] == MIRRORED and terms[1][2] == NORTH, "preintegration memories are not MY and R0")
    check.expect(all(t[1] >= bank_top and t[0] < width / 2 for t in terms), "preintegration memories are not west above the banks")

    # PINS
    def side(x, y):
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(gaps, key=gaps.get)

    west = []
    for name, (layer, x, y) in placed.pins.items():
        if name in ("VDD", "VSS"):
            continue
        where = side(x, y)
        if name.startswith("meas_"):
            check.expect(where == "south", "{} is on the {} edge".format(name, where))
        elif name.startswith("inc_"):
            check.expect(where == "east" and y < keepout[1], "{} is on the {} edge".format(name, where))
        elif name.startswith("scan_"):
            check.expect(where == "north" and x < keepout[0], "{} is not north, west of the keep-out".format(name))
        elif name == "clk_core":
            check.expect(where == "south" and bank_lx < x < bank_ux, "clk_core is not south under the banks")
        elif name.startswith(("imu_", "cfg_", "rst_", "clk_")):
            check.expect(where == "west" and y > bank_top, "{} is not west above the bank row".format(name))
            west.append((y, layer))
        else:
            check.expect(False, "port {} belongs to no interface".format(name))
    layers = [layer for y, layer in sorted(west)]
    check.expect(set(layers) <= WEST_LAYERS, "west pins use {}".format(sorted(set(layers))))
    check.expect(all(a != b for a, b in zip(layers, layers[1:])), "west pins do not alternate between M4 and M6")

    # SCAN CHAINS
    driver = {}
    readers = collections.defaultdict(list)
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in ("QN", "Q", "Y", "GCLK", "L", "H"):
                driver[net] = (inst, pin)
            readers[net].append((inst, pin))
    net_of = {}
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for depth in range(32):
            pins = placed.nets.get(net, [])
            ports = [pin for owner, pin in pins if owner == "PIN" and pin.startswith("clk_")]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            owner, pin = driver[net]
            master = placed.components[owner][0]
            net = net_of.get((owner, "CLK" if master.startswith("ICG") else "A"))
        return None

    # Repair may have put buffers into the chain nets, so reads are followed
    # through them.
    def reached(net):
        found = []
        frontier = [net]
        for depth in range(16):
            buffers = []
            for current in frontier:
                for owner, pin in placed.nets.get(current, []):
                    master = placed.components.get(owner, ("",))[0]
                    if owner != "PIN" and pin == "A" and re.match(r"(BUF|HB)", master):
                        buffers.append(net_of.get((owner, "Y")))
                    else:
                        found.append((owner, pin))
            if not buffers:
                break
            frontier = buffers
        return found

    port_net = {pin: net for net, pins in placed.nets.items() for owner, pin in pins if owner == "PIN"}
    chains = []
    for index in range(CHAINS):
        net = port_net.get("scan_in[{}]".format(index))
        flops = []
        seen = set()
        ends = []
        while net:
            loads = reached(net)
            following = [inst for inst, pin in loads if pin == "SI"]
            ends = [pin for owner, pin in loads if owner == "PIN"]
            if not following or following[0] in seen:
                break
            flops.append(following[0])
            seen.add(following[0])
            net = net_of.get((following[0], "QN"))
        check.expect("scan_out[{}]".format(index) in ends, "chain {} does not end at scan_out[{}]".format(index, index))
        domains = {clock_port(flop) for flop in flops}
        check.expect(len(domains) == 1 and None not in domains, "chain {} spans clocks {}".format(index, sorted(map(str, domains))))
        check.expect(0 < len(flops) <= CHAIN_MAX, "chain {} holds {} flops".format(index, len(flops)))
        if flops:
            check.expect(not re.search(r"sync_meta", flops[-1]), "chain {} ends on a synchronizer's first stage".format(index))
        chains.append((index, domains.pop() if domains else None, len(flops)))
    by_domain = collections.defaultdict(list)
    for index, domain, length in chains:
        by_domain[domain].append(length)
    for domain, lengths in sorted(by_domain.items(), key=lambda item: str(item[0])):
        print("chains on {}: {} of {} to {} flops".format(domain, len(lengths), min(lengths), max(lengths)))
        check.expect(max(lengths) - min(lengths) <= 2, "chains on {} are not balanced".format(domain))
    scan_flops = sum(1 for master, location in placed.components.values() if master.startswith("SDFH"))
    check.expect(sum(length for index, domain, length in chains) == scan_flops,
                 "chains hold {} of {} scan flops".format(sum(length for index, domain, length in chains), scan_flops))

    # ROUTING LAYERS
    high_layers = [layer for layer in placed.net_layers if layer not in SIGNAL_LAYERS]
    check.expect(not high_layers, "signal wires on {}".format(high_layers))

    print("{} checks passed, {} failed".format(check.passed, len(check.faults)))
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
