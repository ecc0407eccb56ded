#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_case.py
# Engine wrapper case with one overloaded net
# -----------------------------------------------------------------------------
"""Writes a top level that holds one engine and passes its ports through,
the parasitics of that top, and a copy of the engine's parasitics in which
the capacitance of one net is multiplied."""

import argparse
import re
from pathlib import Path

WRAPPER = "flat_case"
INSTANCE = "u_engine0"


def engine_ports(netlist):
    text = Path(netlist).read_text()
    header = re.search(r"^module warp_engine\b.*?^\s*(?:wire|[A-Z])", text, re.M | re.S)
    if not header:
        raise SystemExit(f"{netlist}: no module warp_engine")
    ports = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", header.group(0), re.M)
    if not ports:
        raise SystemExit(f"{netlist}: warp_engine has no ports")
    return ports


def write_wrapper(ports, path):
    names = [name for _, _, _, name in ports]
    lines = [f"module {WRAPPER} ({', '.join(names)});"]
    for direction, high, low, name in ports:
        width = f"[{high}:{low}] " if high else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append("")
    lines.append(f"  warp_engine {INSTANCE} (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# Each port bit gets a short wire to the engine pin: 0.2 fF and 2 ohm.
def write_top_spef(ports, path):
    lines = [
        '*SPEF "ieee 1481-1999"',
        f'*DESIGN "{WRAPPER}"',
        '*DATE ""',
        '*VENDOR ""',
        '*PROGRAM "make_case.py"',
        '*VERSION ""',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER []",
        "*T_UNIT 1 NS",
        "*C_UNIT 1 PF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
    ]
    for direction, high, low, name in ports:
        side = "I" if direction == "input" else "O"
        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        for bit in bits:
            port, pin = bit, f"{INSTANCE}:{bit}"
            lines += [
                f"*D_NET {bit} 0.0002",
                "*CONN",
                f"*P {port} {side}",
                f"*I {pin} {side}",
                "*CAP",
                f"1 {port} 0.0001",
                f"2 {pin} 0.0001",
                "*RES",
                f"1 {port} {pin} 2",
                "*END",
                "",
            ]
    path.write_text("\n".join(lines))


def scale_net(source, target, net, factor):
    text = Path(source).read_text()
    mapped = re.search(rf"^\*(\d+) {re.escape(net)}$", text, re.M)
    key = f"*{mapped.group(1)}" if mapped else net
    lines = text.split("\n")
    inside = False
    section = ""
    changed = 0
    for number, line in enumerate(lines):
        words = line.split()
        if line.startswith("*D_NET "):
            inside = words[1] == key
            if inside:
                lines[number] = f"*D_NET {key} {float(words[2]) * factor:g}"
            continue
        if not inside:
            continue
        if line.startswith("*END"):
            inside = False
        elif line.startswith("*"):
            section = words[0]
        elif section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * factor:g}"
            lines[number] = " ".join(words)
            changed += 1
    if not changed:
        raise SystemExit(f"{source}: no capacitance of net {net}")
    Path(target).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the engine's netlist")
    parser.add_argument("--spef", required=True, help="the engine's parasitics")
    parser.add_argument("--net", required=True, help="net of the engine to overload")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--wrapper", required=True, help="netlist of the top to write")
    parser.add_argument("--wrapper-spef", required=True, help="parasitics of the top to write")
    parser.add_argument("--scaled-spef", required=True, help="engine parasitics to write")
    arguments = parser.parse_args()

    ports = engine_ports(arguments.netlist)
    write_wrapper(ports, Path(arguments.wrapper))
    write_top_spef(ports, Path(arguments.wrapper_spef))
    scale_net(arguments.spef, arguments.scaled_spef, arguments.net, arguments.factor)


if __name__ == "__main__":
    main()
