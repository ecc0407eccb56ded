#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_tables.py
# Integration tables from views, sign-off runs and reports
# -----------------------------------------------------------------------------
# Usage: handoff_tables.py --lef LEF --config TOML --sdc MODE=SDC... --layout-run NAME
#          --top-run DIR NAME --engine-run DIR NAME --flow-report RPT
#          --chains LEVEL=FILE... --idle RPT NAME > doc/handoff_tables.rst
# Every table stands between the comments '.. table NAME' and '.. end of
# table', so that the integration document can include it by name. A missing input or a
# figure that a report lacks stops the script.
import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

from engine_pins import budget, held_ports, natural, read_config, read_lef, table

INTERFACES = [
    ("clock", "Clock and reset", re.compile(r"^(clk|rst_n)$")),
    ("fill", "Fill", re.compile(r"^fill_")),
    ("mesh", "Mesh", re.compile(r"^mesh\d_")),
    ("pixel", "Pixel", re.compile(r"^pix\d_")),
    ("scan", "Scan", re.compile(r"^scan_")),
]


def wrap(text):
    return textwrap.fill(" ".join(text.split()), 78, break_on_hyphens=False)


def block(name, sentence, body=""):
    text = f".. table {name}\n\n{wrap(sentence)}\n\n"
    if body:
        text += f"{body}\n\n"
    return text + ".. end of table\n"


def report(path):
    path = Path(path) / "report.json"
    if not path.is_file():
        raise SystemExit(f"handoff tables: no {path}")
    return json.loads(path.read_text())


def figure(run, name):
    value = run["figures"].get(name)
    if value is None:
        raise SystemExit(f"handoff tables: the run of {run['name']} has no figure {name}")
    return value


def item(run, check, name):
    for entry in run["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    raise SystemExit(f"handoff tables: the run of {run['name']} has no item {check}:{name}")


# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
def bus_rows(pins, ports, held, modes):
    """One row per port or per run of a bus's bits on one edge."""
    edge_order = {}
    for edge in ("south", "north", "west", "east"):
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["offset"])
        for index, pin in enumerate(on_edge, start=1):
            edge_order[pin["name"]] = index

    buses = {}
    for pin in pins:
        match = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        buses.setdefault(base, []).append((bit, pin))

    rows = []
    for base, bits in buses.items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        runs = []
        for bit, pin in bits:
            if runs and runs[-1][-1][1]["edge"] == pin["edge"]:
                runs[-1].append((bit, pin))
            else:
                runs.append([(bit, pin)])
        for run in runs:
            first, last = run[0], run[-1]
            pin = first[1]
            name = base if first[0] is None else f"{base}[{last[0]}:{first[0]}]"
            if first[0] is not None and first[0] == last[0]:
                name = f"{base}[{first[0]}]"
            offsets = [entry[1]["offset"] for entry in run]
            orders = [edge_order[entry[1]["name"]] for entry in run]
            if len(run) == 1:
                position, order = f"{offsets[0]:.3f}", f"{orders[0]}"
            else:
                position = f"{min(offsets):.3f} to {max(offsets):.3f}"
                rising = offsets == sorted(offsets)
                falling = offsets == sorted(offsets, reverse=True)
                low = f"bit {first[0]} {'west' if rising else 'east'}" if rising or falling else "bits mixed"
                order = f"{min(orders)} to {max(orders)}, {low}"
            budgets = []
            for mode in modes:
                value = budget(ports, pin["name"], pin["direction"], mode)
                if pin["name"] in held[mode]:
                    value = f"held at {held[mode][pin['name']]}"
                budgets.append(value or ("clock" if pin["name"] == "clk" else "none"))
            rows.append(((pin["edge"], min(orders)),
                         [f"``{name}``", pin["direction"], len(run), pin["edge"], position, order,
                          pin["layer"]] + budgets))
    return [row for _, row in sorted(rows, key=lambda row: row[0])]


