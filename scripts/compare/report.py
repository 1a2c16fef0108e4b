#!/usr/bin/env python3
"""The flow's timing against the sign-off's at the same endpoints."""

import argparse
import os
import sys

FIELDS = ("kind", "check", "endpoint", "startpoint", "class", "slack", "data", "launch", "capture")


def read_table(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != len(FIELDS):
                raise ValueError(f"{path}:{number}: {len(words)} fields, not {len(FIELDS)}")
            row = dict(zip(FIELDS, words))
            for key in ("slack", "data", "launch", "capture"):
                row[key] = float(row[key])
            rows.append(row)
    if not rows:
        raise ValueError(f"{path} has no endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True,
                        help="most slack, ps, that the flow may read over the sign-off at an endpoint")
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+", help="folders LEVEL/MODE_CORNER with signoff.tsv and flow.tsv")
    args = parser.parse_args()

    lines = []
    problems = []
    for folder in args.runs:
        folder = folder.rstrip("/")
        run = "/".join(folder.split("/")[-2:])
        try:
            signoff = read_table(os.path.join(folder, "signoff.tsv"))
            flow = read_table(os.path.join(folder, "flow.tsv"))
        except (OSError, ValueError) as error:
            problems.append(f"{run}: {error}")
            continue
        if len(signoff) != len(flow):
            problems.append(f"{run}: {len(signoff)} endpoints in the sign-off's table, {len(flow)} in the flow's")
            continue

        worst = {key: (0.0, "") for key in ("slack", "data", "launch", "capture")}
        bands = {}
        for ours, theirs in zip(flow, signoff):
            if ours["endpoint"] != theirs["endpoint"] or ours["check"] != theirs["check"]:
                problems.append(f"{run}: {ours['endpoint']} against {theirs['endpoint']}")
                continue
            for key in worst:
                difference = ours[key] - theirs[key]
                if abs(difference) > abs(worst[key][0]):
                    worst[key] = (difference, f"{theirs['check']} {theirs['endpoint']}")
            # The flow may read less slack than the sign-off, which costs repair,
            # but not more, which would hide a miss
            difference = ours["slack"] - theirs["slack"]
            if difference > args.limit:
                problems.append(f"{run}: {theirs['check']} slack at {theirs['endpoint']} is {ours['slack']:.2f} ps "
                                f"in the flow and {theirs['slack']:.2f} ps in the sign-off's reading")
            ports = "/" not in theirs["endpoint"] or theirs["class"].startswith("port>")
            band = (theirs["check"], "ports" if ports else "registers")
            low, high, count, close = bands.get(band, (difference, difference, 0, 0))
            bands[band] = (min(low, difference), max(high, difference), count + 1, close + (abs(difference) <= args.limit))
            lines.append(f"{run:22} {theirs['kind']:5} {theirs['check']:5} {theirs['slack']:9.2f} {ours['slack']:9.2f} "
                         f"{ours['slack'] - theirs['slack']:7.2f} {ours['capture'] - theirs['capture']:7.2f} "
                         f"{ours['launch'] - theirs['launch']:7.2f} {theirs['endpoint']}")
        summary = ", ".join(f"{key} {value:+.2f} ps" for key, (value, _) in worst.items())
        lines.append(f"{run:22} largest flow - sign-off: {summary} ({len(flow)} endpoints)")
        for (check, kind), (low, high, count, close) in sorted(bands.items()):
            lines.append(f"{run:22} band {check} {kind}: {low:+.2f} to {high:+.2f} ps, {close} of {count} within "
                         f"{args.limit:g} ps")

    header = (f"{'run':22} {'kind':5} {'check':5} {'signoff':>9} {'flow':>9} {'slack':>7} {'capture':>7} "
              f"{'launch':>7} endpoint (differences are flow - sign-off, ps)")
    with open(args.out, "w") as out:
        out.write(header + "\n" + "\n".join(lines) + "\n")
        for problem in problems:
            out.write(f"problem: {problem}\n")
    for line in lines:
        if " band " in line:
            print(line)
    for problem in problems[:20]:
        print(f"problem: {problem}")
    if problems:
        print(f"FLOW AGAINST SIGN-OFF: {len(problems)} problems (the flow may read at most {args.limit:g} ps "
              f"more slack), see {args.out}")
        return 1
    print(f"FLOW AGAINST SIGN-OFF: the flow reads at most {args.limit:g} ps more slack at every endpoint, "
          f"see {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
