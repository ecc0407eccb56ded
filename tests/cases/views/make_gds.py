#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_gds.py
# Top GDS with an engine missing and none merged
# -----------------------------------------------------------------------------
# Usage: make_gds.py GDS LEF; runs in KLayout's Python. The top holds three
# placements of an empty warp_engine cell, and the LEF gives the top's size.
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("wallowa")
engine = layout.create_cell("warp_engine")
boundary = layout.layer(235, 0)
top.shapes(boundary).insert(kdb.Box(0, 0, 959040, 573210))
for column in range(3):
    top.insert(kdb.CellInstArray(engine.cell_index(), kdb.Trans(column * 239760, 459810)))
layout.write(sys.argv[1])

with open(sys.argv[2], "w") as stream:
    stream.write("VERSION 5.8 ;\nMACRO wallowa\n  CLASS BLOCK ;\n  SIZE 959.04 BY 573.21 ;\nEND wallowa\nEND LIBRARY\n")
