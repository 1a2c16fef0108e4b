#!/usr/bin/env python3
"""Drivers without parasitics in a flat timing run, against the committed list."""

import argparse
import re
import sys

FOUND = re.compile(r"^Found (\d+) unannotated drivers\.$")
PARTIAL = re.compile(r"^Found (\d+) partially unannotated drivers\.$")
PIN = re.compile(r"^ (\S+)$")


def read_report(path):
    # The pins under "Found N unannotated drivers.", which must number N.
    # The partially annotated drivers that follow are nets that cross a
    # partition pin, which each level's SPEF covers up to its own ports.
    with open(path) as stream:
        lines = stream.read().splitlines()
    starts = [index for index, line in enumerate(lines) if FOUND.match(line)]
    if len(starts) != 1:
        raise ValueError(f"{len(starts)} lines 'Found N unannotated drivers.' in {path}")
    start = starts[0]
    count = int(FOUND.match(lines[start]).group(1))
    pins = []
    partial = None
    for line in lines[start + 1:]:
        match = PARTIAL.match(line)
        if match:
            partial = int(match.group(1))
            break
        match = PIN.match(line)
        if not match:
            raise ValueError(f"unparsed line in {path}: {line!r}")
        pins.append(match.group(1))
    if partial is None:
        raise ValueError(f"no line 'Found N partially unannotated drivers.' in {path}")
    if len(pins) != count:
        raise ValueError(f"{path} announces {count} unannotated drivers and names {len(pins)}")
    return pins, partial


def read_list(path):
    # LEVEL PIN REASON, the pin in the level's own names
    entries = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) < 3:
                raise ValueError(f"{path}:{number}: give the level, the pin and the reason")
            level, pin, reason = fields
            if (level, pin) in entries:
                raise ValueError(f"{path}:{number}: {level} {pin} is listed twice")
            entries[(level, pin)] = reason
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the flat run, such as func_ss")
    parser.add_argument("--report", required=True, help="report_parasitic_annotation -report_unannotated of the run")
    parser.add_argument("--list", required=True, help="the drivers that may lack parasitics, with the reason")
    parser.add_argument("--top", required=True)
    parser.add_argument("--level", action="append", default=[], help="LEVEL=INSTANCES for each partition, its instance paths")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    levels = [arguments.top]
    instances = {}
    for entry in arguments.level:
        level, _, paths = entry.partition("=")
        levels.append(level)
        for path in re.split(r"[,\s]+", paths.strip()):
            instances[path] = level

    lines = []
    try:
        pins, partial = read_report(arguments.report)
        listed = read_list(arguments.list)
    except (OSError, ValueError) as error:
        lines.append(f"fail {arguments.top} annotation {arguments.run}  not run: {error}")
        pins, partial, listed = None, 0, {}

    if pins is not None:
        # Each listed pin of a partition stands for the same pin in every copy
        found = {}
        for pin in pins:
            head, _, rest = pin.partition("/")
            level, local = (instances[head], rest) if head in instances else (arguments.top, pin)
            found.setdefault(level, []).append((pin, local))
        for level in levels:
            paths = [path for path, owner in instances.items() if owner == level] or [None]
            expected = {}
            for (owner, local), reason in listed.items():
                if owner == level:
                    for path in paths:
                        expected[f"{path}/{local}" if path else local] = reason
            present = {pin for pin, _ in found.get(level, [])}
            unlisted = sorted(present - set(expected))
            stale = sorted(set(expected) - present)
            problems = []
            if unlisted:
                problems.append(f"{len(unlisted)} without parasitics and not listed: {', '.join(unlisted)}")
            if stale:
                problems.append(f"{len(stale)} listed and annotated: {', '.join(stale)}")
            reasons = sorted({expected[pin] for pin in present if pin in expected})
            if problems:
                lines.append(f"fail {level} annotation {arguments.run}  " + "; ".join(problems))
            else:
                text = f"{len(present)} driver{'' if len(present) == 1 else 's'} without parasitics, each listed"
                lines.append(f"pass {level} annotation {arguments.run}  {text}"
                             + (f" ({'; '.join(reasons)})" if reasons else ""))
        unknown = sorted(level for level, _ in listed if level not in levels)
        if unknown:
            lines.append(f"fail {arguments.top} annotation {arguments.run}  listed levels not in the run: "
                         + ", ".join(unknown))
        lines.append(f"note {arguments.top} annotation {arguments.run}  {partial} drivers partially annotated, "
                     "on nets that cross a partition pin")

    with open(arguments.out, "w") as stream:
        for line in lines:
            stream.write(line + "\n")
            print(line)
        stream.write("end\n")
    return 1 if any(line.startswith("fail") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
