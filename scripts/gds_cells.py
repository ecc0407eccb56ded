#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_cells.py
# Cells and merged layouts of a hand-off GDS
# -----------------------------------------------------------------------------
# Usage: gds_cells.py GDS TOP --lef LEF [--cell NAME=COUNT ...] [--same NAME=GDS ...]
# Runs in KLayout's Python ($PYTHON_EXE). --cell gives how often NAME must be
# placed below TOP, --same a GDS whose own top cell NAME must equal the cell
# NAME of GDS, cell for cell and layer for layer. Exits 1 when the GDS misses
# and 2 when an input cannot be read.
import argparse
import re
import sys

import klayout.db as kdb


def could_not_run(text):
    print(f"gds cells: could not run: {text}")
    sys.exit(2)


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        could_not_run(f"{path} does not read: {error}")
    return layout


def signature(layout, cell):
    """Distinct shapes, shape count and placements of the cell and of every cell below it."""
    cells = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        member = layout.cell(index)
        shapes = set()
        count = 0
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in member.shapes(layer).each():
                shapes.add((info.layer, info.datatype, str(shape)))
                count += 1
        cells[member.name] = (shapes, count, member.child_instances())
    return cells


def lef_size(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        could_not_run(f"{path} does not read: {error}")
    match = re.search(rf"MACRO {re.escape(name)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        could_not_run(f"{path} gives no size for {name}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", action="append", default=[])
    parser.add_argument("--same", action="append", default=[])
    options = parser.parse_args()

    faults = []
    layout = read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        print(f"gds cells: top cells {tops}, expected only {options.top}")
        return 1
    top = layout.cell(options.top)

    # Outline against the abstract
    width, height = lef_size(options.lef, options.top)
    box = top.dbbox()
    print(f"gds cells: {options.top} {box.width():.3f} x {box.height():.3f} um, "
          f"abstract {width:.3f} x {height:.3f} um")
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 \
            or abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        faults.append(f"{options.top} spans {box}, not the abstract's 0 0 {width} {height}")

    # Placements
    placed = {}
    instances = top.begin_instances_rec()
    while not instances.at_end():
        name = layout.cell(instances.inst_cell().cell_index()).name
        placed[name] = placed.get(name, 0) + 1
        instances.next()
    for item in options.cell:
        name, count = item.split("=")
        found = placed.get(name, 0)
        cell = layout.cell(name)
        empty = cell is None or cell.is_empty()
        print(f"gds cells: {name} placed {found} of {count}"
              f"{', no layout of its own' if empty else ''}")
        if found != int(count):
            faults.append(f"{name} placed {found}, expected {count}")

    # Merged layouts
    for item in options.same:
        name, path = item.split("=", 1)
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            faults.append(f"{name} has no layout in {options.gds}")
            continue
        source = read(path)
        if [member.name for member in source.top_cells()] != [name]:
            faults.append(f"{path} has no single top cell {name}")
            continue
        merged = signature(layout, cell)
        own = signature(source, source.cell(name))
        shapes = sum(len(distinct) for distinct, _, _ in own.values())
        print(f"gds cells: {name} holds {len(merged)} cells here and {len(own)} in {path}, "
              f"{shapes} distinct shapes there")
        differing = sorted(member for member in set(merged) | set(own)
                           if member not in merged or member not in own
                           or merged[member][0] != own[member][0] or merged[member][2] != own[member][2])
        if differing:
            faults.append(f"{name} differs from {path} in {len(differing)} cells, "
                          f"such as {differing[:3]}")
        # The merge joins cells of one name, so a kit cell that both layouts
        # hold keeps each shape twice. The shapes coincide.
        repeated = [member for member in merged if merged[member][1] > len(merged[member][0])]
        if repeated:
            print(f"gds cells: {len(repeated)} cells below {name} hold some shapes more than once, "
                  f"such as {sorted(repeated)[:3]}")

    for fault in faults:
        print(f"gds cells: {fault}")
    print(f"gds cells: {options.top} {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
