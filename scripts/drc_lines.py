# Bank DRC along the SRAM landing lines

import argparse
import math
import os
import re
import subprocess
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
PLATFORM = Path(FLOW_HOME) / 'platforms' / 'asap7'
JUDGED_RULES = ('M4.S.2', 'M4.W.3')
DEFAULT_BANDS = [(43.0, 46.0), (113.5, 116.0)]
STRIPS_CELL = 'drc_lines'

# DEF orientations as KLayout transformations
ORIENTATIONS = {
    'N': db.Trans.R0, 'S': db.Trans.R180, 'W': db.Trans.R90, 'E': db.Trans.R270,
    'FN': db.Trans.M90, 'FS': db.Trans.M0, 'FW': db.Trans.M45, 'FE': db.Trans.M135,
}


class CheckError(Exception):
    pass


def band(text):
    try:
        left, right = (float(value) for value in text.split(':'))
    except ValueError:
        raise argparse.ArgumentTypeError(f'{text} is not LEFT:RIGHT in um')
    return left, right


def say(message):
    print(f'drc_lines: {message}', flush=True)


def read_layer_map(tech_file):
    text = ElementTree.parse(tech_file).getroot().findtext('.//lefdef/layer-map') or ''
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    if 'M4' not in layers:
        raise CheckError(f'{tech_file} maps no layer M4')
    return layers


def read_macro(lef_file, macro):
    size = None
    shapes = []
    section = None
    layer = None
    inside = False
    for number, line in enumerate(Path(lef_file).read_text().splitlines(), 1):
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[:2] == ['MACRO', macro]:
            inside = True
            continue
        if not inside:
            continue
        if words[0] == 'END' and words[1:] == [macro]:
            break
        if words[0] == 'SIZE':
            size = (float(words[1]), float(words[3]))
        elif words[0] in ('PIN', 'OBS'):
            section = words[0]
        elif words[0] == 'LAYER' and section:
            layer = words[1]
        elif words[0] == 'RECT' and section:
            left, bottom, right, top = (float(word) for word in words[1:5])
            shapes.append((section, layer, db.DBox(left, bottom, right, top)))
        elif words[0] in ('POLYGON', 'VIA', 'PATH'):
            raise CheckError(f'{lef_file}:{number}: {words[0]} shapes are not read')
    if size is None or not shapes:
        raise CheckError(f'{lef_file} has no macro {macro} with a size and shapes')
    return size, shapes


def read_placements(def_file, macro):
    text = Path(def_file).read_text()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not units or not die:
        raise CheckError(f'{def_file} has no units or die area')
    scale = 1.0 / int(units.group(1))
    die_box = db.DBox(*(int(value) * scale for value in die.groups()))
    pattern = re.compile(r'-\s+(\S+)\s+' + re.escape(macro) + r'\b[^;]*?\+\s+(?:FIXED|PLACED)\s+'
                         r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')
    placements = [(name, int(x) * scale, int(y) * scale, orient)
                  for name, x, y, orient in pattern.findall(text)]
    if not placements:
        raise CheckError(f'{def_file} places no {macro}')
    return die_box, placements


def placement_trans(size, x, y, orient):
    if orient not in ORIENTATIONS:
        raise CheckError(f'orientation {orient} is not known')
    turn = db.DTrans(ORIENTATIONS[orient], 0, 0)
    corner = turn * db.DBox(0, 0, *size)
    return db.DTrans(x - corner.left, y - corner.bottom) * turn


def same_trans(first, second):
    first = db.DCplxTrans(first)
    return math.isclose(first.angle, second.angle) and first.is_mirror() == second.is_mirror() \
        and math.isclose(first.disp.x, second.disp.x, abs_tol=1e-3) \
        and math.isclose(first.disp.y, second.disp.y, abs_tol=1e-3)


def compare_instances(top, macro, placed):
    found = []
    for instance in top.each_inst():
        if instance.cell.name == macro:
            found.append(instance.dcplx_trans)
    if len(found) != len(placed):
        raise CheckError(f'the GDS has {len(found)} {macro} instances and the DEF {len(placed)}')
    for name, trans in placed:
        if not any(same_trans(trans, other) for other in found):
            raise CheckError(f'{name} at {trans} has no instance in the GDS')


# Leave out the obstructions, because the macro's M4 obstruction is one plate
# that would merge with the landings and hide their markers
def add_pin_shapes(layout, cell, shapes, placed, layers):
    added = {}
    for section, name, box in shapes:
        if section == 'OBS':
            continue
        if name not in layers:
            raise CheckError(f'LEF layer {name} has no GDS layer in the layer map')
        target = cell.shapes(layout.layer(*layers[name]))
        for _, trans in placed:
            target.insert(trans * box)
        added[name] = added.get(name, 0) + len(placed)
    return added


# Flatten the strips because the deck reports a marker of a cell at one
# of its instances only
def write_strips(layout, top, strips, gds_out):
    clipped = db.Layout()
    clipped.dbu = layout.dbu
    clipped_top = clipped.create_cell(STRIPS_CELL)
    for strip in strips:
        cell = layout.cell(layout.clip(top.cell_index(), strip))
        copy = clipped.create_cell(cell.name)
        copy.copy_tree(cell)
        clipped_top.insert(db.CellInstArray(copy.cell_index(), db.Trans()))
    clipped.flatten(clipped_top.cell_index(), -1, True)
    clipped.write(str(gds_out))
    say(f'wrote {gds_out}')


def run_deck(deck, gds, report, timeout):
    report = report.resolve()
    log = report.with_suffix('.log')
    if report.exists():
        report.unlink()
    command = ['klayout', '-b', '-rd', f'in_gds={gds.resolve()}', '-rd', f'report_file={report}', '-r', str(deck)]
    say('running ' + ' '.join(command))
    start = time.time()
    with open(log, 'w') as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f'the deck ran past {timeout} s, see {log}')
        except OSError as error:
            raise CheckError(f'the deck could not start: {error}')
    if result.returncode != 0:
        raise CheckError(f'the deck exited with {result.returncode}, see {log}')
    say(f'deck done in {time.time() - start:.0f} s, log {log}')
    return read_markers(report, STRIPS_CELL)


