#!/usr/bin/env python3
"""Router violations and routed slack of each level, against the open items."""

import argparse
import pathlib
import re
import sys

SLACK = re.compile(r"^extracted slack at (\w+): setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$")
TNS = re.compile(r"^extracted TNS: (-?[0-9.]+) ps setup, (-?[0-9.]+) ps hold$")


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


def slacks(log):
    found = {}
    total = None
    for line in log.read_text().splitlines():
        match = SLACK.match(line.strip())
        if match:
            corner, setup, hold = match.groups()
            found[corner] = (float(setup), float(hold))
        match = TNS.match(line.strip())
        if match:
            total = (float(match.group(1)), float(match.group(2)))
    return found, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+")
    options = parser.parse_args()

    build = pathlib.Path(options.build)
    keys = listed_keys(pathlib.Path(options.pending))
    misses = []
    for level in options.levels:
        report = build / level / "5_route_drc.rpt"
        log = build / level / "5_route.log"
        for path in (report, log):
            if not path.is_file():
                print(f"{level}: missing {path}")
                return 1
        count = violations(report)
        print(f"{level}: {count} router violations")
        if count:
            misses.append((f"route_drc_{level}", f"{count} violations"))
        figures, total = slacks(log)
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
                     for level in options.levels)
        if judged and key not in missed:
            print(f"note: {key} is listed but nothing fails under it; remove its row")
    print("route gate:", "PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
