#!/usr/bin/env python3
"""Writes a layout whose one gate collects charge from a long Metal1 line."""

import sys

import klayout.db as db

cells = db.Layout()
cells.read(sys.argv[1])
layout = db.Layout()
layout.dbu = cells.dbu
top = layout.create_cell("antenna_bad")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(cells.cell("sg13g2_inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))

# 0.3 um wide and 300 um long, west from the input pin, away from the output
# and the rails: 90 um2 on the inverter's 0.2418 um2 of gate, a ratio of 372
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.Box(-300000, 1520, 625, 1820))
layout.write(sys.argv[2])