def marker_box(item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_box():
            box += value.box()
        elif value.is_path():
            box += value.path().bbox()
        elif not (value.is_string() or value.is_text() or value.is_float()):
            raise CheckError(f'marker value {value} cannot be read')
    if box.empty():
        raise CheckError('a marker has no shape')
    return box


def read_markers(report, top_name):
    if not report.is_file():
        raise CheckError(f'the deck wrote no report {report}')
    database = rdb.ReportDatabase('')
    try:
        database.load(str(report))
    except RuntimeError as error:
        raise CheckError(f'{report} cannot be read: {error}')
    rules = {rule_name(category) for category in database.each_category()}
    missing = [rule for rule in JUDGED_RULES if rule not in rules]
    if missing:
        raise CheckError(f'{report} has no section for ' + ', '.join(missing))

    markers = []
    for item in database.each_item():
        cell = database.cell_by_id(item.cell_id()).name()
        if cell != top_name:
            raise CheckError(f'{report} has a marker in cell {cell}, not in the flat {top_name}')
        markers.append((rule_name(database.category_by_id(item.category_id())), marker_box(item)))
    return rules, markers


# Take the rule from the description where the deck gives a blank name (M1.S.2)
def rule_name(category):
    return category.name().strip() or category.description.split(' :')[0].strip()


def marker_key(rule, box):
    return (rule,) + tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top))


def count_markers(markers, bands, columns, abstract_keys):
    counts = {}
    places = []
    for rule, box in markers:
        where = 'margins'
        for column, (left, right) in zip(columns, bands):
            if box.right >= left and box.left <= right:
                where = column
                break
        if where != 'margins' and marker_key(rule, box) in abstract_keys:
            where += ' abstract'
        elif where != 'margins' and rule in JUDGED_RULES:
            places.append((rule, box))
        tally = counts.setdefault(rule, {})
        tally[where] = tally.get(where, 0) + 1
    return counts, places


