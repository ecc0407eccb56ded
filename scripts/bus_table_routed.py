#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bus_table_routed.py
# Routed hop lengths of the bus table from a report of the bus-length check
# -----------------------------------------------------------------------------
# Usage: bus_table_routed.py --report LOG --table RST [--out RST]
# Writes the lengths that a run of scripts/bus_lengths.tcl printed after
# "placed", one per hop, into the "Routed (um)" column of the hop tables of
# RST, in place or into --out. The tables are read as the check reads them: a
# simple table with Bus, From and To columns lists hops, a line whose first
# column is blank continues the row above, and the rows that name one bus are
# its hops in table order. Only the routed cells change, each length standing
# at the start of its column, and the rulers of a column are widened where a
# length would not fit. Nothing is written unless every bus of the report
# matches the table hop for hop. Exits 1 when the report and the table differ
# in their buses or hops, and 2 when either cannot be read.
import argparse
import re
import sys
import traceback
from pathlib import Path

ROUTED = "Routed (um)"

RULE = re.compile(r"^=+( +=+)+\s*$")
BUS_LINE = re.compile(r"^(PASS|FAIL) (.+?)\s+(\d+) bits  placed (\S+)\s+plan \S+\s+limit \S+?(:|\s*$)")
MISSED = re.compile(r"^bus_lengths: (\d+) of (\d+) buses fail in (.+?)\s*$")
HELD = re.compile(r"^bus_lengths: all (\d+) buses of .+ hold in (.+?)\s*$")
NOT_RUN = re.compile(r"could not run: (.*)$")


class Unreadable(Exception):
    pass


def read_text(path, what):
    try:
        with open(path, encoding="utf-8", newline="") as stream:
            return stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read the {what} {path} ({error})")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# A bus line starts with PASS or FAIL and the bus name. A bus that the check
# measured gives its bits and its lengths; one that it could not trace gives
# only its failure. The report must end in the check's count of buses, so that
# a run that stopped early is not taken for a whole one.
def read_report(path, table_buses):
    text = read_text(path, "report")
    lengths = {}
    unmeasured = {}
    order = []
    total = None
    design = None
    for number, line in enumerate(text.splitlines(), start=1):
        stopped = NOT_RUN.search(line)
        if stopped:
            raise Unreadable(f"{path} line {number}: the check could not run: {stopped.group(1)}")
        summary = MISSED.match(line)
        if summary:
            total, design = int(summary.group(2)), summary.group(3)
            continue
        summary = HELD.match(line)
        if summary:
            total, design = int(summary.group(1)), summary.group(2)
            continue
        if not line.startswith(("PASS ", "FAIL ")):
            continue

        match = BUS_LINE.match(line)
        if match:
            bus = match.group(2)
            hops = match.group(4).split("/")
            if not all(re.fullmatch(r"\d+", hop) for hop in hops):
                raise Unreadable(f"{path} line {number}: cannot read the lengths {match.group(4)!r} of {bus}")
        else:
            # The name is padded to 18 characters; a longer one is known by
            # the table.
            named = [name for name in table_buses if line[5:].startswith(name + " ")]
            bus = max(named, key=len) if named else line[5:23].strip()
            hops = None
        if bus in lengths or bus in unmeasured:
            raise Unreadable(f"{path} line {number}: {bus} is listed a second time")
        order.append(bus)
        if hops is None:
            unmeasured[bus] = line[5 + len(bus):].strip()
        else:
            lengths[bus] = [int(hop) for hop in hops]

    if not order:
        raise Unreadable(f"{path} holds no bus line of the bus-length check")
    if total is None:
        raise Unreadable(f"{path} has no closing count of the bus-length check, so its run did not finish")
    if total != len(order):
        raise Unreadable(f"{path} counts {total} buses but lists {len(order)}")
    return order, lengths, unmeasured, design


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
# The file is kept as a list of lines without their ends, so that writing it
# back changes no byte outside the cells. A table with headings has three
# rules and one without has two, which is how the check tells them apart.
def split_lines(text):
    lines = []
    ends = []
    for line in text.split("\n"):
        if line.endswith("\r"):
            lines.append(line[:-1])
            ends.append("\r")
        else:
            lines.append(line)
            ends.append("")
    return lines, ends


def join_lines(lines, ends):
    return "\n".join(line + end for line, end in zip(lines, ends))


