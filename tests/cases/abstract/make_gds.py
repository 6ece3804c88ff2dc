#!/usr/bin/env python3
"""Writes the GDS files of the abstract check's self-test from block.lef's
outline: good.gds draws M5 inside the blockage and on the pin, bad.gds adds one
wire in the gap that the blockage leaves round the pin."""
import sys
import klayout.db as db

folder = sys.argv[1]
for name, extra in (("good", []), ("bad", [(0.964, 3.800, 0.980, 3.900)])):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tinyblock")
    m5 = layout.layer(50, 0)
    for x0, y0, x1, y1 in [(0.100, 0.100, 0.124, 3.900), (0.988, 3.500, 1.012, 4.000)] + extra:
        cell.shapes(m5).insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
    layout.write(f"{folder}/{name}.gds")
