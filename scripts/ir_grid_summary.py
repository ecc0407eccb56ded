#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_grid_summary.py
# Table of the grid trials' drops from their voltage files
# -----------------------------------------------------------------------------
# Usage: ir_grid_summary.py SUPPLY_V FOLDER... ; each FOLDER holds VDD.voltage.csv
# and VSS.voltage.csv of one trial. Prints, per rail, the worst drop, the worst
# at an engine's supply node and the median over all pins, in percent of the
# supply. A missing or unreadable file stops the table with an error.
import csv
import statistics
import sys
from pathlib import Path


def drops(path, supply, rail):
    if not path.is_file():
        raise SystemExit(f"ir_grid_summary: no {path}")
    values = []
    engines = []
    with path.open(newline="") as stream:
        for line, row in enumerate(csv.DictReader(stream), start=2):
            try:
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"ir_grid_summary: {path} line {line}: no voltage")
            drop = supply - volts if rail == "VDD" else volts
            values.append(drop)
            if (row.get("Instance") or "").startswith("u_engine"):
                engines.append(drop)
    if not values:
        raise SystemExit(f"ir_grid_summary: {path} holds no pin")
    if not engines:
        raise SystemExit(f"ir_grid_summary: {path} holds no engine supply node")
    percent = lambda v: 100.0 * v / supply
    return percent(max(values)), percent(max(engines)), percent(statistics.median(values))


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: ir_grid_summary.py SUPPLY_V FOLDER...")
    supply = float(sys.argv[1])
    print(f"{'Trial':<24} {'Rail':<4} {'Worst':>7} {'Engines':>8} {'Median':>7}")
    for folder in map(Path, sys.argv[2:]):
        for rail in ("VDD", "VSS"):
            worst, engine, median = drops(folder / f"{rail}.voltage.csv", supply, rail)
            print(f"{folder.name:<24} {rail:<4} {worst:6.2f}% {engine:7.2f}% {median:6.2f}%")


if __name__ == "__main__":
    main()