def check(options):
    for path in (options.gds, options.def_file, options.lef, options.deck, options.tech):
        if not Path(path).is_file():
            raise CheckError(f'input {path} is missing')
    bands = options.line or DEFAULT_BANDS
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the macro and its placements
    layers = read_layer_map(options.tech)
    size, shapes = read_macro(options.lef, options.macro)
    die, placements = read_placements(options.def_file, options.macro)
    placed = [(name, placement_trans(size, x, y, orient)) for name, x, y, orient in placements]
    say(f'{options.macro} {size[0]} x {size[1]} um, {len(shapes)} LEF shapes, {len(placed)} placed in {options.def_file}')

    # Load the layout
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        raise CheckError(f'{options.gds} cannot be read: {error}')
    if len(layout.top_cells()) != 1:
        raise CheckError(f'{options.gds} has {len(layout.top_cells())} top cells')
    top = layout.top_cell()
    compare_instances(top, options.macro, placed)
    say(f'read {options.gds}, top {top.name}, {len(placed)} {options.macro} instances agree with the DEF')

    # Draw the SRAM pins, and check the pins alone
    # A marker that the pins make by themselves belongs to the LEF abstract
    # (its signal pins sit 24 nm from the supply stripes), so it is set aside.
    strips = [db.DBox(left - options.margin, die.bottom, right + options.margin, die.top).to_itype(layout.dbu)
              for left, right in bands]
    say('strips ' + ', '.join(str(strip.to_dtype(layout.dbu)) for strip in strips))
    abstract_markers = []
    if options.no_sram_shapes:
        say('SRAM shapes left out')
    else:
        added = add_pin_shapes(layout, top, shapes, placed, layers)
        say('added SRAM pin shapes: ' + ', '.join(f'{name} {count}' for name, count in sorted(added.items())))
        abstract = db.Layout()
        abstract.dbu = layout.dbu
        abstract_top = abstract.create_cell(top.name)
        add_pin_shapes(abstract, abstract_top, shapes, placed, layers)
        write_strips(abstract, abstract_top, strips, out / 'abstract.gds')
        _, abstract_markers = run_deck(options.deck, out / 'abstract.gds', out / 'abstract.lyrdb', options.timeout)
        say(f'{len(abstract_markers)} markers on the SRAM pins alone')
    abstract_keys = {marker_key(rule, box) for rule, box in abstract_markers}

    # Check the strips of the bank
    write_strips(layout, top, strips, out / 'lines.gds')
    rules, markers = run_deck(options.deck, out / 'lines.gds', out / 'lines.lyrdb', options.timeout)
    say(f'{len(markers)} markers in the strips, {len(rules)} rules')

    # Count markers by rule and line
    columns = [f'{left:g}-{right:g}' for left, right in bands]
    counts, places = count_markers(markers, bands, columns, abstract_keys)
    keys = [key for column in columns for key in (column, column + ' abstract')]
    printed = [rule for rule in sorted(counts) if any(counts[rule].get(key, 0) for key in keys)]
    headings = [name for column in columns for name in (column, '+pins')] + ['margins']
    say(f'{"rule":<22}' + ''.join(f'{name:>11}' for name in headings))
    for rule in printed:
        say(f'{rule:<22}' + ''.join(f'{counts[rule].get(key, 0):>11}' for key in keys + ['margins']))
    rest = [rule for rule in counts if rule not in printed]
    say(f'{sum(counts[rule]["margins"] for rule in rest)} markers of {len(rest)} more rules lie in the margins only')
    for rule, box in places[:10]:
        say(f'{rule} at {box}')

    # Judge the bank on the lines
    judged = {rule: sum(counts.get(rule, {}).get(column, 0) for column in columns) for rule in JUDGED_RULES}
    set_aside = sum(counts.get(rule, {}).get(column + ' abstract', 0) for rule in JUDGED_RULES for column in columns)
    summary = ', '.join(f'{rule} {count}' for rule, count in judged.items())
    summary += f' ({set_aside} more on the SRAM pins alone)'
    if any(judged.values()):
        return f'FAIL, markers of the bank on the lines: {summary}'
    return f'PASS, markers of the bank on the lines: {summary}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('gds')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', default=str(PLATFORM / 'lef' / 'fakeram_256x128.lef'))
    parser.add_argument('--macro', default='fakeram_256x128')
    parser.add_argument('--deck', default=str(PLATFORM / 'drc' / 'asap7.lydrc'))
    parser.add_argument('--tech', default=str(PLATFORM / 'KLayout' / 'asap7.lyt'))
    parser.add_argument('--line', action='append', type=band, metavar='LEFT:RIGHT',
                        help='x band of a line in um, once for each line')
    parser.add_argument('--margin', type=float, default=3.0)
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=1800)
    parser.add_argument('--no-sram-shapes', action='store_true')
    options = parser.parse_args()
    start = time.time()
    try:
        verdict = check(options)
    except CheckError as error:
        print(f'drc_lines: FAIL, {error} ({time.time() - start:.0f} s)')
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f'drc_lines: FAIL, the check crashed: {error!r} ({time.time() - start:.0f} s)')
        sys.exit(1)
    print(f'drc_lines: {verdict} ({time.time() - start:.0f} s)')
    if not verdict.startswith('PASS'):
        sys.exit(1)


if __name__ == '__main__':
    main()
