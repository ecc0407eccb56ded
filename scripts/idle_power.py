#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# idle_power.py
# Activity transfer and idle power ratio check
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
import traceback
from collections import defaultdict

ENGINES = 4

# Specification, section 11.1: each engine sustains 0.4 pixel per cycle at full load
LOAD_PIXEL_DUTY = 0.4

# A register without activity of its own takes what is propagated from its inputs
MIN_REGISTER_SHARE = 0.99

WATCHED_PORTS = ["fill_valid"] + [f"{port}{engine}_valid"
                                  for port in ("mesh", "pix") for engine in range(ENGINES)]


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

MODULE_LINE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)")
INPUT_LINE = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")
INSTANCE_LINE = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\((.*)$")
PIN = re.compile(r"\.([A-Za-z_]\w*)\(")
REGISTER_NAME = re.compile(r"^(.+)\$_(?:[A-Z0-9]+_)+$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.instances = []


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        pins = None
        with open(path) as handle:
            for line in handle:
                match = MODULE_LINE.match(line)
                if match:
                    module = Module(match.group(1))
                    modules[module.name] = module
                    pins = None
                    continue
                if module is None:
                    continue

                match = INPUT_LINE.match(line)
                if match:
                    high, low, name = match.groups()
                    if high is None:
                        module.inputs.append(name)
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            module.inputs.append(f"{name}[{bit}]")
                    continue

                match = INSTANCE_LINE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    pins = set(PIN.findall(match.group(3)))
                    module.instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
                elif pins is not None:
                    pins.update(PIN.findall(line))
    return modules


# -----------------------------------------------------------------------------
# Simulator activity
# -----------------------------------------------------------------------------

NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
HEADER_WORDS = ("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(DESIGN", "(PROGRAM_NAME",
                "(DIVIDER", "(VENDOR", "(VERSION", "(DATE")


def escape(name):
    return re.sub(r"([\[\]\\])", r"\\\1", name)


def base_name(name):
    return name.split("[", 1)[0]


class Activity:
    def __init__(self):
        self.timescale = None
        self.duration = None
        self.nets = {}


def read_saif(path, scope, wanted_nets, wanted_scopes, hierarchy):
    """Nets below scope, keyed by hierarchical instance and dotted name below it.

    The flat netlists name a register by its RTL path joined with dots, so that
    key finds it. A scope in wanted_scopes keeps the nets that name its pins."""
    activity = Activity()
    scope_parts = scope.split("/")
    scopes = []
    blocks = []
    place = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("(INSTANCE"):
                blocks.append("INSTANCE")
                scopes.append(line.split()[-1].replace("\\", ""))
                place = None
            elif line == "(NET":
                blocks.append("NET")
                if place is None and scopes[:len(scope_parts)] == scope_parts:
                    below = scopes[len(scope_parts):]
                    prefix = below[0] if below and below[0] in hierarchy else ""
                    inside = ".".join(below[1:] if prefix else below)
                    place = (prefix, inside, wanted_scopes.get((prefix, inside)))
            elif line == ")":
                if blocks and blocks.pop() == "INSTANCE":
                    scopes.pop()
                    place = None
            elif line.startswith("(") and blocks and blocks[-1] == "NET":
                if place is None:
                    continue
                prefix, inside, pins = place
                net = line[1:line.find(" ")].replace("\\", "")
                key = (prefix, f"{inside}.{net}" if inside else net)
                if key in wanted_nets or (pins is not None and base_name(net) in pins):
                    match = NET_LINE.match(line)
                    if not match:
                        raise Failure(f"{path}:{number}: unparsed activity line: {line[:80]}")
                    activity.nets[key] = tuple(int(value) for value in match.groups()[1:])
            elif line.startswith("(TIMESCALE"):
                activity.timescale = line[len("(TIMESCALE"):].strip(" )")
            elif line.startswith("(DURATION"):
                activity.duration = int(line[len("(DURATION"):].strip(" )"))
            elif line and not line.startswith(HEADER_WORDS):
                raise Failure(f"{path}:{number}: unparsed activity line: {line[:80]}")

    if activity.timescale != "1 ps" or not activity.duration:
        raise Failure(f"{path}: timescale {activity.timescale} and duration "
                      f"{activity.duration}, expected 1 ps and a window")
    return activity


# -----------------------------------------------------------------------------
# Window checks
# -----------------------------------------------------------------------------

def check_log(path, stop):
    with open(path) as handle:
        text = handle.read()
    if "BENCH FAIL" in text:
        raise Failure(f"{path}: the bench failed before the end of the window")
    if f"ACTIVITY STOP cycle {stop}, 0 errors" not in text:
        raise Failure(f"{path}: the run did not stop cleanly at cycle {stop}")


def port_state(activity, port):
    if ("", port) not in activity.nets:
        raise Failure(f"port {port} is missing from the activity file")
    t0, t1, tx, tc = activity.nets[("", port)]
    return t1 / activity.duration, tx, tc


def check_window(activity, expect):
    problems = []
    if expect == "idle":
        for port in WATCHED_PORTS:
            duty, unknown, toggles = port_state(activity, port)
            if duty or unknown or toggles:
                problems.append(f"{port} is not low throughout the idle window "
                                f"(high {100 * duty:.1f}%, {toggles} toggles)")
    else:
        duty, unknown, toggles = port_state(activity, "fill_valid")
        if duty == 0:
            problems.append("no fill beat is offered in the load window")
        for engine in range(ENGINES):
            duty, unknown, toggles = port_state(activity, f"pix{engine}_valid")
            if duty < LOAD_PIXEL_DUTY:
                problems.append(f"pix{engine}_valid is high {100 * duty:.1f}% of the load "
                                f"window, under {100 * LOAD_PIXEL_DUTY:.0f}%")
    if problems:
        raise Failure("; ".join(problems))


# -----------------------------------------------------------------------------
# Transfer
# -----------------------------------------------------------------------------

def annotate(arguments):
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise Failure(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    top = modules[arguments.top]
    hierarchy = {name: modules[cell] for cell, name, pins in top.instances if cell in modules}
    levels = [("", top)] + sorted(hierarchy.items())

    # Registers, clock gates, macros and inputs of the netlists
    counts = defaultdict(lambda: [0, 0])
    registers = defaultdict(list)
    cells = {}
    wanted_nets = set()
    wanted_scopes = {}
    for prefix, module in levels:
        for cell, name, pins in module.instances:
            if cell in modules:
                continue
            outputs = [pin for pin in ("Q", "QN") if pin in pins]
            if "GCLK" in pins or (not outputs and not STANDARD_CELL.search(cell)):
                kind = "clock gates" if "GCLK" in pins else "macros"
                counts[(prefix, kind)][1] += 1
                cells[(prefix, name)] = kind
                wanted_scopes[(prefix, name)] = pins
            elif outputs:
                counts[(prefix, "registers")][1] += 1
                match = REGISTER_NAME.match(name)
                if match:
                    key = (prefix, match.group(1))
                    registers[key].append((name, outputs[0]))
                    wanted_nets.update((key, (prefix, key[1] + "[0]")))
    ports = {("", port) for port in top.inputs if port != "clk"}
    counts[("", "input ports")][1] = len(ports)
    wanted_nets |= ports | {("", port) for port in WATCHED_PORTS}

    # Activity of the window
    check_log(arguments.log, arguments.window[1])
    activity = read_saif(arguments.saif, arguments.scope, wanted_nets, wanted_scopes, hierarchy)
    cycles = arguments.window[1] - arguments.window[0]
    if activity.duration != cycles * arguments.period_ps:
        raise Failure(f"{arguments.saif}: {activity.duration} ps, "
                      f"not {cycles} cycles of {arguments.period_ps} ps")
    check_window(activity, arguments.expect)

    # Netlist pins
    pins = defaultdict(list)
    for key, entries in registers.items():
        # Synthesis drops the index of a one-bit vector
        values = activity.nets.get(key) or activity.nets.get((key[0], key[1] + "[0]"))
        if values is None:
            continue
        t0, t1, tx, tc = values
        for name, output in entries:
            pins[key[0]].append((f"{name}/{output}",
                                 (t1, t0, tx, tc) if output == "QN" else (t0, t1, tx, tc)))
        counts[(key[0], "registers")][0] += len(entries)
    found = set()
    for (prefix, dotted), values in activity.nets.items():
        if (prefix, dotted) in ports:
            pins[prefix].append((dotted, values))
            counts[(prefix, "input ports")][0] += 1
            continue
        instance, _, net = dotted.rpartition(".")
        if (prefix, instance) in cells:
            pins[prefix].append((f"{instance}/{net}", values))
            found.add((prefix, instance))
    for key in found:
        counts[(key[0], cells[key])][0] += 1

    # Activity file in netlist names
    scope = arguments.scope.split("/")
    with open(arguments.out, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n'
                     '(PROGRAM_NAME "idle_power.py")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n'
                     f"(DURATION {activity.duration})\n")
        for part in scope:
            handle.write(f"(INSTANCE {escape(part)}\n")
        for prefix, _ in levels:
            if prefix:
                handle.write(f"(INSTANCE {escape(prefix)}\n")
            handle.write("(NET\n")
            for name, (t0, t1, tx, tc) in sorted(pins[prefix]):
                handle.write(f"({escape(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
            handle.write(")\n" + (")\n" if prefix else ""))
        handle.write(")\n" * len(scope) + ")\n")

    # Coverage
    summary = defaultdict(lambda: [0, 0])
    for (prefix, kind), (annotated, total) in counts.items():
        summary[kind][0] += annotated
        summary[kind][1] += total
    record = {"window": arguments.window, "expect": arguments.expect,
              "pins": sum(len(entries) for entries in pins.values()),
              "coverage": dict(summary),
              "levels": {f"{prefix or arguments.top} {kind}": value
                         for (prefix, kind), value in sorted(counts.items())}}
    with open(arguments.coverage, "w") as handle:
        json.dump(record, handle, indent=1)

    print(f"{arguments.expect} window, cycles {arguments.window[0]} to {arguments.window[1]}")
    for kind, (annotated, total) in sorted(summary.items()):
        print(f"  {kind:<12} {annotated:>7} of {total:>7}")
    short = [kind for kind in ("clock gates", "macros") if summary[kind][0] < summary[kind][1]]
    if summary["registers"][0] < MIN_REGISTER_SHARE * summary["registers"][1]:
        short.append("registers")
    if short:
        raise Failure(f"activity missing for {', '.join(short)}")


# -----------------------------------------------------------------------------
# Ratio
# -----------------------------------------------------------------------------

ANNOTATION_LINE = re.compile(r"^(saif|vcd|input|unannotated)\s+(\d+)\s*$")


class Case:
    def __init__(self, prefix):
        try:
            with open(f"{prefix}.power.json") as handle:
                self.groups = json.load(handle)
            with open(f"{prefix}.instances.json") as handle:
                instances = json.load(handle)
            with open(f"{prefix}.annotation.rpt") as handle:
                self.annotation = {match.group(1): int(match.group(2))
                                   for match in map(ANNOTATION_LINE.match, handle) if match}
            with open(f"{prefix}.coverage.json") as handle:
                self.coverage = json.load(handle)
        except (OSError, ValueError) as error:
            raise Failure(f"{prefix}: {error}")

        for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            if "total" not in self.groups.get(group, {}):
                raise Failure(f"{prefix}.power.json: no {group} row")
        if "saif" not in self.annotation or "unannotated" not in self.annotation:
            raise Failure(f"{prefix}.annotation.rpt: no pin counts")
        if self.annotation["saif"] != self.coverage["pins"]:
            raise Failure(f"{prefix}: the router matched {self.annotation['saif']} of "
                          f"{self.coverage['pins']} pins with activity")

        self.window = self.coverage["window"]
        self.power = (self.groups["Total"]["total"] - self.groups["Macro"]["total"]
                      - self.groups["Pad"]["total"])

        # Units by the first part of each cell's RTL name
        self.units = defaultdict(float)
        for row in instances:
            level, _, leaf = row["name"].replace("\\", "").rpartition("/")
            if "." in leaf:
                unit = leaf.split(".", 1)[0]
            elif leaf.startswith(("clkbuf", "clkload", "clkinv")):
                unit = "(clock tree)"
            else:
                unit = "(cells without an RTL name)"
            self.units[f"{level}/{unit}" if level else unit] += row["total"]
        listed = sum(self.units.values())
        if abs(listed - self.power) > 0.01 * self.power + 1e-6:
            raise Failure(f"{prefix}.instances.json: the cells sum to {listed:.4e} W, "
                          f"the groups to {self.power:.4e} W")

    def shares(self):
        shares = []
        for kind in ("registers", "clock gates", "macros", "input ports"):
            annotated, total = self.coverage["coverage"].get(kind, [0, 0])
            shares.append(f"{100 * annotated / total:.1f}%" if total else "none")
        pins = self.annotation["saif"] + self.annotation["unannotated"]
        return [f"{100 * self.annotation['saif'] / pins:.1f}%"] + shares


def judge(arguments, lines):
    idle = Case(arguments.idle)
    load = Case(arguments.load)
    if load.power <= 0:
        raise Failure("no standard-cell power at full load")
    ratio = idle.power / load.power

    lines.append("Standard-cell power at TT, SRAM macros excluded")
    lines.append(f"  {'Case':<6} {'Cycles':<14} {'Power (mW)':>10}  {'Pins':>6}  "
                 f"{'Registers':>9}  {'Gates':>6}  {'Macros':>6}  {'Inputs':>6}")
    for name, case in (("idle", idle), ("load", load)):
        pins, registers, gates, macros, inputs = case.shares()
        lines.append(f"  {name:<6} {case.window[0]:>5} to {case.window[1]:<5} "
                     f"{1e3 * case.power:>10.3f}  {pins:>6}  {registers:>9}  {gates:>6}  "
                     f"{macros:>6}  {inputs:>6}")
    lines.append(f"  ratio  {100 * ratio:.2f}% (limit {100 * arguments.limit:.0f}%)")
    lines.append("")

    lines.append(f"  {'Group':<36} {'Idle (mW)':>10} {'Load (mW)':>10}")
    for group in ("Sequential", "Combinational", "Clock", "Macro"):
        lines.append(f"  {group:<36} {1e3 * idle.groups[group]['total']:>10.3f} "
                     f"{1e3 * load.groups[group]['total']:>10.3f}")
    lines.append("")

    levels = defaultdict(lambda: [0.0, 0.0])
    units = defaultdict(lambda: [0.0, 0.0])
    for column, case in enumerate((idle, load)):
        for unit, power in case.units.items():
            levels[unit.split("/", 1)[0] if "/" in unit else "top"][column] += power
            units[re.sub(r"^u_engine\d+/", "engines/", unit)][column] += power
    lines.append(f"  {'Level':<36} {'Idle (mW)':>10} {'Load (mW)':>10}")
    for level, (idle_power, load_power) in sorted(levels.items()):
        lines.append(f"  {level:<36} {1e3 * idle_power:>10.3f} {1e3 * load_power:>10.3f}")
    lines.append("")

    lines.append(f"  {'Unit (engines: four copies summed)':<36} {'Idle (mW)':>10} "
                 f"{'Load (mW)':>10} {'Of idle':>8}")
    ranked = sorted(units.items(), key=lambda item: -item[1][0])
    for unit, (idle_power, load_power) in ranked[:arguments.units]:
        lines.append(f"  {unit:<36} {1e3 * idle_power:>10.3f} {1e3 * load_power:>10.3f} "
                     f"{100 * idle_power / idle.power:>7.1f}%")
    lines.append("")

    if ratio > arguments.limit:
        lines.append(f"IDLE POWER FAIL: ratio {100 * ratio:.2f}% above the limit of "
                     f"{100 * arguments.limit:.0f}%")
        return 1
    lines.append(f"IDLE POWER PASS: ratio {100 * ratio:.2f}%")
    return 0


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("annotate", help="activity file in netlist names")
    command.add_argument("--saif", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--scope", required=True)
    command.add_argument("--netlist", nargs="+", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--window", type=int, nargs=2, required=True)
    command.add_argument("--period-ps", type=int, required=True)
    command.add_argument("--expect", choices=("idle", "load"), required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--coverage", required=True)

    command = commands.add_parser("judge", help="idle against full load")
    command.add_argument("--idle", required=True)
    command.add_argument("--load", required=True)
    command.add_argument("--limit", type=float, required=True)
    command.add_argument("--units", type=int, default=16)
    command.add_argument("--report")

    arguments = parser.parse_args()
    lines = []
    try:
        if arguments.command == "annotate":
            annotate(arguments)
            status = 0
        else:
            status = judge(arguments, lines)
    except (Failure, OSError, KeyError, ValueError) as failure:
        lines.append(f"IDLE POWER ERROR: {failure}")
        status = 2
    text = "".join(line + "\n" for line in lines)
    print(text, end="")
    if getattr(arguments, "report", None):
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return status


# Only a ratio over the limit exits 1. A window that is not idle, an input
# that cannot be read and a crash exit 2, as a check that could not run.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
