#!/usr/bin/env python3
# Implementation checks beside sign-off

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RECORD = re.compile(r'^(own_flat|own_area|own_transition): (\w+)((?: \w+=\S*)*)\s*$')
FIELD = re.compile(r' (\w+)=(\S*)')

# Fields that every record of a kind must carry
FLAT_RECORDS = {
    'session': ['corner', 'mode', 'sdc', 'stepping'],
    'inputs': ['top_netlist', 'bank_netlist', 'top_spef', 'bank_spef'],
    'design': ['banks', 'instances'],
    'parasitics': ['unannotated', 'floating', 'partial', 'not_found'],
    'constraints': ['clock_gates_opened'],
    'setup': ['wns', 'tns', 'violators'],
    'hold': ['wns', 'tns', 'violators'],
    'endpoints': ['unconstrained', 'constant', 'unclocked', 'timed'],
    'bounded_endpoint': ['pin', 'start', 'slack'],
    'skew': ['flip_flops', 'top', 'banks', 'unclocked', 'min', 'max', 'spread', 'earliest', 'latest'],
    'bank_clock': ['bank', 'flip_flops', 'mean'],
    'sram_clock': ['sram', 'bank', 'latency'],
    'unclocked_registers': ['pins'],
    'unannotated_drivers': ['pins'],
    'unconstrained_endpoints': ['pins'],
    'clock_pin': ['slew', 'pin'],
    'clock_transition': ['pins', 'worst', 'worst_pin', 'limit', 'over_limit', 'target', 'over_target'],
    'done': ['seconds'],
}
AREA_RECORDS = {
    'design': ['name', 'level', 'odb', 'instances'],
    'cells': ['kind', 'count', 'area_um2'],
    'utilization': ['core_um2', 'used_um2', 'percent'],
    'slvt': ['cells', 'of', 'percent', 'area_percent'],
    'hold_buffers': ['cells', 'area_um2', 'percent'],
    'banks': ['count', 'order'],
    'channel': ['west', 'east', 'width_um', 'offset_y_um'],
    'done': [],
}
TRANSITION_RECORDS = {
    'session': ['corner', 'mode', 'design', 'sdc'],
    'inputs': ['netlist', 'spef'],
    'constraints': ['clock_gates_opened'],
    'clock_pin': ['slew', 'pin'],
    'clock_transition': ['pins', 'worst', 'worst_pin', 'limit', 'over_limit'],
    'done': ['seconds'],
}


class Broken(Exception):
    pass


def say(check, text):
    print(f'{check}: {text}', flush=True)


def verdict(check, misses, passed):
    for miss in misses:
        say(check, f'FAIL {miss}')
    count = len(misses)
    say(check, f'FAIL, {count} miss{"" if count == 1 else "es"}' if misses else passed)
    return 1 if misses else 0


def number(record, name):
    try:
        return float(record[name])
    except (KeyError, ValueError):
        raise Broken(f'record {record["_key"]} has no number {name}: {record.get(name)!r}')


def parse(path, prefix, known):
    """Read the records of a log, refusing any line of ours that does not parse."""
    path = Path(path)
    if not path.is_file():
        raise Broken(f'no log {path}')
    records = {}
    errors = []
    for line_number, line in enumerate(path.read_text(errors='replace').splitlines(), 1):
        if line.startswith('Error'):
            errors.append(f'{path}:{line_number}: {line.strip()}')
        if not line.startswith(prefix + ':'):
            continue
        match = RECORD.match(line)
        if not match or match.group(1) != prefix:
            raise Broken(f'{path}:{line_number}: unparsed line: {line.strip()}')
        key = match.group(2)
        if key not in known:
            raise Broken(f'{path}:{line_number}: unknown record {key}')
        fields = dict(FIELD.findall(match.group(3)))
        missing = [name for name in known[key] if name not in fields]
        if missing:
            raise Broken(f'{path}:{line_number}: record {key} lacks {", ".join(missing)}')
        fields['_key'] = key
        records.setdefault(key, []).append(fields)
    if errors:
        raise Broken(f'the tool reported an error: {errors[0]}')
    if 'done' not in records:
        raise Broken(f'{path} ends before the session was done (crash, time-out or error)')
    return records


