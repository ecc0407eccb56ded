#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_grid_summary.py
# Table of the grid trials' drops from their voltage files
# -----------------------------------------------------------------------------
# Usage: ir_grid_summary.py SUPPLY_V FOLDER... ; each FOLDER holds VDD.voltage.csv
# and VSS.voltage.csv of one trial, or is the ir folder of a sign-off run
# (named then by the run's folder). Prints, per rail, the worst drop, the
# worst at an engine's supply node, the worst at any other cell and the median
# over all pins, in percent of the supply. A missing or unreadable file stops
# the table with an error.
import csv
import statistics
import sys
from pathlib import Path


def drops(path, supply, rail):
    if not path.is_file():
        raise SystemExit(f"ir_grid_summary: no {path}")
    values = []
    engines = []
    cells = []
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
            else:
                cells.append(drop)
    if not values:
        raise SystemExit(f"ir_grid_summary: {path} holds no pin")
    if not engines:
        raise SystemExit(f"ir_grid_summary: {path} holds no engine supply node")
    if not cells:
        raise SystemExit(f"ir_grid_summary: {path} holds no cell other than the engines")
    percent = lambda v: 100.0 * v / supply
    return (percent(max(values)), percent(max(engines)), percent(max(cells)),
            percent(statistics.median(values)))


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: ir_grid_summary.py SUPPLY_V FOLDER...")
    supply = float(sys.argv[1])
    print(f"{'Trial':<24} {'Rail':<4} {'Worst':>7} {'Engines':>8} {'Cells':>7} {'Median':>7}")
    for folder in map(Path, sys.argv[2:]):
        name = folder.resolve().parent.name if folder.resolve().name == "ir" else folder.name
        for rail in ("VDD", "VSS"):
            worst, engine, cell, median = drops(folder / f"{rail}.voltage.csv", supply, rail)
            print(f"{name:<24} {rail:<4} {worst:6.2f}% {engine:7.2f}% {cell:6.2f}% {median:6.2f}%")


if __name__ == "__main__":
    main()
