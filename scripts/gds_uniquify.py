"""Prepare a block's GDS for a merge into the level above.

The router names its via cells after their layers and sizes (VIA_VIA34,
VIA_VIA45_1_2_58_58 and so on), so the top level's DEF defines cells of the
same names as the block's GDS. When the top's GDS is merged, KLayout adds
the shapes of same-named cells together, and the block inside the top is no
longer drawn as in its own GDS. The same happens to every library cell that
the block's GDS carries and the top reads from the kit's GDS as well.

Usage: $PYTHON_EXE scripts/gds_uniquify.py IN.gds OUT.gds TOP [--empty-library]

Every cell of the block that is neither its top cell nor a library cell is
renamed with the block's name as a prefix. With --empty-library the library
cells are written empty, so that the merge takes them from the kit's GDS
files alone; the top's merge must then read every Vt's GDS that the block
uses. Shapes and placements of the block's own cells are unchanged.
The run fails unless TOP is the only top cell of IN.
"""

import re
import sys

import klayout.db as db

# Cells that come from the kit's libraries and are shared on purpose
LIBRARY = re.compile(r'.*_ASAP7_75t_(R|L|SL)$|^fakeram_\w+$')


def main(argv):
    args = [arg for arg in argv[1:] if not arg.startswith('--')]
    flags = [arg for arg in argv[1:] if arg.startswith('--')]
    if len(args) != 3 or flags not in ([], ['--empty-library']):
        sys.exit('usage: gds_uniquify.py IN.gds OUT.gds TOP [--empty-library]')
    source, target, top_name = args
    layout = db.Layout()
    layout.read(source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        sys.exit(f'gds_uniquify: {source} has top cells {tops}, not only {top_name}')
    prefix = top_name + '_'
    renamed = 0
    emptied = 0
    for cell in layout.each_cell():
        name = cell.name
        if LIBRARY.match(name):
            if flags:
                cell.clear()
                emptied += 1
            continue
        if name == top_name or name.startswith(prefix):
            continue
        cell.name = prefix + name
        renamed += 1
    layout.write(target)
    print(f'gds_uniquify: {renamed} cells of {top_name} renamed with prefix {prefix}, '
          f'{emptied} library cells emptied, written to {target}')


if __name__ == '__main__':
    main(sys.argv)