def columns(rule):
    return [[match.start(), match.end()] for match in re.finditer("=+", rule)]


def cell(line, spans, column):
    start = spans[column][0]
    stop = spans[column + 1][0] if column + 1 < len(spans) else len(line)
    return line[start:stop].strip()


def read_tables(path, lines):
    rules = [index for index, line in enumerate(lines) if RULE.match(line)]
    tables = []
    while len(rules) >= 2:
        top, middle = rules[0], rules[1]
        bottom = rules[2] if len(rules) > 2 else None
        if bottom is None or middle + 1 >= len(lines) or not lines[middle + 1].strip():
            rules = rules[2:]
            continue
        rules = rules[3:]

        spans = columns(lines[top])
        headings = [cell(lines[top + 1], spans, column) for column in range(len(spans))]
        if not {"Bus", "From", "To"} <= set(headings):
            continue
        where = f"{path} line {top + 1}"
        if ROUTED not in headings:
            raise Unreadable(f"{where}: the hop table has no {ROUTED} column")
        for rule in (middle, bottom):
            if columns(lines[rule]) != spans:
                raise Unreadable(f"{where}: the rule on line {rule + 1} does not match the top rule")
        for index in range(top, bottom + 1):
            if "\t" in lines[index]:
                raise Unreadable(f"{path} line {index + 1}: a tab in a hop table")

        bus_column = headings.index("Bus")
        routed = headings.index(ROUTED)
        rows = []
        for index in range(middle + 1, bottom):
            line = lines[index]
            if not line.strip():
                continue
            if not cell(line, spans, 0) and rows:
                if cell(line, spans, routed):
                    raise Unreadable(f"{path} line {index + 1}: a continuation line holds a routed length")
                rows[-1]["lines"].append(index)
                continue
            bus = cell(line, spans, bus_column)
            if not bus:
                raise Unreadable(f"{path} line {index + 1}: a hop row names no bus")
            rows.append({"bus": bus, "line": index, "lines": [index],
                         "routed": cell(line, spans, routed)})
        if not rows:
            raise Unreadable(f"{where}: the hop table has no row")
        tables.append({"rules": (top, middle, bottom), "spans": spans, "headings": headings,
                       "routed": routed, "rows": rows})
    if not tables:
        raise Unreadable(f"{path} has no hop table with Bus, From, To and {ROUTED} columns")
    return tables


def table_buses(tables):
    buses = {}
    for table in tables:
        for row in table["rows"]:
            buses.setdefault(row["bus"], []).append(row)
    return buses


# -----------------------------------------------------------------------------
# Rewrite
# -----------------------------------------------------------------------------
# A length wider than its column widens the column's rulers, and in a column
# that is not the last also the gap after it on every line that goes on past
# it, so that the columns to the right keep their text.
def rewrite(lines, tables, values):
    changed = 0
    widened = 0
    for table in tables:
        spans = table["spans"]
        routed = table["routed"]
        top, middle, bottom = table["rules"]
        last = routed == len(spans) - 1
        start, stop = spans[routed]

        wanted = max(len(values[row["line"]]) for row in table["rows"])
        if wanted > stop - start:
            texts = [cell(lines[index], spans, routed) for index in range(top + 1, middle)]
            grow = max(wanted, *(len(text) for text in texts)) - (stop - start)
            for index in range(top, bottom + 1):
                line = lines[index]
                if index in (top, middle, bottom):
                    lines[index] = line[:stop] + "=" * grow + line[stop:]
                elif not last and len(line) > stop:
                    lines[index] = line[:stop] + " " * grow + line[stop:]
            spans[routed][1] += grow
            for span in spans[routed + 1:]:
                span[0] += grow
                span[1] += grow
            widened += 1
            start, stop = spans[routed]

        for row in table["rows"]:
            value = values[row["line"]]
            if row["routed"] == value:
                continue
            changed += 1
            line = lines[row["line"]]
            if last or len(line) <= spans[routed + 1][0]:
                new = line[:start].ljust(start) + value
                if last:
                    old = line[start:]
                    new += old[len(old.rstrip()):]
            else:
                new = line[:start] + value.ljust(spans[routed + 1][0] - start) + line[spans[routed + 1][0]:]
            lines[row["line"]] = new
    return changed, widened


