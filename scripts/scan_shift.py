#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py
# Scan chains traced and shifted through a netlist
# -----------------------------------------------------------------------------
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import traceback
from collections import defaultdict

TESTBENCH = "scan_shift_tb"

SCAN_FLOP = re.compile(r"^SDF([HL])x")
STATE_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUF|HB[0-9])")
INVERTER = re.compile(r"^(INV|CKINV)")

# The kit models RVT only. The other flavours share each function and pin
# list, so their models are RVT copies under the other suffix.
KIT_SUFFIX = "_ASAP7_75t_R"
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(32))]
    width, rest = literal.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [b for digit in digits for b in format(int(digit, 16), "04b")]
    else:
        bits = list(format(int(digits, 8 if base == "o" else 10), "b"))
    width = int(width) if width else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


# Each instance is (cell, name, {pin: bit nets, most significant first}).
def parse_netlist(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0

    def peek():
        return stream[position][1] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise Failure("%s: ends inside a module" % path)
        kind, value = stream[position]
        position += 1
        if expected is not None and value != expected:
            raise Failure("%s: found %r where %r belongs" % (path, value, expected))
        return kind, value

    def identifier():
        kind, value = take()
        if kind not in ("name", "escaped"):
            raise Failure("%s: found %r where a name belongs" % (path, value))
        return value

    def index_range():
        take("[")
        high = int(take()[1])
        low = high
        if peek() == ":":
            take(":")
            low = int(take()[1])
        take("]")
        return high, low

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        kind, value = take()
        if kind == "number":
            return constant_bits(value)
        if kind == "escaped":
            return [value]
        if kind != "name":
            raise Failure("%s: cannot read %r in a connection" % (path, value))
        if peek() == "[":
            high, low = index_range()
        elif value in module.ranges:
            high, low = module.ranges[value]
        else:
            return [value]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (value, bit) for bit in range(high, low + step, step)]

    while position < len(stream):
        if take()[1] != "module":
            continue
        module = Module(identifier())
        if peek() == "(":
            take("(")
            while peek() != ")":
                if peek() == ",":
                    take(",")
                    continue
                module.ports.append(identifier())
            take(")")
        take(";")
        while peek() != "endmodule":
            word = peek()
            if word in ("input", "output", "inout", "wire"):
                take()
                bits = index_range() if peek() == "[" else None
                while True:
                    name = identifier()
                    if bits:
                        module.ranges[name] = bits
                    if word != "wire":
                        module.direction[name] = word
                    if peek() != ",":
                        break
                    take(",")
                take(";")
            elif word == "assign":
                take()
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise Failure("%s: assign of unequal widths" % path)
                module.aliases += list(zip(left, right))
            else:
                cell = identifier()
                name = identifier()
                pins = {}
                take("(")
                while peek() != ")":
                    if peek() == ",":
                        take(",")
                        continue
                    take(".")
                    pin = identifier()
                    take("(")
                    pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (port, bit) for bit in range(high, low + step, step)]
    return [port]


