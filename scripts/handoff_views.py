#!/usr/bin/env python3
# List of the hand-off views

import argparse
import os
import re
import sys

REVISIONS = ("A0", "B0")
LEVELS = ("dir_bank", "dir_slice")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def expected(level):
    views = [
        (f"{level}.gds", "layout, GDS"),
        (f"{level}.lef", "abstract, LEF"),
    ]
    for corner in CORNERS:
        views.append((f"{level}_{corner}.lib", f"timing model, {corner} corner"))
    views += [
        (f"{level}.v", "netlist"),
        (f"{level}.spef", "parasitics, SPEF"),
    ]
    for mode in MODES:
        views.append((f"{level}_{mode}.sdc", f"constraints, {mode} mode"))
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                views.append((f"{level}_{mode}_{corner}_{check}.rpt",
                              f"{check}, {mode} mode, {corner} corner"))
    views += [
        (f"{level}_ir.rpt", "IR drop of VDD and VSS, typical corner"),
        (f"{level}_power.txt", "power behind the IR drop"),
    ]
    return views


def read_source(path):
    source = {}
    with open(path) as file:
        for line in file:
            key, _, value = line.rstrip("\n").partition(" ")
            source[key] = value
    for key in ("revision", "level", "run", "database", "flow"):
        if not source.get(key):
            raise SystemExit(f"handoff_views: {path} has no '{key}' line")
    return source


def size_text(size):
    for unit, scale in (("MB", 1 << 20), ("kB", 1 << 10)):
        if size >= scale:
            return f"{size / scale:,.1f} {unit}"
    return f"{size} B"


def slack_text(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^worst slack (?:max|min) (\S+)", text, re.M)
    if not match:
        raise SystemExit(f"handoff_views: {path} has no worst slack line")
    return f"{float(match.group(1)):+.1f} ps"


def drop_text(path):
    with open(path) as file:
        text = file.read()
    drops = re.findall(r"^Net\s*:\s*(\S+).*?^Percentage drop\s*:\s*(\S+)\s*%", text, re.M | re.S)
    if len(drops) != 2:
        raise SystemExit(f"handoff_views: {path} does not give the drop of both nets")
    return ", ".join(f"{net} {float(drop):.2f}%" for net, drop in drops)


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def level_section(folder, source):
    level = source["level"]
    rows = [("File", "View", "Size", "Result")]
    missing = []
    for name, view in expected(level):
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        result = ""
        if name.endswith("_setup.rpt") or name.endswith("_hold.rpt"):
            result = slack_text(path)
        elif name.endswith("_ir.rpt"):
            result = drop_text(path)
        rows.append((name, view, size_text(os.path.getsize(path)), result))
    if missing:
        raise SystemExit(f"handoff_views: {folder} lacks " + ", ".join(missing))
    title = f"{source['revision']}, {level} (run {source['run']})"
    lines = [title, "-" * len(title), ""]
    lines.append(f"Written from {source['database']} with the flow of {source['flow']}.")
    lines.append("")
    lines += table(rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="List the hand-off views with their sizes")
    parser.add_argument("handoff", help="the hand-off folder, holding REVISION/LEVEL")
    parser.add_argument("output", help="the list to write")
    arguments = parser.parse_args()

    lines = [
        "Hand-off views",
        "==============",
        "",
        "Written by scripts/handoff_views.py (make handoff-bank, make",
        "handoff-slice) from the views in build/handoff; edit the generator,",
        "not this list. Sizes are those of the files as written, and the",
        "results are the worst slack of each timing report and the drop of",
        "each supply.",
        "",
    ]
    found = 0
    for revision in REVISIONS:
        for level in LEVELS:
            folder = os.path.join(arguments.handoff, revision, level)
            path = os.path.join(folder, "source.txt")
            if not os.path.isfile(path):
                continue
            source = read_source(path)
            if source["revision"] != revision or source["level"] != level:
                raise SystemExit(f"handoff_views: {path} names {source['revision']} {source['level']}")
            print(f"handoff_views: {revision} {level} from run {source['run']}")
            lines += level_section(folder, source)
            found += 1
    if not found:
        raise SystemExit(f"handoff_views: no hand-off views under {arguments.handoff}")

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines).rstrip() + "\n")
    print(f"handoff_views: wrote {arguments.output} with {found} levels")


if __name__ == "__main__":
    sys.exit(main())
