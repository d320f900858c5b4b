import argparse
import os
import random
import re
import subprocess
import sys
import time

TESTBENCH_TOP = "scan_shift_tb"
PERIOD_NS = 10
FLOP_DELAY_NS = 0.01

# Test mode and shift enable are on for the whole run. The resets are held
# released, so the clock gates open through scan_mode alone and a break in
# that path shows up here.
HOLDS = {"scan_en": 1, "scan_mode": 1, "rst_core_n": 1, "rst_cfg_n": 1, "rst_imu_n": 1}

TOKEN = re.compile(
    r"(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<const>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<symbol>\S)",
    re.S,
)


class CheckError(Exception):
    pass


# NETLIST READER
class Tokens:
    def __init__(self, text):
        self.matches = TOKEN.finditer(text)
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            for match in self.matches:
                if match.lastgroup != "comment":
                    self.ahead = (match.lastgroup, match.group())
                    break
            else:
                self.ahead = ("end", "")
        return self.ahead

    def take(self, expected=None):
        token = self.peek()
        self.ahead = None
        if expected is not None and token[1] != expected:
            raise CheckError("netlist: expected '{}', found '{}'".format(expected, token[1]))
        return token


def const_bits(text):
    width, _, value = text.partition("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "d":
        bits = list(format(int(digits), "b"))
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xXzZ?":
                bits += [digit.lower().replace("?", "z")] * size
            else:
                bits += list(format(int(digit, 16), "0{}b".format(size)))
    width = int(width) if width else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return ["1'b" + b for b in bits]


class Netlist:
    def __init__(self, path):
        self.ports = {}      # port name -> (direction, [bit nets])
        self.vectors = {}    # declared vector -> (msb, lsb)
        self.instances = {}  # instance -> (cell, {pin: [nets]})
        self.parent = {}
        self.name = None
        self.modules = 0
        self.ended = 0
        self.read(open(path).read())

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def bits_of(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return ["{}[{}]".format(name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def expression(self, tokens):
        kind, text = tokens.peek()
        if text == "{":
            tokens.take()
            bits = self.expression(tokens)
            while tokens.peek()[1] == ",":
                tokens.take()
                bits += self.expression(tokens)
            tokens.take("}")
            return bits
        if kind == "const":
            tokens.take()
            return const_bits(text)
        if kind in ("name", "escaped"):
            tokens.take()
            if tokens.peek()[1] == "[":
                tokens.take()
                high = int(tokens.take()[1])
                low = high
                if tokens.peek()[1] == ":":
                    tokens.take()
                    low = int(tokens.take()[1])
                tokens.take("]")
                step = -1 if high >= low else 1
                return ["{}[{}]".format(text, i) for i in range(high, low + step, step)]
            return self.bits_of(text)
        if text == ")":
            return []
        raise CheckError("netlist: unexpected '{}' in a connection".format(text))

    def skip_statement(self, tokens):
        while tokens.take()[1] != ";":
            if tokens.peek()[0] == "end":
                raise CheckError("netlist: ends inside a statement")

    def declaration(self, tokens, direction):
        bounds = None
        if tokens.peek()[1] == "[":
            tokens.take()
            msb = int(tokens.take()[1])
            tokens.take(":")
            lsb = int(tokens.take()[1])
            tokens.take("]")
            bounds = (msb, lsb)
        while True:
            name = tokens.take()[1]
            if bounds:
                self.vectors[name] = bounds
            if direction:
                self.ports[name] = (direction, self.bits_of(name))
            if tokens.take()[1] == ";":
                break

    def instance(self, tokens, cell):
        if tokens.peek()[1] == "#":
            tokens.take()
            depth = 0
            while True:
                text = tokens.take()[1]
                depth += {"(": 1, ")": -1}.get(text, 0)
                if depth == 0:
                    break
        name = tokens.take()[1]
        tokens.take("(")
        pins = {}
        while tokens.peek()[1] != ")":
            tokens.take(".")
            pin = tokens.take()[1]
            tokens.take("(")
            pins[pin] = self.expression(tokens)
            tokens.take(")")
            if tokens.peek()[1] == ",":
                tokens.take()
        tokens.take(")")
        tokens.take(";")
        self.instances[name.lstrip("\\")] = (cell, pins)

    def read(self, text):
        tokens = Tokens(text)
        while True:
            kind, text = tokens.take()
            if kind == "end":
                break
            if text == "module":
                self.modules += 1
                self.name = tokens.peek()[1].lstrip("\\")
                self.skip_statement(tokens)
            elif text in ("input", "output", "inout"):
                self.declaration(tokens, text)
            elif text in ("wire", "tri", "supply0", "supply1"):
                self.declaration(tokens, None)
            elif text == "endmodule":
                self.ended += 1
            elif text == "assign":
                while True:
                    left = self.expression(tokens)
                    tokens.take("=")
                    right = self.expression(tokens)
                    if len(left) != len(right):
                        raise CheckError("netlist: assign of unequal widths")
                    for a, b in zip(left, right):
                        self.union(a, b)
                    if tokens.take()[1] == ";":
                        break
            elif kind in ("name", "escaped"):
                self.instance(tokens, text)
            else:
                raise CheckError("netlist: unexpected '{}'".format(text))
        if self.ended != self.modules:
            raise CheckError("netlist: ends inside a module")
        if self.modules != 1:
            raise CheckError("netlist: {} modules, a flat netlist has one".format(self.modules))


# CELL MODELS
class Model:
    def __init__(self, name, inputs, outputs, body):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        function = body.split("// Timing")[0]
        gates = re.findall(r"^\s*(\w+)\s*(?:#\S+\s*)?\(([^)]*)\)\s*;", function, re.M)
        self.repeater = None
        if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1:
            gate, pins = gates[0]
            if gate in ("buf", "not") and [p.strip() for p in pins.split(",")] == outputs + inputs:
                self.repeater = gate
        self.flop = "altos_dff" in function
        self.scan = {"SI", "SE", "CLK"} <= set(inputs) and self.flop
        self.clock_gate = "GCLK" in outputs


def read_models(paths):
    models = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, _, body = match.groups()
            inputs, outputs = [], []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                names = [n.strip() for n in names.split(",")]
                (inputs if direction == "input" else outputs).extend(names)
            models[name] = Model(name, inputs, outputs, body)
    return models


def read_macro_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


# WRAPPERS
# The netlist uses the LVT and SLVT cells, and the kit models exist for RVT
# only, so each cell gets a wrapper around its RVT model. Flop outputs are
# delayed by 10 ps in the wrapper. With specify blocks off every cell has zero
# delay, and a flop behind more clock buffers than its neighbour in the chain
# could otherwise take the neighbour's new value.
def wrapper_text(cell, model):
    ports = model.outputs + model.inputs
    lines = ["module {} ({});".format(cell, ", ".join(ports))]
    if model.outputs:
        lines.append("  output {};".format(", ".join(model.outputs)))
    if model.inputs:
        lines.append("  input {};".format(", ".join(model.inputs)))
    inner = {}
    for port in model.outputs:
        inner[port] = port + "_cell" if model.flop else port
        if model.flop:
            lines.append("  wire {}_cell;".format(port))
    if ports:
        pins = ", ".join(".{}({})".format(p, inner.get(p, p)) for p in ports)
        lines.append("  {} kit ({});".format(model.name, pins))
    else:
        lines.append("  {} kit ();".format(model.name))
    if model.flop:
        for port in model.outputs:
            lines.append("  assign #{} {} = {}_cell;".format(FLOP_DELAY_NS, port, port))
    lines.append("endmodule")
    return "\n".join(lines)


def write_wrappers(path, netlist, models, macros):
    used = sorted({cell for cell, _ in netlist.instances.values()})
    cell_models = {}
    blocks = ["`timescale 1ns / 1ps", "", "// Generated by scripts/scan_shift.py.", ""]
    for cell in used:
        if cell in macros:
            continue
        if cell in models:
            if models[cell].flop:
                raise CheckError("flop {} is used under its kit name and cannot take the output delay".format(cell))
            cell_models[cell] = models[cell]
            continue
        base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
        if base not in models:
            raise CheckError("no simulation model for cell {}".format(cell))
        cell_models[cell] = models[base]
        blocks += [wrapper_text(cell, models[base]), ""]
    with open(path, "w") as out:
        out.write("\n".join(blocks))
    return cell_models


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, cell_models):
        self.netlist = netlist
        self.models = cell_models
        self.loads = {}
        self.drivers = {}
        self.pins = {}
        for name, (cell, pins) in netlist.instances.items():
            model = cell_models.get(cell)
            if model is None:
                continue
            single = {}
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = netlist.find(bits[0])
                single[pin] = net
                if pin in model.outputs:
                    self.drivers.setdefault(net, []).append((name, pin))
                elif pin in model.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = single
        self.port_of = {}
        for port, (direction, bits) in netlist.ports.items():
            for bit in bits:
                self.port_of.setdefault(netlist.find(bit), []).append((direction, bit))

    def model(self, instance):
        return self.models[self.netlist.instances[instance][0]]

    def scan_flops(self):
        return [name for name in self.pins if self.model(name).scan]

    def forward(self, net):
        # scan inputs and scan ports reached from net through buffers and inverters
        ends = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, inverters, buffers = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for direction, bit in self.port_of.get(net, []):
                if direction == "output" and bit.startswith("scan_out["):
                    ends.append(("port", bit, inverters, buffers))
            for instance, pin in self.loads.get(net, []):
                model = self.model(instance)
                if model.repeater and pin == model.inputs[0]:
                    output = self.pins[instance].get(model.outputs[0])
                    if output is not None:
                        inverting = model.repeater == "not"
                        stack.append((output, inverters + inverting, buffers + (not inverting)))
                elif model.scan and pin == "SI":
                    ends.append(("flop", instance, inverters, buffers))
        return ends

    def source(self, net, through_gates):
        # input port behind net, back through buffers, inverters and optionally clock gates
        inverters = 0
        for _ in range(256):
            for direction, bit in self.port_of.get(net, []):
                if direction == "input":
                    return bit, inverters
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverters
            instance, _ = drivers[0]
            model = self.model(instance)
            if model.repeater:
                inverters += model.repeater == "not"
                net = self.pins[instance].get(model.inputs[0])
            elif through_gates and model.clock_gate:
                net = self.pins[instance].get("CLK")
            else:
                return None, inverters
            if net is None:
                return None, inverters
        return None, inverters


# CHAIN TRACE
def read_chain_list(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError("{}:{}: unreadable line".format(path, number))
        index, clock, count, first, last = fields
        chains.append({
            "index": int(index), "clock": clock, "count": int(count),
            "first": first.replace("\\", ""), "last": last.replace("\\", ""),
        })
    if [c["index"] for c in chains] != list(range(len(chains))):
        raise CheckError("{}: chains are not numbered 0 to {}".format(path, len(chains) - 1))
    return chains


def trace_chain(graph, chain, clock_cache, enable_cache):
    index = chain["index"]
    net = graph.netlist.find("scan_in[{}]".format(index))
    flops, inverters, buffers, problems = [], 0, 0, []
    seen = set()
    end = None
    while end is None:
        ends = graph.forward(net)
        where = "scan_in[{}]".format(index) if not flops else flops[-1]
        if not ends:
            problems.append("the output of {} reaches no scan input or scan output after {} flops".format(where, len(flops)))
            break
        if len(ends) > 1:
            problems.append("the output of {} reaches {}".format(where, ", ".join(e[1] for e in ends)))
            break
        kind, name, inverting, buffering = ends[0]
        inverters += inverting
        buffers += buffering
        if kind == "port":
            end = name
            break
        if name in seen:
            problems.append("loop back to {}".format(name))
            break
        seen.add(name)
        flops.append(name)
        net = graph.pins[name].get("QN")
        if net is None:
            problems.append("{} has no QN net".format(name))
            break

    if end is not None and end != "scan_out[{}]".format(index):
        problems.append("ends at {}".format(end))
    if end is not None:
        if len(flops) != chain["count"]:
            problems.append("{} flops traced, {} listed".format(len(flops), chain["count"]))
        if flops and (flops[0] != chain["first"] or flops[-1] != chain["last"]):
            problems.append("first or last flop differs from the list")

    # CLOCK AND SHIFT ENABLE
    for flop in flops:
        pins = graph.pins[flop]
        clock_net, enable_net = pins.get("CLK"), pins.get("SE")
        if clock_net not in clock_cache:
            clock_cache[clock_net] = graph.source(clock_net, True) if clock_net else (None, 0)
        if enable_net not in enable_cache:
            enable_cache[enable_net] = graph.source(enable_net, False) if enable_net else (None, 0)
        clock, clock_inverters = clock_cache[clock_net]
        enable, enable_inverters = enable_cache[enable_net]
        if clock != chain["clock"] or clock_inverters % 2:
            problems.append("{} is clocked from {}".format(flop, clock or "no clock port"))
            break
        if enable != "scan_en" or enable_inverters % 2:
            problems.append("{} takes SE from {}".format(flop, enable or "no port"))
            break

    polarity = (len(flops) + inverters) % 2 if end is not None else None
    return {"flops": flops, "inverters": inverters, "buffers": buffers,
            "polarity": polarity, "problems": problems}


# TESTBENCH
def shift_streams(chains, seed):
    longest = max(c["count"] for c in chains)
    flush, pattern, drain = longest, longest + 64, longest
    streams = []
    for chain in chains:
        draw = random.Random("{}:{}".format(seed, chain["index"]))
        streams.append([0] * flush + [draw.getrandbits(1) for _ in range(pattern)] + [1] * drain)
    return streams


def write_testbench(path, netlist, clocks, stimulus_path, observed_path, cycles, width):
    connections = []
    for port, (direction, bits) in sorted(netlist.ports.items()):
        if direction == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port == "scan_in":
            value = "scan_in"
        elif port in clocks:
            value = "clk"
        elif port in HOLDS:
            value = "1'b{}".format(HOLDS[port])
        else:
            value = "'0"
        connections.append("    .{} ({})".format(port, value))

    text = """`timescale 1ns / 1ps

// Generated by scripts/scan_shift.py.
module {top};

  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic [{msb}:0] scan_in = '0;
  wire [{msb}:0] scan_out;
  logic [{msb}:0] stimulus [CYCLES];
  int observed;

  {design} dut (
{connections}
  );

  // SHIFT
  // scan_in changes after the falling edge, and scan_out is sampled 1 ns
  // before the rising edge.
  initial begin
    $readmemb("{stimulus}", stimulus);
    observed = $fopen("{observed}", "w");
    if (observed == 0) $fatal(1, "cannot write {observed}");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if ($isunknown(stimulus[cycle])) $fatal(1, "stimulus unreadable at cycle %0d", cycle);
      scan_in = stimulus[cycle];
      #{sample};
      $fdisplay(observed, "%b", scan_out);
      #1 clk = 1'b1;
      #{half} clk = 1'b0;
    end
    $fclose(observed);
    $display("scan shift: %0d cycles simulated", CYCLES);
    $finish;
  end

endmodule
""".format(top=TESTBENCH_TOP, design=netlist.name, cycles=cycles, msb=width - 1, connections=",\n".join(connections),
           stimulus=stimulus_path, observed=observed_path, sample=PERIOD_NS // 2 - 1, half=PERIOD_NS // 2)
    with open(path, "w") as out:
        out.write(text)


# SHIFT CHECK
def compare(stream, observed, column, length, polarities):
    failures = {}
    for polarity in polarities:
        mismatches, unknown, first = 0, 0, None
        for cycle in range(length, len(stream)):
            got = observed[cycle][column]
            expected = str(stream[cycle - length] ^ polarity)
            if got not in "01":
                unknown += 1
            elif got != expected:
                mismatches += 1
            else:
                continue
            if first is None:
                first = (cycle, expected, got)
        if not mismatches and not unknown:
            return None
        failures[polarity] = (mismatches, unknown, first)
    best = min(failures.values(), key=lambda f: f[0] + f[1])
    mismatches, unknown, (cycle, expected, got) = best
    return "{} wrong, {} unknown, first at cycle {} (expected {}, got {})".format(
        mismatches, unknown, cycle, expected, got)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--out", required=True, help="folder for the testbench, file list and results")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-models", nargs="+", default=["tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v"])
    parser.add_argument("--simulate", required=True,
                        help="shell command, run in OUT, that simulates files.f with top " + TESTBENCH_TOP)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    started = time.time()
    try:
        ok = run(args, started)
    except CheckError as error:
        print("scan shift: {}".format(error))
        ok = False
    except Exception as error:
        print("scan shift: {}: {}".format(type(error).__name__, error))
        ok = False
    print("scan shift: {} ({:.0f} s)".format("PASS" if ok else "FAIL", time.time() - started))
    sys.exit(0 if ok else 1)


def run(args, started):
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    # READ
    netlist = Netlist(args.netlist)
    chains = read_chain_list(args.chains)
    kit_files = sorted(os.path.join(args.cell_models, f) for f in os.listdir(args.cell_models)
                       if f.endswith(".v") and f != "dff.v")
    models = read_models(kit_files)
    macros = read_macro_names(args.macro_models)
    for port in ["scan_in", "scan_out"] + list(HOLDS):
        if port not in netlist.ports:
            raise CheckError("netlist has no port {}".format(port))
    width = len(netlist.ports["scan_in"][1])
    if width != len(chains) or len(netlist.ports["scan_out"][1]) != len(chains):
        raise CheckError("{} chains listed, scan_in has {} bits".format(len(chains), width))
    clocks = sorted({c["clock"] for c in chains})
    for clock in clocks:
        if clock not in netlist.ports:
            raise CheckError("netlist has no clock port {}".format(clock))

    # TRACE
    cell_models = write_wrappers(os.path.join(out, "wrappers.v"), netlist, models, macros)
    graph = Graph(netlist, cell_models)
    clock_cache, enable_cache = {}, {}
    traces = [trace_chain(graph, chain, clock_cache, enable_cache) for chain in chains]
    chained = set()
    for trace in traces:
        chained.update(trace["flops"])
    unchained = [f for f in graph.scan_flops() if f not in chained]
    print("scan shift: {} chains, {} scan flops traced, {} outside every chain, {:.0f} s".format(
        len(chains), len(chained), len(unchained), time.time() - started))

    # STIMULUS
    streams = shift_streams(chains, args.seed)
    cycles = len(streams[0])
    stimulus_path = os.path.join(out, "stimulus.mem")
    observed_path = os.path.join(out, "observed.txt")
    with open(stimulus_path, "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[i][cycle]) for i in reversed(range(len(chains)))) + "\n")
    write_testbench(os.path.join(out, "scan_shift_tb.sv"), netlist, clocks, stimulus_path, observed_path,
                    cycles, len(chains))
    files = [os.path.join(out, "scan_shift_tb.sv"), os.path.join(out, "wrappers.v"),
             os.path.abspath(args.netlist)] + [os.path.abspath(m) for m in args.macro_models] + kit_files
    with open(os.path.join(out, "files.f"), "w") as listing:
        listing.write("\n".join(files) + "\n")

    # SIMULATE
    if os.path.exists(observed_path):
        os.remove(observed_path)
    log_path = os.path.join(out, "sim.log")
    simulation_started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(args.simulate, shell=True, cwd=out, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    print("scan shift: simulation of {} cycles took {:.0f} s, log {}".format(
        cycles, time.time() - simulation_started, log_path))
    if result.returncode != 0:
        raise CheckError("simulation exited with {}, see {}".format(result.returncode, log_path))
    if not os.path.exists(observed_path):
        raise CheckError("simulation wrote no {}".format(observed_path))
    observed = [line.strip() for line in open(observed_path)]
    if len(observed) != cycles or any(len(line) != len(chains) for line in observed):
        raise CheckError("{} holds {} lines, {} expected".format(observed_path, len(observed), cycles))
    observed = [line[::-1] for line in observed]

    # RESULTS
    failed = 0
    for chain, trace, stream in zip(chains, traces, streams):
        polarities = [trace["polarity"]] if trace["polarity"] is not None else [0, 1]
        shift = compare(stream, observed, chain["index"], chain["count"], polarities)
        trace_text = "; ".join(trace["problems"]) or "ok"
        if trace["polarity"] is None:
            polarity_text = "polarity unknown"
        else:
            polarity_text = "inverting" if trace["polarity"] else "non-inverting"
        print("chain {:2d} {:8s} {:4d} flops {:3d} buffers {:2d} inverters {:13s} trace {} shift {}".format(
            chain["index"], chain["clock"], chain["count"], trace["buffers"], trace["inverters"],
            polarity_text, trace_text, shift or "ok"))
        failed += bool(trace["problems"] or shift)
    if unchained:
        print("scan flops outside every chain: {}, first {}".format(len(unchained), sorted(unchained)[0]))
    return failed == 0 and not unchained


if __name__ == "__main__":
    main()
