#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_total.py
# Static IR drop of both levels added per rail
# -----------------------------------------------------------------------------
import argparse
import csv
import fnmatch
import json
import re
import sys
import traceback
from pathlib import Path


class Unreadable(Exception):
    pass


def read_run(folder, name):
    report_file = folder / "report.json"
    if not folder.is_dir():
        raise Unreadable(f"no sign-off run at {folder}")
    if not report_file.is_file():
        raise Unreadable(f"no report.json in {folder}")
    try:
        report = json.loads(report_file.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{report_file} is not JSON ({error})")

    if report.get("top") != name:
        raise Unreadable(f"{report_file} is a run of {report.get('top')}, not {name}")
    # A check that failed under a row of signoff/pending reads "open": it ran.
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail", "open"):
        status = check.get("status") if check else "absent"
        raise Unreadable(f"the ir check of {name} did not run ({status})")

    # Drop per rail
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        match = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if not match:
            raise Unreadable(f"cannot read the drop of {name} {rail}: {item.get('text')!r}")
        rails[rail] = float(match.group(1))
    if not rails:
        raise Unreadable(f"the ir check of {name} lists no rail")

    # The supply follows from the worst drop in mV and in percent.
    figures = check.get("figures", {})
    try:
        drop_mv = float(figures["ir_drop_mv"]["value"])
        drop_pct = float(figures["ir_drop_pct"]["value"])
        supply_mv = 100.0 * drop_mv / drop_pct
    except (KeyError, TypeError, ValueError, ZeroDivisionError):
        raise Unreadable(f"cannot derive the supply of {name} from ir_drop_mv and ir_drop_pct")

    return {"folder": folder, "verdict": report.get("verdict"), "rails": rails,
            "supply_mv": supply_mv}


def drop_at_pins(run, rail, pattern):
    voltage_file = run["folder"] / "ir" / f"{rail}.voltage.csv"
    if not voltage_file.is_file():
        raise Unreadable(f"no {voltage_file}")
    supply = run["supply_mv"] / 1000.0

    voltages = []
    pins = []
    with voltage_file.open(newline="") as stream:
        rows = csv.DictReader(stream)
        if not {"Instance", "Voltage"} <= set(rows.fieldnames or []):
            raise Unreadable(f"{voltage_file} has no Instance and Voltage columns")
        for line, row in enumerate(rows, start=2):
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise Unreadable(f"{voltage_file} line {line}: no voltage")
            voltages.append(volts)
            if fnmatch.fnmatchcase(row["Instance"] or "", pattern):
                pins.append((volts, row["Instance"]))
    if not voltages:
        raise Unreadable(f"{voltage_file} holds no pin")
    if not pins:
        return None

    # A ground rail sits near 0 V and rises, a supply rail falls from the supply.
    voltages.sort()
    if voltages[len(voltages) // 2] < supply / 2:
        volts, instance = max(pins)
        drop = volts
    else:
        volts, instance = min(pins)
        drop = supply - volts
    return 100.0 * drop / supply, instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True, type=Path, help="sign-off run of the engine")
    parser.add_argument("--top", required=True, type=Path, help="sign-off run of the top")
    parser.add_argument("--engine-name", default="warp_engine")
    parser.add_argument("--top-name", default="wallowa")
    parser.add_argument("--instances", default="u_engine*", help="engine instances in the top")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail")
    options = parser.parse_args()

    try:
        engine = read_run(options.engine, options.engine_name)
        top = read_run(options.top, options.top_name)
        if set(engine["rails"]) != set(top["rails"]):
            raise Unreadable(f"rails differ: {options.engine_name} {sorted(engine['rails'])}, "
                             f"{options.top_name} {sorted(top['rails'])}")
        pins = {rail: drop_at_pins(top, rail, options.instances) for rail in top["rails"]}
    except Unreadable as error:
        print(f"ir_total: {error}")
        return 2

    print(f"Engine run {options.engine} ({engine['verdict']})")
    print(f"Top run    {options.top} ({top['verdict']})")
    print()
    print(f"{'Rail':<6}{'Engine':>8}{'Top':>8}{'Total':>8}{'Limit':>8}  Top drop taken")
    verdicts = []
    over = []
    for rail in sorted(engine["rails"]):
        if pins[rail] is None:
            top_drop = top["rails"][rail]
            source = f"the top's worst, no {options.instances} pin in {rail}.voltage.csv"
        else:
            top_drop, instance = pins[rail]
            source = f"at the pins of {instance}"
        total = engine["rails"][rail] + top_drop
        print(f"{rail:<6}{engine['rails'][rail]:>7.2f}%{top_drop:>7.2f}%{total:>7.2f}%"
              f"{options.limit:>7.1f}%  {source}")
        if total > options.limit:
            over.append(rail)
            verdicts.append(f"FAIL {rail}: {total:.2f}% over both levels, over {options.limit:.1f}%")
        else:
            verdicts.append(f"PASS {rail}: {total:.2f}% over both levels, within {options.limit:.1f}%")
    print()
    print("\n".join(verdicts))

    if over:
        print(f"ir_total: {len(over)} of {len(engine['rails'])} rails over {options.limit:.1f}% "
              f"({', '.join(over)})")
        return 1
    print(f"ir_total: every rail within {options.limit:.1f}%")
    return 0


# Python exits 1 on an uncaught exception, which here means a rail over the
# limit. A crash exits 2 instead, as a check that could not run.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