# The rewritten file must read as the same tables with only the routed cells
# changed, and keep every line outside them.
def verify(path, before, after, tables, values):
    old_lines, _ = before
    new_lines, _ = after
    if len(old_lines) != len(new_lines):
        raise Unreadable(f"{path}: the rewritten table has {len(new_lines)} lines, not {len(old_lines)}")
    inside = set()
    for table in tables:
        top, _, bottom = table["rules"]
        inside.update(range(top, bottom + 1))
    for index, (old, new) in enumerate(zip(old_lines, new_lines)):
        if index not in inside and old != new:
            raise Unreadable(f"{path} line {index + 1}: changed outside the hop tables")

    old_tables = read_tables(path, old_lines)
    new_tables = read_tables(path, new_lines)
    if len(old_tables) != len(new_tables):
        raise Unreadable(f"{path}: the rewritten file holds {len(new_tables)} hop tables, not {len(old_tables)}")
    for old, new in zip(old_tables, new_tables):
        if old["headings"] != new["headings"] or len(old["rows"]) != len(new["rows"]):
            raise Unreadable(f"{path} line {old['rules'][0] + 1}: the rewritten hop table reads differently")
        routed = old["routed"]
        for old_row, new_row in zip(old["rows"], new["rows"]):
            for index_old, index_new in zip(old_row["lines"], new_row["lines"]):
                for column in range(len(old["spans"])):
                    if column == routed:
                        continue
                    if cell(old_lines[index_old], old["spans"], column) != \
                       cell(new_lines[index_new], new["spans"], column):
                        raise Unreadable(f"{path} line {index_old + 1}: a cell other than {ROUTED} changed")
            if new_row["routed"] != values[old_row["line"]]:
                raise Unreadable(f"{path} line {old_row['line'] + 1}: the routed length did not take")


def main():
    parser = argparse.ArgumentParser(description="Routed hop lengths of the bus table from a bus-length report")
    parser.add_argument("--report", required=True, type=Path, help="report of the bus-length check")
    parser.add_argument("--table", required=True, type=Path, help="bus table (reStructuredText)")
    parser.add_argument("--out", type=Path, help="file to write instead of --table")
    options = parser.parse_args()
    out = options.out or options.table

    try:
        text = read_text(options.table, "bus table")
        lines, ends = split_lines(text)
        tables = read_tables(options.table, lines)
        buses = table_buses(tables)
        order, lengths, unmeasured, design = read_report(options.report, buses)
    except Unreadable as error:
        print(f"bus_table_routed: {error}")
        return 2

    # Every bus of either side must meet its match, hop for hop.
    problems = []
    for bus in order:
        if bus not in buses:
            problems.append(f"{bus} is in the report but has no row in {options.table}")
        elif bus in unmeasured:
            problems.append(f"{bus} has no lengths in the report: {unmeasured[bus]}")
        elif len(lengths[bus]) != len(buses[bus]):
            problems.append(f"{bus} has {len(lengths[bus])} hops in the report and "
                            f"{len(buses[bus])} in {options.table}")
    for bus in buses:
        if bus not in order:
            problems.append(f"{bus} has no line in the report but has rows in {options.table}")
    if problems:
        for problem in problems:
            print(f"bus_table_routed: {problem}")
        print(f"bus_table_routed: {len(problems)} mismatches between {options.report} and "
              f"{options.table}, nothing written")
        return 1

    values = {}
    for bus, rows in buses.items():
        for row, length in zip(rows, lengths[bus]):
            values[row["line"]] = f"{length:,}"
    before = (list(lines), list(ends))
    try:
        changed, widened = rewrite(lines, tables, values)
        verify(options.table, before, (lines, ends), tables, values)
    except Unreadable as error:
        print(f"bus_table_routed: {error}")
        return 2

    new_text = join_lines(lines, ends)
    if new_text != text or out != options.table:
        try:
            with open(out, "w", encoding="utf-8", newline="") as stream:
                stream.write(new_text)
        except OSError as error:
            print(f"bus_table_routed: cannot write {out} ({error})")
            return 2
    columns_widened = f"{widened} column{'' if widened == 1 else 's'} widened"
    print(f"bus_table_routed: {changed} of {len(values)} routed lengths of {len(buses)} buses changed, "
          f"{columns_widened}, from {options.report} (run on {design}) into {out}")
    return 0


# Python exits 1 on an uncaught exception, which here means a mismatch. A crash
# exits 2 instead, as a script that could not run.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