def port_tables(options, run_name):
    name, width, height, pins = read_lef(options.lef)
    modes, ports = read_config(options.config)
    held = {mode: {} for mode in modes}
    reference = None
    for item_text in options.sdc:
        mode, path = item_text.split("=", 1)
        held[mode] = held_ports(path)
        found = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", Path(path).read_text())
        if mode == modes[0] and found:
            reference = found.group(1)
    if reference is None:
        raise SystemExit(f"handoff tables: the {modes[0]} SDC names no reference pin")
    log = Path(dict(entry.split("=", 1) for entry in options.sdc)[modes[0]]).parent / "logs" / \
        f"reference_{modes[0]}.txt"
    offsets = [abs(float(fields[2]) - float(fields[4])) for fields in
               (line.split() for line in (log.read_text().splitlines() if log.is_file() else []))]
    if not offsets:
        raise SystemExit(f"handoff tables: no reference offsets in {log}")

    header = ["Port", "Direction", "Width", "Edge", "x (um)", "Order on the edge", "Layer"] + \
             [f"{mode} (ps)" for mode in modes]
    edges = {}
    for pin in pins:
        edges[pin["edge"]] = edges.get(pin["edge"], 0) + 1
    text = []
    text.append(block("ports-note", f"""The abstract of ``{name}`` from run {run_name} is {width:.3f} um wide
        and {height:.3f} um tall, with {len(pins):,} signal pins:
        {', '.join(f'{count} on the {edge} edge' for edge, count in sorted(edges.items()))}.
        Positions are the centres of the pins, from the west edge, and the order counts the pins of
        an edge from its west end. A budget is the delay outside the block in ps, least to most,
        counted from the mean clock arrival at the top's registers. The hand-off SDC of run
        {run_name} resolves that reference to the clock pin ``{reference}``, whose clock arrives within
        {max(offsets):.1f} ps of the mean at SS, TT and FF."""))
    rows = bus_rows(pins, ports, held, modes)
    for key, title, pattern in INTERFACES:
        chosen = [row for row in rows if pattern.match(row[0].strip("`"))]
        if not chosen:
            raise SystemExit(f"handoff tables: no {title.lower()} port in {options.lef}")
        text.append(block(f"ports-{key}", f"The {title.lower()} ports are listed below.",
                          table(header, chosen)))
    listed = sum(row[2] for row in rows)
    if listed != len(pins):
        raise SystemExit(f"handoff tables: {listed} of {len(pins)} pins in the tables")
    return text


# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
def clock_tables(top, top_name, engine, engine_name, flow_report):
    rows = []
    for run, run_name, level in ((top, top_name, "``wallowa``"), (engine, engine_name, "``warp_engine``")):
        for corner in ("SS", "TT", "FF"):
            mean = figure(run, f"clock_arrival_clk_func_{corner}_ns") * 1000
            text = item(run, "clocks", f"port_skew/func/{corner}/clk")
            found = re.match(r"([\d.]+) ns \(at most ([\d.]+)\).*?(\d+) of (\d+) port registers", text)
            if not found:
                raise SystemExit(f"handoff tables: unread clock item of {run_name}: {text}")
            spread, limit, over, count = found.groups()
            rows.append([level, corner, f"{mean:.1f}", count, f"{float(spread) * 1000:.1f}",
                         f"{float(limit) * 1000:.1f}", run_name])
    latency = block("clock-latency", f"""The clock latencies of both levels are listed below, as the
        sign-off runs {top_name} and {engine_name} measured them in the functional mode. The mean
        arrival is that of every register of the level after its ``clk`` pin. The spread is the
        largest distance of a port register's clock from that mean, which sign-off holds to the
        limit given.""",
        table(["Level", "Corner", "Mean arrival (ps)", "Port registers", "Spread (ps)", "Limit (ps)", "Run"],
              rows))

    text = Path(flow_report).read_text() if Path(flow_report).is_file() else ""
    pins = re.findall(r"^\s+(slow|fast)\s+macro\s+1\s+([\d.]+)\s+(u_engine\d)/clk\s*$", text, re.M)
    if len(pins) != 8:
        raise SystemExit(f"handoff tables: {flow_report} gives {len(pins)} of 8 engine clock pins")
    inside = {"slow": figure(engine, "clock_arrival_clk_func_SS_ns") * 1000,
              "fast": figure(engine, "clock_arrival_clk_func_FF_ns") * 1000}
    arrivals = {}
    for corner, value, instance in pins:
        arrivals.setdefault(instance, {})[corner] = float(value)
    means = {}
    for corner in ("slow", "fast"):
        found = re.search(rf"^\s+{corner}\s+all\s+\d+\s+[\d.]+\s+([\d.]+)", text, re.M)
        if not found:
            raise SystemExit(f"handoff tables: {flow_report} gives no mean latency at {corner}")
        means[corner] = float(found.group(1))
    rows = []
    for instance in sorted(arrivals):
        rows.append([f"``{instance}/clk``"] + [
            f"{arrivals[instance][corner]:.1f}" for corner in ("slow", "fast")] + [
            f"{arrivals[instance][corner] + inside[corner]:.1f}" for corner in ("slow", "fast")])
    rows.append(["Top registers, mean", "", "", f"{means['slow']:.1f}", f"{means['fast']:.1f}"])
    engines = block("clock-engines", f"""The top's tree reaches each engine's clock pin early by the
        engine's own insertion delay, so that the registers on both sides of an engine port are
        clocked together. The arrivals at the engine pins are listed below from the flow's final
        report of the top's final database (SS and FF only), with the mean insertion delay of the
        engine in run {engine_name} added.""",
        table(["Pin", "Pin SS (ps)", "Pin FF (ps)", "Engine registers SS (ps)",
               "Engine registers FF (ps)"], rows))
    return [latency, engines]


# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
def chain_table(chains, layout_run):
    rows = []
    for level, path in chains:
        path = Path(path)
        if not path.is_file():
            raise SystemExit(f"handoff tables: no {path}")
        flops = []
        for line in path.read_text().splitlines()[1:]:
            fields = line.split()
            if len(fields) >= 2 and fields[0].isdigit():
                flops.append(int(fields[1]))
        if not flops:
            raise SystemExit(f"handoff tables: {path} lists no chain")
        copies = 4 if level == "warp_engine" else 1
        ports = "``scan_in[11:0]``, ``scan_out[11:0]``, south" if level == "wallowa" else \
                "``scan_in[19+8N:12+8N]``, ``scan_out[19+8N:12+8N]``, north"
        length = f"{min(flops):,}" if min(flops) == max(flops) else f"{min(flops):,} to {max(flops):,}"
        rows.append([f"``{level}``", f"{len(flops)}" + (f" in each of {copies}" if copies > 1 else ""),
                     length, f"{sum(flops) * copies:,}", ports])
    return block("scan-chains", f"""The scan chains are listed below as the stitch reports of the
        final databases of both levels give them, the databases from which run {layout_run} wrote
        the views. Every flop is on a chain, and every chain of both levels shifts at once.""",
        table(["Level", "Chains", "Flops per chain", "Flops in all", "Top ports"], rows))


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
def power_table(top, top_name, engine, engine_name, idle_path, idle_name):
    text = Path(idle_path).read_text() if Path(idle_path).is_file() else ""
    idle = re.search(r"^\s+idle\s+\d+ to \d+\s+([\d.]+)", text, re.M)
    load = re.search(r"^\s+load\s+\d+ to \d+\s+([\d.]+)", text, re.M)
    ratio = re.search(r"^\s+ratio\s+([\d.]+%) \(limit (\d+%)\)", text, re.M)
    if not (idle and load and ratio):
        raise SystemExit(f"handoff tables: {idle_path} gives no idle, load and ratio")
    rows = [
        ["Workload, all engines on", "Whole block, macros included",
         f"{figure(top, 'power_mw'):.1f}", top_name],
        ["Workload, all engines on", "Macros (engines and SRAMs)",
         f"{figure(top, 'macro_power_mw'):.1f}", top_name],
        ["Workload, all engines on", "One engine, alone", f"{figure(engine, 'power_mw'):.1f}", engine_name],
        ["Workload, all engines on", "Standard cells of both levels", f"{float(load.group(1)):.1f}", idle_name],
        ["Standby, every projector off", "Standard cells of both levels", f"{float(idle.group(1)):.1f}",
         idle_name],
        ["Standby against workload", "Standard cells of both levels",
         f"{ratio.group(1)} (limit {ratio.group(2)})", idle_name],
        ["Scan shift", "", "not measured", ""],
    ]
    return block("power-modes", f"""The power at TT (0.70 V, 25 C) is listed below for each mode.
        The sign-off figures come from the bench's workload with the SRAMs at their analysis
        power, so they are estimates. The standard-cell figures leave the SRAMs out and come from
        ``make idle-power`` on the routed netlists of {idle_name}.""",
        table(["Mode", "Part", "Power (mW)", "Run"], rows))