def one(records, key, path):
    if key not in records:
        raise Broken(f'{path} has no {key} record')
    if len(records[key]) != 1:
        raise Broken(f'{path} has {len(records[key])} {key} records, not one')
    return records[key][0]


def run(command, env, log, timeout, check):
    """Start a tool with its output in a log; return the process and its start."""
    handle = open(log, 'w')
    process = subprocess.Popen(command, env=env, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                               start_new_session=True)
    return {'process': process, 'handle': handle, 'log': log, 'start': time.time(),
            'timeout': timeout, 'check': check, 'shown': 0}


def follow(job, prefix):
    """Print the new records of a running tool. Return its exit code, or None while it runs."""
    lines = Path(job['log']).read_text(errors='replace').splitlines()
    for line in lines[job['shown']:]:
        if line.startswith(prefix + ':'):
            say(job['check'], line[len(prefix) + 2:])
        elif line.startswith('Error'):
            say(job['check'], line)
    job['shown'] = len(lines)
    code = job['process'].poll()
    if code is None and time.time() - job['start'] > job['timeout']:
        os.killpg(job['process'].pid, signal.SIGKILL)
        job['process'].wait()
        job['handle'].close()
        return 'timeout'
    if code is not None:
        job['handle'].close()
    return code


def flat_log(out, corner, mode):
    return Path(out) / f'flat_{corner}_{mode}.log'


