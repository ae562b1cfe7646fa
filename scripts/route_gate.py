#!/usr/bin/env python3
# Global-route gate ahead of detailed routing

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = 'route-gate'
REPORT = re.compile(r'^\[INFO GRT-0096\] Final congestion report:\s*$')
ROW = re.compile(r'^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$')
RULE = re.compile(r'^-{20,}\s*$')
WRITE = re.compile(r'^write_db\s+(\S+)\s*$')
ERROR = re.compile(r'^(\[ERROR|Error)')
CONGESTED = 'GRT-0115'
# Categories of earlier congestion iterations, which the final route replaces,
# and of the final route. Other tools' markers (pdngen's "PDN") are listed
# but not judged here.
ITERATION = re.compile(r'^Global route - iter \d+$')
FINAL = re.compile(r'^Global route$')


class Broken(Exception):
    pass


def say(text):
    print(f'{CHECK}: {text}', flush=True)


def congestion_table(lines, start, log):
    """Read the layer rows and the total of the report that begins at line start."""
    rows = []
    index = start + 1
    if index >= len(lines) or not lines[index].startswith('Layer'):
        raise Broken(f'{log}:{index + 1}: no header under the congestion report')
    index += 1
    if index >= len(lines) or not RULE.match(lines[index]):
        raise Broken(f'{log}:{index + 1}: no rule under the header')
    index += 1
    while index < len(lines) and not RULE.match(lines[index]):
        match = ROW.match(lines[index])
        if not match:
            raise Broken(f'{log}:{index + 1}: unparsed layer row: {lines[index].strip()}')
        rows.append((match.group(1), int(match.group(7))))
        index += 1
    index += 1
    if index >= len(lines):
        raise Broken(f'{log}: the congestion report ends before its total')
    match = ROW.match(lines[index])
    if not match or match.group(1) != 'Total':
        raise Broken(f'{log}:{index + 1}: unparsed total row: {lines[index].strip()}')
    total = int(match.group(7))
    if not rows:
        raise Broken(f'{log}: the congestion report lists no layer')
    if sum(overflow for _, overflow in rows) != total:
        raise Broken(f'{log}: the layers add up to {sum(o for _, o in rows)} tracks of overflow, '
                     f'the total says {total}')
    return rows, total, float(match.group(4)), index


def read_log(log, odb_name):
    """Return the overflow of the last congestion report, which the database written after it holds."""
    if not log.is_file():
        raise Broken(f'no global-route log {log}')
    lines = log.read_text(errors='replace').splitlines()
    errors = [f'{log}:{number}: {line.strip()}' for number, line in enumerate(lines, 1) if ERROR.match(line)]
    if errors:
        raise Broken(f'the global route reported an error: {errors[0]}')
    reports = [index for index, line in enumerate(lines) if REPORT.match(line)]
    if not reports:
        raise Broken(f'{log} has no final congestion report')
    rows, total, usage, end = congestion_table(lines, reports[-1], log)
    written = [WRITE.match(line).group(1) for line in lines[end:] if WRITE.match(line)]
    matching = [path for path in written if Path(path).name == odb_name]
    if not matching:
        raise Broken(f'{log} writes no {odb_name} after its last congestion report')
    congested = any(CONGESTED in line for line in lines[reports[-1]:])
    say(f'{log}: final congestion report at line {reports[-1] + 1}, usage {usage:.2f}%, '
        f'overflow {total} tracks, written to {matching[-1]}')
    return rows, total, congested


def read_database(odb, design, openroad, timeout):
    """Return the congestion markers of the database and how many nets carry guides."""
    if not odb.is_file():
        raise Broken(f'no database {odb}')
    env = dict(os.environ, ROUTE_GATE_ODB=str(odb))
    command = [openroad, '-no_init', '-no_splash', '-exit', '-threads', '1', str(ROOT / 'scripts' / 'route_gate.tcl')]
    say(f'reading {odb}')
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Broken(f'openroad timed out after {timeout} s on {odb}')
    except OSError as problem:
        raise Broken(f'openroad could not start: {problem}')
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-1:]
        raise Broken(f'openroad stopped with exit code {result.returncode} on {odb}: {" ".join(tail)}')
    block = None
    nets = None
    categories = []
    done = False
    for line in result.stdout.splitlines():
        if not line.startswith('route_gate:'):
            continue
        text = line[len('route_gate:'):].strip()
        if match := re.fullmatch(r'block (\S+)', text):
            block = match.group(1)
        elif match := re.fullmatch(r'nets (\d+) guided (\d+)', text):
            nets = (int(match.group(1)), int(match.group(2)))
        elif match := re.fullmatch(r'markers (\d+) (.+)', text):
            categories.append((match.group(2), int(match.group(1))))
        elif text == 'done':
            done = True
        else:
            raise Broken(f'unparsed line of route_gate.tcl: {line.strip()}')
    if not done or block is None or nets is None:
        raise Broken(f'route_gate.tcl ended before it read all of {odb}')
    if design and block != design:
        raise Broken(f'{odb} holds {block}, not {design}')
    if nets[1] == 0:
        raise Broken(f'no net of {odb} carries a route guide, so it holds no global route')
    say(f'{odb}: {block}, {nets[1]} of {nets[0]} nets carry route guides')
    final = [(name, count) for name, count in categories if FINAL.match(name)]
    for name, count in categories:
        if ITERATION.match(name):
            kind = 'earlier iteration'
        elif FINAL.match(name):
            kind = 'final route'
        else:
            kind = 'not the global route, not judged'
        say(f'{odb}: {count} markers in "{name}" ({kind})')
    return final


def main():
    parser = argparse.ArgumentParser(description='Fail when the global route that detailed routing reads has overflow')
    parser.add_argument('--log', required=True, help='log of the global route (5_1_grt.log)')
    parser.add_argument('--odb', help='database that the global route wrote (5_1_grt.odb)')
    parser.add_argument('--design', help='block name that the database must hold')
    parser.add_argument('--openroad', default='openroad')
    parser.add_argument('--timeout', type=int, default=600)
    options = parser.parse_args()

    misses = []
    try:
        log = Path(options.log)
        odb = Path(options.odb) if options.odb else None
        rows, total, congested = read_log(log, odb.name if odb else '5_1_grt.odb')
        if total > 0:
            layers = ', '.join(f'{layer} {overflow}' for layer, overflow in rows if overflow)
            misses.append(f'{log}: global route overflow of {total} tracks ({layers})')
        elif congested:
            misses.append(f'{log}: the router warns of congestion ({CONGESTED}) with a total overflow of 0')

        # The log must describe the database, so it may not be older
        if odb:
            if odb.is_file() and log.stat().st_mtime < odb.stat().st_mtime:
                raise Broken(f'{odb} is newer than {log}, which therefore does not describe it')
            for name, count in read_database(odb, options.design, options.openroad, options.timeout):
                if count > 0:
                    misses.append(f'{odb}: {count} congestion markers in "{name}"')
        else:
            say('no database named, the log alone is judged')
    except Broken as problem:
        misses.append(f'cannot tell the overflow: {problem}')

    for miss in misses:
        say(f'FAIL {miss}')
    if misses:
        say('FAIL, detailed routing must not start on this global route')
        return 1
    say('PASS, no overflow in the global route')
    return 0


if __name__ == '__main__':
    sys.exit(main())
