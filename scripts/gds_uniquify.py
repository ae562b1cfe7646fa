"""Give a block's own GDS cells names that no other layout can share.

The router names its via cells after their layers and sizes (VIA_VIA34,
VIA_VIA45_1_2_58_58 and so on), so the top level's DEF defines cells of the
same names as the block's GDS. When the top's GDS is merged, KLayout adds
the shapes of same-named cells together, and the block inside the top is no
longer drawn as in its own GDS. This script prefixes every cell of the block
that is neither its top cell nor a library cell with the block's name.
Shapes and placements are unchanged.

Usage: $PYTHON_EXE scripts/gds_uniquify.py IN.gds OUT.gds TOP
The run fails unless TOP is the only top cell of IN.
"""

import re
import sys

import klayout.db as db

# Cells that come from the kit's libraries and are shared on purpose
LIBRARY = re.compile(r'.*_ASAP7_75t_(R|L|SL)$|^fakeram_\w+$')


def main(argv):
    if len(argv) != 4:
        sys.exit('usage: gds_uniquify.py IN.gds OUT.gds TOP')
    source, target, top_name = argv[1:]
    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        sys.exit(f'gds_uniquify: {source} has top cells {tops}, not only {top_name}')
    prefix = top_name + '_'
    renamed = 0
    for cell in layout.each_cell():
        name = cell.name
        if name == top_name or LIBRARY.match(name) or name.startswith(prefix):
            continue
        cell.name = prefix + name
        renamed += 1
    layout.write(target)
    print(f'gds_uniquify: {renamed} cells of {top_name} renamed with prefix {prefix}, written to {target}')


if __name__ == '__main__':
    main(sys.argv)
