#!/usr/bin/env python3
# ECO change count

import argparse
import os
import subprocess
import sys
import tempfile
from pathlib import Path

LISTER = Path(__file__).resolve().parent / 'eco_changes.tcl'
KINDS = ('standard', 'fill', 'tap', 'macro')


class Unreadable(Exception):
    pass


def progress(text):
    print(f'eco_changes: {text}', flush=True)


# Read a cell list: name, master, x, y, orientation and kind a line
def read_list(path):
    cells = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip('\n')
            if not line.strip() or line.startswith('#'):
                continue
            fields = line.split('\t')
            if len(fields) != 6 or fields[5] not in KINDS:
                raise Unreadable(f'{path} line {number} is not a cell: {line!r}')
            name, master, x, y, orient, kind = fields
            try:
                place = (int(x), int(y), orient)
            except ValueError:
                raise Unreadable(f'{path} line {number} has no place: {line!r}')
            if name in cells:
                raise Unreadable(f'{path} line {number} lists {name} again')
            cells[name] = (master, place, kind)
    if not cells:
        raise Unreadable(f'{path} lists no cell')
    return cells


# List a database in an OpenROAD session of its own
def list_database(path, target, timeout):
    environment = dict(os.environ, ECO_CHANGES_ODB=str(path), ECO_CHANGES_LIST=str(target))
    command = ['openroad', '-exit', '-no_init', '-no_splash', '-threads', '1', str(LISTER)]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unreadable(f'listing {path} timed out after {timeout} s')
    if run.returncode != 0 or not target.exists():
        tail = '\n'.join((run.stdout + run.stderr).strip().splitlines()[-5:])
        raise Unreadable(f'listing {path} stopped with exit code {run.returncode}:\n{tail}')
    return target


def load(path, target, timeout):
    if not Path(path).is_file():
        raise Unreadable(f'missing input: {path}')
    if Path(path).suffix == '.odb':
        progress(f'listing {path}')
        path = list_database(path, target, timeout)
    return read_list(path)


def count(before, after):
    counts = dict.fromkeys(('added', 'removed', 'resized', 'moved'), 0)
    for name, (master, place, kind) in after.items():
        if kind != 'standard':
            continue
        if name not in before or before[name][2] != 'standard':
            counts['added'] += 1
        elif before[name][0] != master:
            counts['resized'] += 1
        elif before[name][1] != place:
            counts['moved'] += 1
    counts['removed'] = sum(1 for name, (master, place, kind) in before.items()
                            if kind == 'standard' and after.get(name, (None, None, None))[2] != 'standard')
    return counts


def main():
    parser = argparse.ArgumentParser(description='Count the standard cells that an ECO added, removed, resized or moved.')
    parser.add_argument('start', help='the database before the ECO (.odb) or its cell list')
    parser.add_argument('final', help='the database after the ECO (.odb) or its cell list')
    parser.add_argument('--budget', type=float, default=5.0, help='largest share of changed cells, in percent of the start')
    parser.add_argument('--report', help='file for the counts')
    parser.add_argument('--timeout', type=int, default=1200, help='seconds for listing one database')
    arguments = parser.parse_args()

    try:
        with tempfile.TemporaryDirectory() as folder:
            before = load(arguments.start, Path(folder) / 'start.tsv', arguments.timeout)
            after = load(arguments.final, Path(folder) / 'final.tsv', arguments.timeout)
    except (Unreadable, OSError) as error:
        progress(f'FAIL, {error}')
        return 2

    cells = sum(1 for master, place, kind in before.values() if kind == 'standard')
    if cells == 0:
        progress(f'FAIL, {arguments.start} holds no standard cell')
        return 2
    counts = count(before, after)
    changed = sum(counts.values())
    share = 100.0 * changed / cells
    verdict = 'OVER' if share > arguments.budget else 'WITHIN'
    lines = [
        f'start              {arguments.start}, {cells} standard cells',
        f'final              {arguments.final}',
        f'added              {counts["added"]}',
        f'removed            {counts["removed"]}',
        f'resized            {counts["resized"]}',
        f'moved              {counts["moved"]}',
        f'changed            {changed}',
        f'share              {share:.2f}% of the start against the {arguments.budget:g}% budget: {verdict}',
    ]
    for line in lines:
        progress(line)
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text('\n'.join(lines) + '\n')
    if verdict == 'OVER':
        progress(f'FAIL, {changed} changed cells are {share:.2f}% of {cells}, over the {arguments.budget:g}% budget')
        return 1
    progress(f'PASS, {changed} changed cells are {share:.2f}% of {cells}, within the {arguments.budget:g}% budget')
    return 0


if __name__ == '__main__':
    sys.exit(main())
