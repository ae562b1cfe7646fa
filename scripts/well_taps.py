"""Every n-well of a GDS reaches a tap cell.

Stands in for sign-off's lvs item 'wells' at the top level, which counts
the n-wells inside the hardened banks as reaching no tap. The whole layout
is read flat: the n-well shapes (layer 1/0 of the kit's layer map) are
merged, and each merged well must overlap a tap cell (TAPCELL_*) of any
Vt, at any level of the hierarchy.

Usage: $PYTHON_EXE scripts/well_taps.py LAYOUT.gds [--report FILE]
Exit 0 only when the layout has n-wells and taps and every well reaches a
tap. A missing file, no n-well, no tap or any well without a tap fails.
"""

import argparse
import sys
import time

import klayout.db as db

NWELL = (1, 0)
TAP_PREFIX = 'TAPCELL'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    parser.add_argument('--report')
    options = parser.parse_args()
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        sys.exit(f'well_taps: FAIL, {options.gds} could not be read: {error}')
    if len(layout.top_cells()) != 1:
        sys.exit(f'well_taps: FAIL, {options.gds} has {len(layout.top_cells())} top cells')
    top = layout.top_cell()
    dbu = layout.dbu
    wells = db.Region(top.begin_shapes_rec(layout.layer(*NWELL))).merged()
    taps = db.Region()
    found = 0
    walk = top.begin_instances_rec()
    while not walk.at_end():
        cell = walk.inst_cell()
        if cell.name.startswith(TAP_PREFIX):
            taps.insert(cell.bbox().transformed(walk.trans() * walk.inst_trans()))
            found += 1
        walk.next()
    if wells.is_empty():
        sys.exit(f'well_taps: FAIL, {options.gds} has no n-well shape on layer {NWELL[0]}/{NWELL[1]}')
    if found == 0:
        sys.exit(f'well_taps: FAIL, {options.gds} has no {TAP_PREFIX} cell')
    untapped = wells.not_interacting(taps)
    places = [polygon.bbox().to_dtype(dbu) for polygon in untapped.each()]
    if options.report:
        with open(options.report, 'w') as report:
            for box in places:
                report.write(f'{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n')
    summary = (f'{wells.count()} n-wells, {found} tap cells, {len(places)} wells reach no tap '
               f'({top.name}, {time.time() - start:.0f} s)')
    if places:
        first = ', '.join(f'{box.left:.3f},{box.bottom:.3f} um' for box in places[:5])
        sys.exit(f'well_taps: FAIL, {summary}: {first}')
    print(f'well_taps: PASS, {summary}')


if __name__ == '__main__':
    main()