def command_flat(options):
    check = 'own-flat'
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for log in out.glob('flat_*.log'):
        log.unlink()
    libraries = {'slow': options.slow_libs.split(), 'fast': options.fast_libs.split()}
    inputs = [options.top_netlist, options.bank_netlist, options.top_spef, options.bank_spef]
    missing = [name for name in inputs if not (ROOT / name).is_file()]
    for corner in options.corners.split():
        if corner not in libraries or not libraries[corner]:
            missing.append(f'the Liberty list of corner {corner}')
        else:
            missing += [name for name in libraries[corner] if not Path(name).is_file()]
    for mode in options.modes.split():
        if not (ROOT / options.sdc_dir / f'{mode}.sdc').is_file():
            missing.append(f'{options.sdc_dir}/{mode}.sdc')
    if missing:
        say(check, f'missing input: {", ".join(missing[:5])}')
        say(check, f'FAIL, {len(missing)} inputs missing')
        return 1

    # Run each corner in a session of its own, since a session with several
    # corners mixes their clock latencies.
    sessions = [(corner, mode) for corner in options.corners.split() for mode in options.modes.split()]
    threads = max(1, options.threads // options.jobs)
    say(check, f'{len(sessions)} sessions, {options.jobs} at a time with {threads} threads each, '
               f'time-out {options.timeout} s each')
    waiting = list(sessions)
    running = {}
    failed = []
    while waiting or running:
        while waiting and len(running) < options.jobs:
            corner, mode = waiting.pop(0)
            env = dict(os.environ)
            env.update({
                'OWN_CORNER': corner, 'OWN_MODE': mode, 'OWN_LIBS': ' '.join(libraries[corner]),
                'OWN_TOP_NETLIST': options.top_netlist, 'OWN_BANK_NETLIST': options.bank_netlist,
                'OWN_TOP_SPEF': options.top_spef, 'OWN_BANK_SPEF': options.bank_spef,
                'OWN_SDC': f'{options.sdc_dir}/{mode}.sdc', 'REPAIR_STEPPING': options.stepping,
                'OWN_CLOCK_TRANSITION': str(options.clock_transition),
                'OWN_CLOCK_TRANSITION_B0': str(options.clock_transition_b0),
            })
            command = [options.sta, '-no_init', '-no_splash', '-exit', '-threads', str(threads),
                       str(ROOT / 'scripts' / 'own_flat.tcl')]
            log = flat_log(out, corner, mode)
            say(check, f'{corner} {mode}: started, log {log}')
            running[(corner, mode)] = run(command, env, log, options.timeout, check)
        time.sleep(2)
        for session, job in list(running.items()):
            code = follow(job, 'own_flat')
            if code is None:
                continue
            del running[session]
            seconds = int(time.time() - job['start'])
            if code == 'timeout':
                failed.append(f'{" ".join(session)} timed out after {seconds} s')
            elif code != 0:
                failed.append(f'{" ".join(session)} stopped with exit code {code}')
            else:
                try:
                    parse(job['log'], 'own_flat', FLAT_RECORDS)
                except Broken as problem:
                    failed.append(f'{" ".join(session)}: {problem}')
            say(check, f'{" ".join(session)}: ended after {seconds} s')
    for problem in failed:
        say(check, f'FAIL {problem}')
    say(check, f'FAIL, {len(failed)} of {len(sessions)} sessions' if failed else f'PASS, {len(sessions)} sessions')
    return 1 if failed else 0


def flat_records(options):
    if options.logs:
        logs = [(log, None, None) for log in options.logs]
    else:
        logs = [(flat_log(options.out, corner, mode), corner, mode)
                for corner in options.corners.split() for mode in options.modes.split()]
    found = []
    for log, corner, mode in logs:
        records = parse(log, 'own_flat', FLAT_RECORDS)
        session = one(records, 'session', log)
        if corner and (session['corner'], session['mode']) != (corner, mode):
            raise Broken(f'{log} holds the session {session["corner"]} {session["mode"]}')
        found.append((log, session['corner'], session['mode'], records))
    if not found:
        raise Broken('no session logs named')
    return found


def command_timing(options):
    check = 'own-timing'
    misses = []
    try:
        sessions = flat_records(options)
        say(check, f'{"corner":6} {"mode":6} {"setup WNS":>10} {"TNS":>10} {"fails":>6} '
                   f'{"hold WNS":>10} {"TNS":>10} {"fails":>6}  (ps)')
        for log, corner, mode, records in sessions:
            setup = one(records, 'setup', log)
            hold = one(records, 'hold', log)
            say(check, f'{corner:6} {mode:6} {number(setup, "wns"):10.1f} {number(setup, "tns"):10.1f} '
                       f'{int(number(setup, "violators")):6d} {number(hold, "wns"):10.1f} '
                       f'{number(hold, "tns"):10.1f} {int(number(hold, "violators")):6d}')
            for name, record in (('setup', setup), ('hold', hold)):
                if number(record, 'wns') < 0:
                    misses.append(f'{corner} {mode}: {name} WNS {record["wns"]} ps, TNS {record["tns"]} ps')
            parasitics = one(records, 'parasitics', log)
            endpoints = one(records, 'endpoints', log)
            design = one(records, 'design', log)
            bounded = records.get('bounded_endpoint', [])
            if 'bounded' in endpoints and int(number(endpoints, 'bounded')) != len(bounded):
                raise Broken(f'{log} counts {endpoints["bounded"]} endpoints bounded by set_max_delay '
                             f'and names {len(bounded)}')
            say(check, f'{corner:6} {mode:6} {design["instances"]} instances, '
                       f'{endpoints["timed"]} endpoints, {endpoints["unconstrained"]} unconstrained, '
                       f'{endpoints["constant"]} held constant and {len(bounded)} timed by set_max_delay alone, '
                       f'{parasitics["unannotated"]} drivers without parasitics and {parasitics["partial"]} partly, '
                       f'{parasitics["floating"]} without loads, {parasitics["not_found"]} SPEF names not found')
            for record in bounded:
                say(check, f'{corner:6} {mode:6} {record["pin"]}: timed by set_max_delay from {record["start"]}, '
                           f'slack {record["slack"]} ps, so not unconstrained')
            for name in ('unannotated', 'partial', 'not_found'):
                if number(parasitics, name) > 0:
                    misses.append(f'{corner} {mode}: {parasitics[name]} {name} in the parasitics')
            if number(endpoints, 'unconstrained') > 0:
                named = records.get('unconstrained_endpoints', [{'pins': 'none named'}])[0]['pins']
                misses.append(f'{corner} {mode}: {endpoints["unconstrained"]} unconstrained endpoints '
                              f'({named.replace(",", ", ")})')
            if number(endpoints, 'unclocked') > 0:
                misses.append(f'{corner} {mode}: {endpoints["unclocked"]} unclocked endpoints')
    except Broken as problem:
        misses.append(str(problem))
    return verdict(check, misses, 'PASS, no negative slack and no unconstrained endpoint')


def sram_advances(records, log):
    """Return each SRAM's advance on the mean clock arrival at its own bank's flip-flops."""
    means = {}
    for record in records.get('bank_clock', []):
        if int(number(record, 'flip_flops')) == 0:
            raise Broken(f'{log}: bank {record["bank"]} has no flip-flop with a latency')
        means[record['bank']] = number(record, 'mean')
    advances = []
    for record in records.get('sram_clock', []):
        if record['bank'] not in means:
            raise Broken(f'{log}: no mean clock arrival of {record["bank"]}, the bank of {record["sram"]}')
        if record['latency'] == 'none':
            advances.append((None, record['sram'], record['bank']))
        else:
            advances.append((means[record['bank']] - number(record, 'latency'), record['sram'], record['bank']))
    return means, advances


def command_clocks(options):
    check = 'own-clocks'
    misses = []
    low = options.sram_advance - options.sram_tolerance
    high = options.sram_advance + options.sram_tolerance
    try:
        sessions = flat_records(options)
        say(check, f'{"corner":6} {"mode":6} {"flip-flops":>10} {"min":>7} {"max":>7} {"skew":>7} '
                   f'{"SRAMs":>5} {"advance":>15} {"clock pins":>10} {"worst":>7} {"over A0":>8} {"over B0":>8}  (ps)')
        for log, corner, mode, records in sessions:
            skew = one(records, 'skew', log)
            slew = one(records, 'clock_transition', log)
            means, advances = sram_advances(records, log)
            timed = [advance for advance, _, _ in advances if advance is not None]
            window = f'{min(timed):.1f} to {max(timed):.1f}' if timed else 'none'
            say(check, f'{corner:6} {mode:6} {int(number(skew, "flip_flops")):10d} {number(skew, "min"):7.1f} '
                       f'{number(skew, "max"):7.1f} {number(skew, "spread"):7.1f} {len(advances):5d} {window:>15} '
                       f'{int(number(slew, "pins")):10d} {number(slew, "worst"):7.1f} '
                       f'{int(number(slew, "over_limit")):8d} {int(number(slew, "over_target")):8d}')
            say(check, f'{corner:6} {mode:6} earliest flip-flop {skew["earliest"]}, latest {skew["latest"]}, '
                       f'worst transition at {slew["worst_pin"]}')
            for bank in sorted(means):
                own = [advance for advance, _, name in advances if name == bank and advance is not None]
                spread = f'{min(own):.1f} to {max(own):.1f} ps' if own else 'none'
                say(check, f'{corner:6} {mode:6} {bank} flip-flop mean {means[bank]:.1f} ps, '
                           f'its {len(own)} SRAMs ahead by {spread}')

            if number(skew, 'spread') > options.skew_limit:
                misses.append(f'{corner} {mode}: flip-flop skew {skew["spread"]} ps over {options.skew_limit:g} ps')
            if number(skew, 'unclocked') > 0:
                misses.append(f'{corner} {mode}: {skew["unclocked"]} registers without a latency')
            if len(advances) != options.srams:
                misses.append(f'{corner} {mode}: {len(advances)} SRAM clock pins, not {options.srams}')
            unclocked = [sram for advance, sram, _ in advances if advance is None]
            if unclocked:
                misses.append(f'{corner} {mode}: {len(unclocked)} SRAMs without a latency ({", ".join(unclocked[:4])})')
            outside = sorted((advance, sram) for advance, sram, _ in advances
                             if advance is not None and not low <= advance <= high)
            if outside:
                named = ', '.join(f'{sram} {advance:.1f} ps' for advance, sram in outside[:4])
                misses.append(f'{corner} {mode}: {len(outside)} of {len(advances)} SRAMs are not {low:g} to '
                              f'{high:g} ps ahead of their bank ({named}{", ..." if len(outside) > 4 else ""})')
            if number(slew, 'limit') != options.clock_transition:
                misses.append(f'{corner} {mode}: the session used a limit of {slew["limit"]} ps')
            if number(slew, 'over_limit') > 0:
                misses.append(f'{corner} {mode}: {slew["over_limit"]} clock pins over {slew["limit"]} ps, '
                              f'worst {slew["worst"]} ps')
            say(check, f'{corner:6} {mode:6} B0 figure {slew["target"]} ps: {slew["over_target"]} clock pins '
                       f'over it (not judged)')
    except Broken as problem:
        misses.append(str(problem))
    return verdict(check, misses, f'PASS, flip-flop skew within {options.skew_limit:g} ps, every SRAM '
                                  f'{low:g} to {high:g} ps ahead of its bank and clock transition '
                                  f'within {options.clock_transition:g} ps')


def command_area(options):
    check = f'own-area-{options.level}'
    misses = []
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    log = out / f'area_{options.level}.log'
    try:
        if not Path(options.odb).is_file():
            raise Broken(f'no database {options.odb}')
        env = dict(os.environ)
        env.update({'OWN_ODB': options.odb, 'OWN_LEVEL': options.level,
                    'OWN_HOLD_MASTERS': options.hold_masters, 'OWN_HOLD_NAMES': options.hold_names})
        command = [options.openroad, '-no_init', '-no_splash', '-exit', '-threads', str(options.threads),
                   str(ROOT / 'scripts' / 'own_area.tcl')]
        say(check, f'reading {options.odb}, log {log}')
        job = run(command, env, log, options.timeout, check)
        code = None
        while code is None:
            time.sleep(1)
            code = follow(job, 'own_area')
        if code == 'timeout':
            raise Broken(f'openroad timed out after {options.timeout} s')
        if code != 0:
            raise Broken(f'openroad stopped with exit code {code}')
        records = parse(log, 'own_area', AREA_RECORDS)
        design = one(records, 'design', log)
        expected = {'bank': 'dir_bank', 'slice': 'dir_slice'}[options.level]
        if design['level'] != options.level or design['name'] != expected:
            raise Broken(f'{options.odb} holds {design["name"]}, not {expected}')
        kinds = {record['kind']: record for record in records.get('cells', [])}
        if set(kinds) != {'standard', 'taps', 'macros', 'fill'}:
            raise Broken(f'cell records for {sorted(kinds)}')

        utilization = number(one(records, 'utilization', log), 'percent')
        low, high = options.utilization_window
        if options.level == 'bank':
            inside = 'inside' if low <= utilization <= high else 'outside'
            say(check, f'utilization {utilization:.2f}% (standard cells, taps and SRAMs over the core), '
                       f'{inside} the floorplan window of {low:g} to {high:g}%')
            if utilization > options.utilization_max:
                misses.append(f'utilization {utilization:.2f}% over {options.utilization_max:g}%')
            if int(number(kinds['macros'], 'count')) != 6:
                misses.append(f'{kinds["macros"]["count"]} macros in the bank, not 6')
        else:
            say(check, f'utilization {utilization:.2f}% (not judged at the top)')

        slvt = one(records, 'slvt', log)
        share = number(slvt, 'percent')
        say(check, f'SLVT {slvt["cells"]} of {slvt["of"]} standard cells, {share:.2f}% '
                   f'({slvt["area_percent"]}% of their area), limit {options.slvt_max:g}%')
        if share > options.slvt_max:
            misses.append(f'SLVT share {share:.2f}% over {options.slvt_max:g}%')

        hold = one(records, 'hold_buffers', log)
        hold_share = number(hold, 'percent')
        say(check, f'hold buffers {hold["cells"]} cells ({options.hold_masters} or named {options.hold_names}), '
                   f'{hold["area_um2"]} um2, {hold_share:.2f}% of the standard-cell area, '
                   f'limit under {options.hold_max:g}%')
        if hold_share >= options.hold_max:
            misses.append(f'hold buffers {hold_share:.2f}% of the standard-cell area, not under {options.hold_max:g}%')

        if options.level == 'slice':
            banks = one(records, 'banks', log)
            expected = ','.join(f'u_bank_{index}' for index in range(8))
            if banks['order'] != expected:
                misses.append(f'banks from west to east are {banks["order"]}, not u_bank_0 to u_bank_7')
            channels = records.get('channel', [])
            if len(channels) != 7:
                raise Broken(f'{len(channels)} channel records, not 7')
            for channel in channels:
                width = number(channel, 'width_um')
                # The gap between B3 and B4 holds the hub's column, a placement
                # region of the top and not a channel
                if (channel['west'], channel['east']) == (options.column_west, options.column_east):
                    say(check, f'hub column {channel["west"]} to {channel["east"]} {width:.3f} um')
                    if width <= options.channel_max:
                        misses.append(f'hub column {channel["west"]} to {channel["east"]} {width:.3f} um, '
                                      f'no wider than a channel')
                    continue
                say(check, f'channel {channel["west"]} to {channel["east"]} {width:.3f} um '
                           f'(rows offset {channel["offset_y_um"]} um)')
                if width > options.channel_max or width < 0:
                    misses.append(f'channel {channel["west"]} to {channel["east"]} {width:.3f} um, '
                                  f'not 0 to {options.channel_max:g} um')
    except Broken as problem:
        misses.append(str(problem))
    return verdict(check, misses, 'PASS')


def command_transition(options):
    check = f'own-transition-{options.name}'
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    libraries = {'slow': options.slow_libs.split(), 'typical': options.typical_libs.split(),
                 'fast': options.fast_libs.split()}
    sessions = [(corner, mode) for corner in options.corners.split() for mode in options.modes.split()]
    sdcs = {mode: ROOT / options.sdc_dir / f'{mode}{options.sdc_suffix}.sdc' for mode in options.modes.split()}
    missing = [name for name in (options.netlist, options.spef) if not (ROOT / name).is_file()]
    missing += [str(sdc) for sdc in sdcs.values() if not sdc.is_file()]
    for corner in options.corners.split():
        if not libraries.get(corner):
            missing.append(f'the Liberty list of corner {corner}')
        else:
            missing += [name for name in libraries[corner] if not Path(name).is_file()]
    if missing:
        say(check, f'missing input: {", ".join(missing[:5])}')
        say(check, f'FAIL, {len(missing)} inputs missing')
        return 1

    # Run each corner and mode in a session of its own
    say(check, f'{options.design} against {options.limit:g} ps, {len(sessions)} sessions, '
               f'time-out {options.timeout} s each')
    misses = []
    for corner, mode in sessions:
        env = dict(os.environ)
        env.update({
            'OWN_CORNER': corner, 'OWN_MODE': mode, 'OWN_DESIGN': options.design,
            'OWN_LIBS': ' '.join(libraries[corner]), 'OWN_NETLIST': options.netlist,
            'OWN_SPEF': options.spef, 'OWN_SDC': str(sdcs[mode]),
            'OWN_CLOCK_TRANSITION': str(options.limit),
        })
        command = [options.sta, '-no_init', '-no_splash', '-exit', '-threads', str(options.threads),
                   str(ROOT / 'scripts' / 'own_transition.tcl')]
        log = out / f'transition_{options.name}_{corner}_{mode}.log'
        say(check, f'{corner} {mode}: started, log {log}')
        job = run(command, env, log, options.timeout, check)
        code = None
        while code is None:
            time.sleep(1)
            code = follow(job, 'own_transition')
        try:
            if code == 'timeout':
                raise Broken(f'{corner} {mode}: sta timed out after {options.timeout} s')
            if code != 0:
                raise Broken(f'{corner} {mode}: sta stopped with exit code {code}')
            records = parse(log, 'own_transition', TRANSITION_RECORDS)
            session = one(records, 'session', log)
            if (session['corner'], session['mode']) != (corner, mode):
                raise Broken(f'{log} holds the session {session["corner"]} {session["mode"]}')
            slew = one(records, 'clock_transition', log)
            if number(slew, 'limit') != options.limit:
                raise Broken(f'{corner} {mode}: the session used a limit of {slew["limit"]} ps')
            say(check, f'{corner:6} {mode:6} {slew["pins"]} clock pins, worst {slew["worst"]} ps at '
                       f'{slew["worst_pin"]}, {slew["over_limit"]} over {options.limit:g} ps')
            if number(slew, 'over_limit') > 0:
                misses.append(f'{corner} {mode}: {slew["over_limit"]} clock pins over {options.limit:g} ps, '
                              f'worst {slew["worst"]} ps at {slew["worst_pin"]}')
        except Broken as problem:
            misses.append(str(problem))
    return verdict(check, misses, f'PASS, every clock pin within {options.limit:g} ps in {len(sessions)} sessions')


def main():
    parser = argparse.ArgumentParser(description='Implementation checks beside sign-off')
    commands = parser.add_subparsers(dest='command', required=True)

    flat = commands.add_parser('flat', help='run the flat timing sessions')
    flat.add_argument('--top-netlist', required=True)
    flat.add_argument('--bank-netlist', required=True)
    flat.add_argument('--top-spef', required=True)
    flat.add_argument('--bank-spef', required=True)
    flat.add_argument('--slow-libs', required=True)
    flat.add_argument('--fast-libs', required=True)
    flat.add_argument('--sdc-dir', default='constraints/dir_slice')
    flat.add_argument('--stepping', default='A0')
    flat.add_argument('--sta', default='sta')
    flat.add_argument('--jobs', type=int, default=1)
    flat.add_argument('--threads', type=int, default=2)
    flat.add_argument('--timeout', type=int, default=2400)

    for name, handler in (('timing', command_timing), ('clocks', command_clocks)):
        sub = commands.add_parser(name, help=f'judge the {name} of the flat sessions')
        sub.add_argument('--logs', nargs='*', help='session logs, in place of the ones under --out')
        sub.add_argument('--skew-limit', type=float, default=100)
        sub.add_argument('--srams', type=int, default=48)
        sub.add_argument('--sram-advance', type=float, default=50)
        sub.add_argument('--sram-tolerance', type=float, default=25)

    for sub in (flat, commands.choices['timing'], commands.choices['clocks']):
        sub.add_argument('--out', default='build/own_checks')
        sub.add_argument('--corners', default='slow fast')
        sub.add_argument('--modes', default='func shift')
        sub.add_argument('--clock-transition', type=float, default=70)
        sub.add_argument('--clock-transition-b0', type=float, default=50)

    area = commands.add_parser('area', help='area figures of a database')
    area.add_argument('--odb', required=True)
    area.add_argument('--level', choices=['bank', 'slice'], required=True)
    area.add_argument('--out', default='build/own_checks')
    area.add_argument('--openroad', default='openroad')
    area.add_argument('--threads', type=int, default=2)
    area.add_argument('--timeout', type=int, default=600)
    area.add_argument('--utilization-max', type=float, default=54)
    area.add_argument('--utilization-window', type=float, nargs=2, default=[50, 54])
    area.add_argument('--channel-max', type=float, default=12)
    area.add_argument('--column-west', default='u_bank_3')
    area.add_argument('--column-east', default='u_bank_4')
    area.add_argument('--slvt-max', type=float, default=28)
    area.add_argument('--hold-max', type=float, default=10)
    area.add_argument('--hold-masters', default='HB*')
    area.add_argument('--hold-names', default='hold*')

    transition = commands.add_parser('transition', help='clock transition of one level')
    transition.add_argument('--name', required=True, help='name of the layout, for the logs')
    transition.add_argument('--design', required=True)
    transition.add_argument('--netlist', required=True)
    transition.add_argument('--spef', required=True)
    transition.add_argument('--sdc-dir', required=True)
    transition.add_argument('--sdc-suffix', default='')
    transition.add_argument('--limit', type=float, required=True)
    transition.add_argument('--slow-libs', required=True)
    transition.add_argument('--typical-libs', required=True)
    transition.add_argument('--fast-libs', required=True)
    transition.add_argument('--corners', default='slow typical fast')
    transition.add_argument('--modes', default='func shift')
    transition.add_argument('--out', default='build/own_checks')
    transition.add_argument('--sta', default='sta')
    transition.add_argument('--threads', type=int, default=2)
    transition.add_argument('--timeout', type=int, default=900)

    options = parser.parse_args()
    handlers = {'flat': command_flat, 'timing': command_timing, 'clocks': command_clocks, 'area': command_area,
                'transition': command_transition}
    try:
        return handlers[options.command](options)
    except Exception as problem:
        say(f'own-{options.command}', f'FAIL, the script stopped: {problem!r}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