def supply_table(options, top, top_name, layout_run):
    text = Path(options.lef).read_text()
    rows = []
    for supply in ("VDD", "VSS"):
        body = re.search(rf"PIN {supply}\b(.*?)END {supply}\b", text, re.S)
        if not body:
            raise SystemExit(f"handoff tables: {options.lef} has no pin {supply}")
        layers = sorted(set(re.findall(r"LAYER (\S+)", body.group(1))))
        rects = [tuple(float(value) for value in rect) for rect in
                 re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body.group(1))]
        widths = sorted({round(rect[2] - rect[0], 3) for rect in rects})
        xs = sorted((rect[0] + rect[2]) / 2 for rect in rects)
        pitch = sorted({round(b - a, 3) for a, b in zip(xs, xs[1:])})
        rows.append([supply, ", ".join(layers), len(rects), ", ".join(f"{w:.3f}" for w in widths),
                     ", ".join(f"{p:g}" for p in pitch), f"{xs[0]:.2f} to {xs[-1]:.2f}"])
    notes = top["checks"].get("ir", {}).get("notes", [])
    feed = next((note for note in notes if "supplies" in note), None)
    if feed is None:
        raise SystemExit(f"handoff tables: the ir check of {top_name} gives no note on its supplies")
    return block("power-pins", f"""The supply pins of the abstract of run {layout_run} are listed
        below. Each is a strap across the full height of the block. Sign-off run {top_name} fed
        the grid as follows: {feed.replace('static, with ideal supplies: ', 'static analysis, ideal supplies, ')}.""",
        table(["Supply", "Layer", "Straps", "Width (um)", "Pitch (um)", "x of the centres (um)"], rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", action="append", default=[])
    parser.add_argument("--layout-run", required=True)
    parser.add_argument("--top-run", nargs=2, required=True, metavar=("DIR", "NAME"))
    parser.add_argument("--engine-run", nargs=2, required=True, metavar=("DIR", "NAME"))
    parser.add_argument("--flow-report", required=True)
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--idle", nargs=2, required=True, metavar=("REPORT", "NAME"))
    options = parser.parse_args()

    top, engine = report(options.top_run[0]), report(options.engine_run[0])
    top_name, engine_name = options.top_run[1], options.engine_run[1]

    title = "Wallowa-GDC Hand-Off Tables"
    parts = [f""".. ---------------------------------------------------------------------------
.. handoff_tables.rst
.. Tables of the integration document
.. ---------------------------------------------------------------------------

{"=" * len(title)}
{title}
{"=" * len(title)}

{wrap(f'''This file is generated by ``scripts/handoff_tables.py`` (``make handoff-docs``)
from the hand-off views of run {options.layout_run}, the port budgets of
``{options.config}``, the sign-off runs {top_name} and {engine_name} and the reports named
below, and is not edited by hand. The integration document includes its tables.''')}

1 Ports
=======
"""]
    parts += port_tables(options, options.layout_run)
    parts.append("2 Clock\n=======\n")
    parts += clock_tables(top, top_name, engine, engine_name, options.flow_report)
    parts.append("3 Scan\n======\n")
    parts.append(chain_table([item_text.split("=", 1) for item_text in options.chains], options.layout_run))
    parts.append("4 Power\n=======\n")
    parts.append(power_table(top, top_name, engine, engine_name, *options.idle))
    parts.append(supply_table(options, top, top_name, options.layout_run))
    print("\n".join(parts).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
