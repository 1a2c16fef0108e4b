#!/usr/bin/env python3
"""Worst endpoints of the hand-off's flat timing against the own flat timing."""

import argparse
import hashlib
import os
import re
import sys

HEADING = re.compile(r"^(max|min)_delay/(setup|hold) group (.+)$")
ROW = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


class Unread(Exception):
    pass


def endpoint_tables(path):
    # Slack of each endpoint by side and path group from a report in the
    # end format, up to the first full path
    if not os.path.exists(path):
        raise Unread(f"missing {path}")
    tables = {"setup": {}, "hold": {}}
    side = group = None
    headings = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("Startpoint:"):
                break
            heading = HEADING.match(line)
            if heading:
                side, group = heading.group(2), heading.group(3)
                tables[side].setdefault(group, {})
                headings += 1
                continue
            row = ROW.match(line)
            if row and side:
                tables[side][group].setdefault(row.group(1), float(row.group(4)))
                continue
            if line.strip() and not re.match(r"^(\s*Required\s+Actual|Endpoint\s+Delay|-+)\s*", line):
                raise Unread(f"unparsed line {number} of {path}: {line}")
    if not headings:
        raise Unread(f"no path group in {path}")
    return tables


def worst(tables, side, count):
    rows = [(slack, group, name) for group, ends in tables[side].items() for name, slack in ends.items()]
    return sorted(rows)[:count]


def finished(folder):
    result = os.path.join(folder, "result.txt")
    if not os.path.exists(result):
        raise Unread(f"no result in {folder}")
    lines = open(result).read().splitlines()
    if not lines or lines[-1] != "end":
        raise Unread(f"{result} is unfinished")
    for line in lines:
        if re.match(r"^miss \S+  not run:", line):
            raise Unread(f"{result}: {line}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare(run, handoff, own, count, tolerance):
    # The worst endpoints of either run, each with both slacks
    lines = [f"{run}: {'side':5} {'hand-off':>9} {'own':>9} {'own - hand-off':>14}  endpoint (group)"]
    failures = 0
    largest = 0.0
    for side in ("setup", "hold"):
        keys = []
        for tables in (handoff["worst"], own["worst"]):
            for _, group, name in worst(tables, side, count):
                if (group, name) not in keys:
                    keys.append((group, name))
        rows = []
        for group, name in keys:
            slacks = [tables[side].get(group, {}).get(name) for tables in (handoff["all"], own["all"])]
            rows.append((min(slack for slack in slacks if slack is not None), group, name, slacks))
        for _, group, name, (theirs, ours) in sorted(rows):
            if theirs is None or ours is None:
                failures += 1
                lines.append(f"{run}: {side:5} {figure(theirs):>9} {figure(ours):>9} {'':>14}  {name} ({group})"
                             "  FAIL: not among the other run's endpoints of its group")
                continue
            difference = ours - theirs
            largest = max(largest, abs(difference))
            verdict = "ok" if abs(difference) <= tolerance else "FAIL"
            failures += verdict == "FAIL"
            lines.append(f"{run}: {side:5} {theirs:9.2f} {ours:9.2f} {difference:+14.2f}  {name} ({group})  {verdict}")
    return lines, failures, largest


def figure(slack):
    return "-" if slack is None else f"{slack:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", default=[], help="MODE_CORNER=HANDOFF_FOLDER=OWN_FOLDER")
    parser.add_argument("--same", action="append", default=[], help="HANDOFF_FILE=OWN_FILE, which must have one content")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints of each run and side")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference, in ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    problems = []
    try:
        for pair in arguments.same:
            first, second = pair.split("=", 1)
            for path in (first, second):
                if not os.path.exists(path):
                    raise Unread(f"missing {path}")
            if sha256(first) != sha256(second):
                problems.append(f"{first} and {second} differ")
        if not arguments.run:
            raise Unread("no run to compare")
        for entry in arguments.run:
            run, handoff_folder, own_folder = entry.split("=", 2)
            runs = []
            for folder in (handoff_folder, own_folder):
                finished(folder)
                runs.append({"worst": endpoint_tables(os.path.join(folder, "paths.txt")),
                             "all": endpoint_tables(os.path.join(folder, "endpoints.txt"))})
            table, failures, largest = compare(run, *runs, arguments.count, arguments.tolerance)
            lines += table
            lines += [f"{run}: largest difference {largest:.2f} ps, "
                      f"differences over {arguments.tolerance:g} ps: {failures}", ""]
            if failures:
                problems.append(f"{run}: differences over {arguments.tolerance:g} ps: {failures}")
    except (Unread, OSError, ValueError) as error:
        problems.append(f"not compared: {error}")
    lines += [f"FAIL {problem}" for problem in problems] or [
        f"PASS the hand-off's and the own flat timing agree within {arguments.tolerance:g} ps at their "
        f"{arguments.count} worst setup and hold endpoints"]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
