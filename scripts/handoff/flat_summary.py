#!/usr/bin/env python3
"""Summary of the flat timing runs on the hand-off views."""

import argparse
import os
import re
import sys

ROW = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def worst_endpoints(paths, count):
    # The endpoints of every path group, by side, worst first
    found = {"setup": [], "hold": []}
    side = None
    group = None
    with open(paths) as stream:
        for line in stream:
            line = line.rstrip("\n")
            heading = re.match(r"^(max|min)_delay/(?:setup|hold) group (.+)$", line)
            if heading:
                side = "setup" if heading.group(1) == "max" else "hold"
                group = heading.group(2)
                continue
            if line.startswith("Startpoint:"):
                side = None
            row = ROW.match(line)
            if side and row:
                found[side].append((float(row.group(4)), row.group(1), group))
    return {key: sorted(values)[:count] for key, values in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", default=[], help="MODE_CORNER=FOLDER")
    parser.add_argument("--source", default="", help="what the runs read, for the heading")
    parser.add_argument("--worst", type=int, default=3, help="endpoints listed for each side")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    table = [f"{'mode':6} {'corner':6} {'setup ps':>9} {'failing':>8} {'hold ps':>9} {'failing':>8}  parasitics"]
    details = []
    aims = []
    unread = []
    for entry in arguments.run:
        name, folder = entry.split("=", 1)
        mode, corner = name.split("_", 1)
        result = os.path.join(folder, "result.txt")
        lines = open(result).read().splitlines() if os.path.exists(result) else []
        if not lines or lines[-1] != "end":
            unread.append(f"{name}: no finished result in {folder}")
            continue
        figures = {}
        notes = []
        for line in lines:
            if line.startswith("note "):
                notes.append(line[5:])
                continue
            if line.startswith("aim "):
                if not re.match(r"^aim \S+  .* (MET|MISSED)$", line):
                    unread.append(f"{name}: unparsed aim line '{line}'")
                aims.append(line)
                continue
            match = re.match(r"^(pass|miss) flat_timing_(setup|hold)_\S+  (.*)$", line)
            if not match:
                continue
            verdict, side, text = match.groups()
            if text.startswith("not run:"):
                unread.append(f"{name}: {text}")
                break
            slack = re.match(r"^(-?[\d.]+) ps", text)
            failing = re.search(r", (\d+) endpoints below 0 \(([^)]*)\)", text)
            figures[side] = (slack.group(1) if slack else "?", failing.group(1) if failing else "0",
                             failing.group(2) if failing else "", verdict)
        else:
            parasitics = ""
            log = os.path.join(folder, "run.log")
            if os.path.exists(log):
                for line in open(log):
                    match = re.match(r"^parasitics: (\d+ of \d+ drivers unannotated)", line)
                    if match:
                        parasitics = match.group(1)
            setup = figures.get("setup", ("?", "?", "", "miss"))
            hold = figures.get("hold", ("?", "?", "", "miss"))
            table.append(f"{mode:6} {corner:6} {setup[0]:>9} {setup[1]:>8} {hold[0]:>9} {hold[1]:>8}  {parasitics}")
            details.append("")
            details.append(f"{name}: setup {setup[3]}, hold {hold[3]}")
            details.extend(f"  {note}" for note in notes)
            for side, figure in (("setup", setup), ("hold", hold)):
                if figure[2]:
                    details.append(f"  {side} endpoints below 0 by level: {figure[2]}")
            paths = os.path.join(folder, "paths.txt")
            if os.path.exists(paths):
                for side, rows in worst_endpoints(paths, arguments.worst).items():
                    for slack, endpoint, group in rows:
                        details.append(f"  {side:5} {slack:9.2f} ps  {endpoint}  (group {group})")
                details.append(f"  paths: {paths}")

    lines = [f"flat timing of {arguments.source}" if arguments.source else "flat timing", ""] + table
    if aims:
        lines += [""] + aims
    lines += details
    if unread:
        lines += [""] + [f"not read: {text}" for text in unread]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if unread else 0


if __name__ == "__main__":
    sys.exit(main())
