#!/usr/bin/env python3
# Scan flush on broken netlists

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_flush  # noqa: E402

# Each case breaks one pin of the middle scan flop, and names the message
# that the flush must stop with
CASES = [
    ("cut", "SI", "", "is open"),
    ("enable", "SE", "1'b0", "chains did not flush"),
]


def main():
    parser = argparse.ArgumentParser(description="Check that the scan flush fails on broken netlists")
    parser.add_argument("--netlist", required=True, help="a good netlist, .v or .odb")
    parser.add_argument("--out", required=True)
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- then the flush's own options")
    args = parser.parse_args()
    options = args.check[1:] if args.check[:1] == ["--"] else args.check
    work = os.path.abspath(args.out)
    os.makedirs(work, exist_ok=True)

    try:
        good = scan_flush.netlist_file(args.netlist, work, "good", 600)
    except scan_flush.FlushError as error:
        print(f"scan_flush_case: FAIL: {error}", flush=True)
        return 1
    with open(good) as handle:
        text = handle.read()
    flops = list(re.finditer(r"^ (SDFH\w+) (\S+) +\((.*?)\);", text, re.S | re.M))
    if not flops:
        print(f"scan_flush_case: FAIL: {good} holds no scan flop", flush=True)
        return 1
    flop = flops[len(flops) // 2]

    failures = 0
    for name, pin, value, message in CASES:
        # Write the broken netlist
        connections, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", flop.group(3))
        if count != 1:
            print(f"scan_flush_case: FAIL: {flop.group(2)} has no pin {pin}", flush=True)
            return 1
        broken = os.path.join(work, f"{name}.v")
        with open(broken, "w") as handle:
            handle.write(text[:flop.start(3)] + connections + text[flop.end(3):])
        print(f"scan_flush_case: {name}: {pin} of {flop.group(2)} set to '{value}' in {broken}", flush=True)

        # Run the flush, which must fail with the case's message
        log_path = os.path.join(work, f"{name}.log")
        command = [sys.executable, scan_flush.__file__, "--netlist", broken, "--out", os.path.join(work, name)] + options
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        with open(log_path) as log:
            output = log.read()
        verdicts = [line for line in output.splitlines() if "FAIL" in line]
        for line in verdicts:
            print(f"scan_flush_case: {name}: {line}", flush=True)
        if status == 1 and any(message in line for line in verdicts):
            print(f"scan_flush_case: {name}: the flush failed as it must", flush=True)
        else:
            print(f"scan_flush_case: {name}: FAIL: expected exit 1 with '{message}', "
                  f"got exit {status}, see {log_path}", flush=True)
            failures += 1

    print(f"scan_flush_case: {'FAIL' if failures else 'PASS'}, {len(CASES) - failures} of {len(CASES)} cases caught",
          flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