# -----------------------------------------------------------------------------
# Pin directions
# -----------------------------------------------------------------------------
def read_lef_pins(paths):
    pins = defaultdict(dict)
    widths = defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "CLASS" and macro and not pin and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    bus = re.match(r"^(.*)\[(\d+)\]$", pin)
                    if bus:
                        pins[macro][bus.group(1)] = words[1].lower()
                        widths[macro][bus.group(1)] = max(widths[macro].get(bus.group(1), 0),
                                                          int(bus.group(2)) + 1)
                    else:
                        pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins, widths, blocks


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------
class Design:
    def __init__(self, module, lef_pins):
        self.cells = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.pin_net = {}
        self.unknown = set()

        union = {}

        def root(net):
            while union.get(net, net) != net:
                net = union[net]
            return net

        for left, right in module.aliases:
            union[root(left)] = root(right)
        self.root = root

        for port in module.ports:
            for bit in port_bits(module, port):
                net = root(bit)
                if module.direction.get(port) == "input":
                    self.driver[net] = ("port", bit)
                elif module.direction.get(port) == "output":
                    self.sinks[net].append(("port", bit))

        for cell, name, pins in module.instances:
            self.cells[name] = cell
            directions = lef_pins.get(cell)
            if directions is None:
                self.unknown.add(cell)
                directions = {}
            for pin, bits in pins.items():
                direction = directions.get(pin, "input")
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - offset)
                    net = root(bit)
                    self.pin_net[(name, pin_bit)] = net
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.sinks[net].append((name, pin_bit))

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def kind(self, instance):
        cell = self.cells[instance]
        if BUFFER.match(cell):
            return "buffer"
        if INVERTER.match(cell):
            return "inverter"
        return None


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------
# Scan inputs and ports reached through buffers and inverters, with the
# inversion on the way to each.
def follow(design, net, parity, port_prefix):
    reached = []
    stack = [(net, parity)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        for instance, pin in design.sinks.get(net, []):
            if instance == "port":
                if pin.startswith(port_prefix + "["):
                    reached.append(("port", pin, parity))
                continue
            kind = design.kind(instance)
            if kind and pin == "A":
                stack.append((design.net(instance, "Y"), parity ^ (kind == "inverter")))
            elif pin == "SI" and SCAN_FLOP.match(design.cells[instance]):
                reached.append((instance, pin, parity))
    return reached


# The port behind a net, through buffers and inverters (and clock gates for
# a clock), as (port, inversion, gates). Any other driver is a failure.
def trace_back(design, net, stop, memo):
    path = []
    parity = 0
    gates = []
    while True:
        if net in memo:
            port, rest, rest_gates = memo[net]
            result = (port, parity ^ rest, gates + rest_gates)
            break
        if net is None:
            raise Failure("the pin is open")
        if net.startswith("1'b"):
            raise Failure("tied to %s" % net)
        path.append((net, parity, list(gates)))
        driver = design.driver.get(net)
        if driver is None:
            raise Failure("net %s has no driver" % net)
        instance, pin = driver
        if instance == "port":
            result = (pin, parity, gates)
            break
        kind = design.kind(instance)
        cell = design.cells[instance]
        if kind:
            parity ^= kind == "inverter"
            net = design.net(instance, "A")
        elif stop == "clock" and CLOCK_GATE.match(cell):
            gates.append(instance)
            net = design.net(instance, "CLK")
        else:
            raise Failure("net %s is driven by %s (%s)" % (net, instance, cell))
    port, total, all_gates = result
    for seen_net, seen_parity, seen_gates in path:
        memo[seen_net] = (port, total ^ seen_parity, all_gates[len(seen_gates):])
    return result


def trace(design, chains, clock, enable):
    problems = []
    flops = sorted(name for name, cell in design.cells.items() if STATE_CELL.match(cell))

    # Enables and clocks
    enable_memo = {}
    clock_memo = {}
    edges = {}
    gates = set()
    for name in flops:
        cell = design.cells[name]
        if not SCAN_FLOP.match(cell):
            continue
        try:
            port, parity, _ = trace_back(design, design.net(name, "SE"), "enable", enable_memo)
            if port != enable or parity:
                problems.append("%s: SE follows %s%s, not %s" % (name, "~" if parity else "", port, enable))
        except Failure as error:
            problems.append("%s: SE not traced to %s, %s" % (name, enable, error))
        try:
            port, parity, path_gates = trace_back(design, design.net(name, "CLK"), "clock", clock_memo)
            if port != clock:
                problems.append("%s: clock comes from %s, not %s" % (name, port, clock))
            gates.update(path_gates)
            rising = SCAN_FLOP.match(cell).group(1) == "H"
            edges[name] = "rise" if rising != bool(parity) else "fall"
        except Failure as error:
            problems.append("%s: clock not traced to %s, %s" % (name, clock, error))

    # The gates must pass the clock while scan_en is high.
    for name in sorted(gates):
        try:
            port, parity, _ = trace_back(design, design.net(name, "SE"), "enable", enable_memo)
            if port != enable or parity:
                problems.append("%s: clock gate SE follows %s%s, not %s"
                                % (name, "~" if parity else "", port, enable))
        except Failure as error:
            problems.append("%s: clock gate SE not traced to %s, %s" % (name, enable, error))

    # Chains
    results = []
    owner = {}
    for chain in range(chains):
        scan_in = "scan_in[%d]" % chain
        net = design.root(scan_in)
        if design.driver.get(net) != ("port", scan_in):
            results.append({"chain": chain, "flops": [], "inverting": 0, "error": "no port %s" % scan_in})
            continue
        parity = 0
        members = []
        error = None
        while True:
            reached = follow(design, net, parity, "scan_out")
            if not reached:
                where = members[-1] if members else scan_in
                error = "open after %s" % where
                break
            if len(reached) > 1:
                names = ", ".join("%s/%s" % (instance, pin) for instance, pin, _ in reached[:3])
                error = "forks after %s into %s" % (members[-1] if members else scan_in, names)
                break
            instance, pin, parity = reached[0]
            if instance == "port":
                if pin != "scan_out[%d]" % chain:
                    error = "ends at %s" % pin
                break
            if instance in owner:
                error = "meets %s again, first on chain %d" % (instance, owner[instance])
                break
            owner[instance] = chain
            members.append(instance)
            net = design.net(instance, "QN")
            parity ^= 1
        result = {"chain": chain, "flops": members, "inverting": parity}
        if error:
            result["error"] = error
        else:
            result["delay"] = shift_delay([edges.get(name, "rise") for name in members])
        results.append(result)

    # Coverage
    outside = [name for name in flops if name not in owner]
    if outside:
        problems.append("%d flops on no checked chain, such as %s (%s)"
                        % (len(outside), outside[0], design.cells[outside[0]]))
    return results, problems, len(flops)


# Cycles from scan_in to scan_out. A bit is applied just after a rising edge
# and each flop takes it at its own next edge, so a falling-edge flop ahead
# of a rising one adds no cycle. The output is sampled before each rising edge.
def shift_delay(edges):
    time = 0.0
    for edge in edges:
        if edge == "rise":
            time = float(int(time) + 1)
        else:
            time = int(time + 0.5) + 0.5
    return int(time)


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
def stub(cell, lef_pins, widths):
    lines = ["module %s (" % cell]
    names = sorted(lef_pins[cell])
    declarations = []
    for pin in names:
        direction = lef_pins[cell][pin]
        if direction not in ("input", "output"):
            continue
        width = widths[cell].get(pin)
        declarations.append("  %-6s wire %s%s" % (direction, "[%d:0] " % (width - 1) if width else "", pin))
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def flavour_models(paths, folder):
    files = []
    for path in paths:
        files.append(path)
        with open(path) as handle:
            text = handle.read()
        if KIT_SUFFIX not in text:
            continue
        for flavour, threshold in FLAVOURS.items():
            copy = os.path.join(folder, os.path.basename(path).replace("RVT", threshold))
            with open(copy, "w") as handle:
                handle.write(re.sub(re.escape(KIT_SUFFIX) + r"\b", flavour, text))
            files.append(copy)
    return files


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", handle.read(), re.M))
    return names


def write_testbench(path, module, cycles, clock, enable, samples, pattern_file):
    width = len(port_bits(module, "scan_in"))
    out_width = len(port_bits(module, "scan_out"))
    connections = []
    declarations = []
    for port in module.ports:
        direction = module.direction.get(port)
        bits = len(port_bits(module, port))
        vector = "[%d:0] " % (bits - 1) if port in module.ranges else ""
        if port == clock:
            connections.append(".%s(clock)" % port)
        elif port == enable:
            connections.append(".%s(1'b1)" % port)
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(".%s('0)" % port)
        elif direction == "output":
            declarations.append("  wire %s%s;" % (vector, "out_" + port))
            connections.append(".%s(out_%s)" % (port, port))
    text = """\
`timescale 1ns/10ps
module {tb};
  logic                clock = 1'b1;
  logic [{width}:0]    scan_in = '0;
  wire  [{out_width}:0]    scan_out;
  logic [{width}:0]    pattern [{cycles}];
  integer              samples;
{declarations}

  {top} dut (
    {connections}
  );

  // The next bit is applied after the rising edge has settled, and the output
  // is sampled before the next one, so that no zero-delay race can decide it.
  initial begin
    $readmemb("{pattern}", pattern);
    samples = $fopen("{samples}", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #1 scan_in = pattern[cycle];
      #4 clock = 1'b0;
      #4 $fdisplay(samples, "%b", scan_out);
      #1 clock = 1'b1;
    end
    $fclose(samples);
    $finish;
  end
endmodule
""".format(tb=TESTBENCH, width=width - 1, out_width=out_width - 1, cycles=cycles,
           declarations="\n".join(declarations), top=module.name,
           connections=",\n    ".join(connections), pattern=pattern_file, samples=samples)
    with open(path, "w") as handle:
        handle.write(text)


# The delay and inversion with which the outputs repeat a pattern, or None
def measure(outputs, pattern, margin):
    cycles = len(pattern)
    for delay in range(0, cycles - margin + 1):
        for inverting in (0, 1):
            if all(outputs[cycle] == str(int(pattern[cycle - delay]) ^ inverting)
                   for cycle in range(delay, cycles)):
                return delay, inverting
    return None


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", help="module to check (default: the one with scan_in)")
    parser.add_argument("--chains", type=int, help="chains checked, scan_in[0] upward (default: all)")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files for pin directions")
    parser.add_argument("--models", nargs="+", default=[], help="simulation models of cells and macros")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--simulate", help="simulator command; the file list is appended")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    arguments = parser.parse_args()
    simulate = arguments.simulate or os.environ.get("SCAN_SIMULATE")

    for path in [arguments.netlist] + arguments.lef + arguments.models:
        if not os.path.isfile(path):
            raise Failure("missing file %s" % path)
    if not simulate:
        raise Failure("no simulator command (--simulate or SCAN_SIMULATE)")
    os.makedirs(arguments.work, exist_ok=True)

    # Static trace
    modules = parse_netlist(arguments.netlist)
    tops = [m for m in modules.values() if "scan_in" in m.direction]
    if arguments.top:
        tops = [m for m in tops if m.name == arguments.top]
    if len(tops) != 1:
        raise Failure("%s: %d modules with scan_in, need exactly one" % (arguments.netlist, len(tops)))
    module = tops[0]
    for port in ("scan_in", "scan_out", arguments.enable, arguments.clock):
        if port not in module.direction:
            raise Failure("%s has no port %s" % (module.name, port))
    chains = arguments.chains or len(port_bits(module, "scan_in"))
    if chains > min(len(port_bits(module, "scan_in")), len(port_bits(module, "scan_out"))):
        raise Failure("%s has fewer than %d scan_in or scan_out bits" % (module.name, chains))

    lef_pins, lef_widths, blocks = read_lef_pins(arguments.lef)
    design = Design(module, lef_pins)
    unknown = design.unknown - {name for name in design.unknown if name in modules}
    if unknown:
        raise Failure("cells without LEF pins: %s" % ", ".join(sorted(unknown)[:5]))
    results, problems, flop_count = trace(design, chains, arguments.clock, arguments.enable)
    with open(os.path.join(arguments.work, "chains.txt"), "w") as handle:
        for result in results:
            for position, name in enumerate(result["flops"]):
                handle.write("%d %d %s\n" % (result["chain"], position, name))

    # Stimulus
    longest = max([len(r["flops"]) + 2 for r in results] + [1])
    cycles = longest + arguments.margin
    generator = random.Random(arguments.seed)
    width = len(port_bits(module, "scan_in"))
    columns = [[generator.randint(0, 1) if bit < chains else 0 for bit in range(width)]
               for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(arguments.work, "pattern.mem"))
    with open(pattern_file, "w") as handle:
        for row in columns:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    # Models and testbench
    model_folder = os.path.join(arguments.work, "models")
    os.makedirs(model_folder, exist_ok=True)
    files = flavour_models(arguments.models, model_folder)
    known = defined_modules(files) | set(modules)
    # A block without a model (an engine at the top) is left with open
    # outputs, which only its own chains would need. Taps and fill need none.
    for cell in sorted(set(design.cells.values()) - known):
        outputs = "output" in lef_pins[cell].values()
        if outputs and cell not in blocks:
            raise Failure("no simulation model for %s" % cell)
        path = os.path.join(model_folder, cell + "_stub.v")
        with open(path, "w") as handle:
            handle.write(stub(cell, lef_pins, lef_widths))
        files.append(path)
        if outputs:
            print("scan_shift: %s has no model, so its outputs are left open" % cell)

    samples = os.path.abspath(os.path.join(arguments.work, "samples.txt"))
    if os.path.exists(samples):
        os.remove(samples)
    testbench = os.path.join(arguments.work, TESTBENCH + ".sv")
    write_testbench(testbench, module, cycles, arguments.clock, arguments.enable,
                    samples, pattern_file)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        for path in files + [os.path.abspath(arguments.netlist), os.path.abspath(testbench)]:
            handle.write(os.path.abspath(path) + "\n")

    # Simulation
    log = os.path.join(arguments.work, "simulation.log")
    command = shlex.split(simulate) + [os.path.abspath(file_list)]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=arguments.work, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure("simulation ran over %d s, see %s" % (arguments.timeout, log))
    if status != 0:
        raise Failure("simulation exited %d, see %s" % (status, log))
    if not os.path.exists(samples):
        raise Failure("simulation wrote no samples, see %s" % log)
    outputs = [line.strip() for line in open(samples) if line.strip()]
    if len(outputs) != cycles:
        raise Failure("simulation wrote %d of %d samples, see %s" % (len(outputs), cycles, log))

    # Results
    failures = 0
    print("%-6s %7s %7s %-10s %-7s %s" % ("chain", "flops", "cycles", "polarity", "result", "note"))
    out_width = len(port_bits(module, "scan_out"))
    for result in results:
        chain = result["chain"]
        stream = [row[out_width - 1 - chain] for row in outputs]
        pattern = [row[chain] for row in columns]
        seen = measure(stream, pattern, arguments.margin)
        seen_text = ("scan_out[%d] shows it after %d cycles, %s"
                     % (chain, seen[0], "inverting" if seen[1] else "true")
                     if seen else "scan_out[%d] shows no shift" % chain)
        if not seen:
            for other in range(chains):
                crossed = measure(stream, [row[other] for row in columns], arguments.margin)
                if other != chain and crossed:
                    seen_text = "scan_out[%d] shows scan_in[%d] after %d cycles, %s" % (
                        chain, other, crossed[0], "inverting" if crossed[1] else "true")
                    break
        if "error" in result:
            failures += 1
            print("%-6d %7d %7s %-10s %-7s %s, %s" % (chain, len(result["flops"]), "-", "-", "FAIL",
                                                     result["error"], seen_text))
            continue
        expected = (result["delay"], result["inverting"])
        polarity = "inverting" if result["inverting"] else "true"
        if seen == expected:
            print("%-6d %7d %7d %-10s %s" % (chain, len(result["flops"]), result["delay"], polarity, "PASS"))
        else:
            failures += 1
            print("%-6d %7d %7d %-10s %-7s %s" % (chain, len(result["flops"]), result["delay"],
                                                 polarity, "FAIL", seen_text))

    for problem in problems[:20]:
        print("FAIL %s" % problem)
    if len(problems) > 20:
        print("FAIL ... and %d more" % (len(problems) - 20))
    failures += len(problems)

    chained = sum(len(r["flops"]) for r in results)
    print("scan_shift: %s, %d flops, %d on %d chains, %d cycles shifted, %s"
          % (module.name, flop_count, chained, chains, cycles,
             "PASS" if failures == 0 else "FAIL (%d)" % failures))
    return 0 if failures == 0 else 1


# A crash exits 2, as a check that could not run, and not 1 as Python would.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print("scan_shift: could not run: %s" % error)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)
