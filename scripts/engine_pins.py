#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# engine_pins.py
# Engine pin table from its abstract and port budgets
# -----------------------------------------------------------------------------
# Usage: engine_pins.py --lef LEF --config TOML --sdc MODE=SDC... --run NAME
# The budgets are those that sign-off holds each port to: for each mode, the
# first [[timing.port]] entry whose name matches and that gives the key of the
# port's direction. A port that a mode's SDC holds by case analysis is shown
# with its value instead.
import argparse
import fnmatch
import re
import sys
import textwrap
import tomllib
from pathlib import Path


def read_lef(path):
    """Size and signal pins of the one macro of an abstract."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"engine pins: {path} holds no macro")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise SystemExit(f"engine pins: {path} gives no size for {name}")
    width, height = float(size.group(1)), float(size.group(2))

    pins = []
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"USE (\w+)", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        layer = re.search(r"LAYER (\S+)", pin_body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
        if not (direction and layer and rect):
            raise SystemExit(f"engine pins: pin {pin_name} of {path} has no direction, layer or shape")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        pins.append({"name": pin_name, "direction": direction.group(1).lower(),
                     "layer": layer.group(1), "box": (x0, y0, x1, y1)})
    for pin in pins:
        pin["edge"], pin["offset"] = edge_of(pin["box"], width, height, pin["name"])
    return name, width, height, pins


def edge_of(box, width, height, name):
    """Edge of a pin shape and the offset of its centre along that edge, in um."""
    x0, y0, x1, y1 = box
    if y0 <= 1e-3:
        return "south", (x0 + x1) / 2
    if y1 >= height - 1e-3:
        return "north", (x0 + x1) / 2
    if x0 <= 1e-3:
        return "west", (y0 + y1) / 2
    if x1 >= width - 1e-3:
        return "east", (y0 + y1) / 2
    raise SystemExit(f"engine pins: pin {name} lies on no edge")


def read_config(path):
    """Modes and port entries of a sign-off configuration, its includes first."""
    path = Path(path)
    config = tomllib.loads(path.read_text())
    modes, ports = [], []
    include = config.get("include", [])
    for name in [include] if isinstance(include, str) else include:
        more_modes, more_ports = read_config(name)
        modes += more_modes
        ports += more_ports
    modes += [mode["name"] for mode in config.get("mode", [])]
    ports += config.get("timing", {}).get("port", [])
    return modes, ports


def budget(ports, pin, direction, mode):
    """'MIN to MAX' in ps for one pin in one mode, or None."""
    key = "input_ns" if direction == "input" else "output_ns"
    for entry in ports:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if key not in entry or not fnmatch.fnmatchcase(pin, entry["name"]):
            continue
        if entry.get("against", "mean") != "mean":
            raise SystemExit(f"engine pins: {entry['name']} counts from '{entry['against']}', "
                             "which the tables do not show")
        low, high = (round(value * 1000) for value in entry[key])
        return f"{low} to {high}"
    return None


def held_ports(path):
    """Ports that an SDC holds by case analysis, with their values."""
    held = {}
    pattern = re.compile(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", re.M)
    for value, names in pattern.findall(Path(path).read_text()):
        for name in names.split():
            held[name] = value
    return held


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def ordered(pins):
    """Pins by edge and position: south and north from west, east and west from south."""
    order = {"south": 0, "north": 1, "west": 2, "east": 3}
    result = sorted(pins, key=lambda pin: (order[pin["edge"]], pin["offset"], natural(pin["name"])))
    count = {}
    for pin in result:
        count[pin["edge"]] = count.get(pin["edge"], 0) + 1
        pin["order"] = count[pin["edge"]]
    return result


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, the hand-off SDC of a mode")
    parser.add_argument("--run", required=True, help="name of the run whose database gave the abstract")
    options = parser.parse_args()

    name, width, height, pins = read_lef(options.lef)
    modes, ports = read_config(options.config)
    held = {mode: {} for mode in modes}
    for item in options.sdc:
        mode, path = item.split("=", 1)
        if mode not in held:
            raise SystemExit(f"engine pins: {options.config} has no mode {mode}")
        held[mode] = held_ports(path)

    rows = []
    for pin in ordered(pins):
        budgets = []
        for mode in modes:
            value = budget(ports, pin["name"], pin["direction"], mode)
            if pin["name"] in held[mode]:
                value = f"held at {held[mode][pin['name']]}"
            if value is None:
                value = "clock" if pin["name"] == "clk" else "none"
            budgets.append(value)
        rows.append([f"``{pin['name']}``", pin["direction"], pin["edge"], pin["order"],
                     f"{pin['offset']:.3f}", pin["layer"]] + budgets)

    edges = {}
    for pin in pins:
        edges[pin["edge"]] = edges.get(pin["edge"], 0) + 1
    counts = ", ".join(f"{count} on the {edge} edge" for edge, count in sorted(edges.items()))

    title = "Warp Engine Pins"
    about = textwrap.fill(
        f"The abstract of ``{name}`` is {width:.3f} um wide and {height:.3f} um tall, and "
        f"holds {len(pins):,} signal pins, {counts}. This file is generated by "
        f"``scripts/engine_pins.py`` (``make handoff-docs``) from that abstract, as the "
        f"hand-off views of run {options.run} wrote it, from the port budgets of "
        f"``{Path(options.config).as_posix()}`` and from the case analysis of each mode's "
        f"hand-off SDC. It is not edited by hand.", 78, break_on_hyphens=False)
    print(f""".. ---------------------------------------------------------------------------
.. engine_pins.rst
.. Pin order and port budgets of the engine
.. ---------------------------------------------------------------------------

{"=" * len(title)}
{title}
{"=" * len(title)}

1 Pins
======

{about}

The pins are listed below by edge, in their order from the west end of the
south and north edges. The offset is the distance of the pin's centre from
the engine's west edge. A budget is the delay outside the engine in ps, least
to most, counted from the mean clock arrival at the engine's registers, and
applies to the pin in the mode of its column.

{table(["Pin", "Direction", "Edge", "Order", "Offset (um)", "Layer"] + [f"{mode} (ps)" for mode in modes], rows)}""")
    return 0


if __name__ == "__main__":
    sys.exit(main())
