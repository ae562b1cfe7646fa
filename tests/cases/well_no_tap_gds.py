"""Writes the bad input of scripts/well_taps.py: a top with two n-well
strips, of which only the first has a tap cell on it.

Usage: $PYTHON_EXE tests/cases/well_no_tap_gds.py OUT.gds
"""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell('well_case')
tap = layout.create_cell('TAPCELL_ASAP7_75t_R')
nwell = layout.layer(1, 0)
tap.shapes(nwell).insert(db.Box(0, 0, 432, 540))
for row in range(2):
    top.shapes(nwell).insert(db.Box(0, row * 4000, 20000, row * 4000 + 540))
top.insert(db.CellInstArray(tap.cell_index(), db.Trans(db.Point(1000, 0))))
layout.write(sys.argv[1])
