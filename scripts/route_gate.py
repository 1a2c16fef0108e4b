#!/usr/bin/env python3
"""Router violations and routed slack of each level, against the open items."""

import argparse
import pathlib
import re
import sys

# The routed stage of a level and the word that opens its figures in the log
STAGES = {"5_route": "extracted", "5_eco": "after"}


def listed_keys(pending):
    keys = set()
    for line in pending.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def violations(report):
    # The router writes one block per violation, each opening with its rule
    text = report.read_text()
    return len(re.findall(r"^violation type:", text, re.MULTILINE))


def slacks(log, word):
    slack = re.compile(rf"^{word} slack at (\w+): setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$")
    tns = re.compile(rf"^{word} TNS: (-?[0-9.]+) ps setup, (-?[0-9.]+) ps hold$")
    found = {}
    total = None
    for line in log.read_text().splitlines():
        match = slack.match(line.strip())
        if match:
            corner, setup, hold = match.groups()
            found[corner] = (float(setup), float(hold))
        match = tns.match(line.strip())
        if match:
            total = (float(match.group(1)), float(match.group(2)))
    return found, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+", help="LEVEL or LEVEL=STAGE, where STAGE is the last routed stage")
    options = parser.parse_args()

    build = pathlib.Path(options.build)
    keys = listed_keys(pathlib.Path(options.pending))
    misses = []
    levels = []
    for entry in options.levels:
        level, _, stage = entry.partition("=")
        stage = stage or "5_eco"
        if stage not in STAGES:
            print(f"{level}: unknown stage {stage}")
            return 1
        levels.append(level)
        report = build / level / f"{stage}_drc.rpt"
        log = build / level / f"{stage}.log"
        for path in (report, log):
            if not path.is_file():
                print(f"{level}: missing {path}")
                return 1
        count = violations(report)
        print(f"{level}: {count} router violations")
        if count:
            misses.append((f"route_drc_{level}", f"{count} violations"))
        figures, total = slacks(log, STAGES[stage])
        if set(figures) != {"ss", "ff"} or total is None:
            print(f"{level}: no extracted slack at both corners, or no TNS, in {log}")
            return 1
        print(f"{level}: TNS {total[0]:.1f} ps setup, {total[1]:.1f} ps hold")
        if total[0] < 0:
            misses.append((f"route_tns_setup_{level}", f"{total[0]:.1f} ps"))
        if total[1] < 0:
            misses.append((f"route_tns_hold_{level}", f"{total[1]:.1f} ps"))
        for corner, (setup, hold) in sorted(figures.items()):
            print(f"{level}: {corner} setup {setup:.2f} ps, hold {hold:.2f} ps")
            if setup < 0:
                misses.append((f"route_setup_{level}_{corner}", f"{setup:.2f} ps"))
            if hold < 0:
                misses.append((f"route_hold_{level}_{corner}", f"{hold:.2f} ps"))

    status = 0
    for key, figure in misses:
        if key in keys:
            print(f"listed: {key} {figure}")
        else:
            print(f"FAIL: {key} {figure} is not in {options.pending}")
            status = 1
    missed = {key for key, _ in misses}
    for key in sorted(keys):
        judged = any(key.startswith("route_") and (key.endswith("_" + level) or f"_{level}_" in key)
                     for level in levels)
        if judged and key not in missed:
            print(f"note: {key} is listed but nothing fails under it; remove its row")
    print("route gate:", "PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
