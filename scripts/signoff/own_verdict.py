#!/usr/bin/env python3
"""Verdict of the own checks, with their misses held against signoff/pending, and the aims."""

import argparse
import sys


def read_results(path):
    """(finished, judged, notes, aims) of one result.txt, judged as {key: (passed, text)}."""
    judged = {}
    notes = {}
    aims = {}
    finished = False
    try:
        with open(path) as file:
            for line in file:
                line = line.rstrip("\n")
                if line == "end":
                    finished = True
                elif line.startswith(("pass ", "miss ")):
                    key, _, text = line[5:].partition("  ")
                    judged[key] = (line.startswith("pass"), text)
                elif line.startswith("note "):
                    key, _, text = line[5:].partition("  ")
                    notes[key] = text
                elif line.startswith("aim "):
                    key, _, text = line[4:].partition("  ")
                    aims[key] = aim_status(text)
    except FileNotFoundError:
        pass
    return finished, judged, notes, aims


def aim_status(text):
    """(met, text) of an aim line, whose text ends in MET or MISSED."""
    if text.endswith(" MET"):
        return True, text
    if text.endswith(" MISSED"):
        return False, text
    return False, f"not measured: unparsed aim line '{text}' MISSED"


def read_pending(path, prefixes):
    """Rows of these checks, whose keys have no colon and start with a prefix."""
    rows = {}
    try:
        with open(path) as file:
            for line in file:
                words = line.split(None, 1)
                if words and ":" not in words[0] and words[0].startswith(tuple(prefixes)):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    except FileNotFoundError:
        pass
    return rows


def unmeasured(run, runs):
    """Text of an expected aim that no result gives."""
    if run not in runs:
        return f"not measured: no run {run} MISSED"
    path, finished = runs[run]
    if not finished:
        return f"not measured: {run} did not finish, see {path.rsplit('/', 1)[0]} MISSED"
    return f"not measured: no aim line in {path} MISSED"


def print_aims(aims):
    if not aims:
        return
    for key, (met, text) in sorted(aims.items()):
        print(f"AIM   {key}  {text}")
    met = sum(1 for met, _ in aims.values() if met)
    print(f"AIMS: {met} met, {len(aims) - met} missed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--prefix", action="append", required=True, help="start of the keys of these checks")
    parser.add_argument("--only", action="store_true", help="leave out rows of keys that these runs don't judge")
    parser.add_argument("--aim-run", action="append", default=[], help="RUN=result.txt of a run of aims only")
    parser.add_argument("--aim", action="append", default=[], help="RUN=KEY of an aim that RUN must give")
    parser.add_argument("results", nargs="*", help="RUN=result.txt")
    args = parser.parse_args()
    if not args.results and not args.aim_run:
        parser.error("no results")

    pending = read_pending(args.pending, args.prefix)
    judged = {}
    notes = {}
    aims = {}
    runs = {}
    problems = []
    for entry in args.results + args.aim_run:
        run, path = entry.split("=", 1)
        finished, items, run_notes, run_aims = read_results(path)
        runs[run] = (path, finished)
        notes.update(run_notes)
        if finished:
            aims.update(run_aims)
        if entry in args.aim_run:
            continue
        judged.update(items)
        if not finished:
            judged[run] = (False, f"did not finish, see {path.rsplit('/', 1)[0]}")

    # An aim that can't be measured is missed, and never changes the verdict.
    # A run that did not finish measures none of its aims.
    for entry in args.aim:
        run, key = entry.split("=", 1)
        if key not in aims:
            aims[key] = (False, unmeasured(run, runs))

    if not args.results:
        print_aims(aims)
        return 0

    misses = {key: text for key, (passed, text) in judged.items() if not passed}
    lines = [(key, "PASS" if passed else ("open" if key in pending else "MISS"), text)
             for key, (passed, text) in judged.items()]
    lines += [(key, "NOTE", text) for key, text in notes.items()]
    for key, status, text in sorted(lines):
        print(f"{status:5} {key}  {text}")
        if status == "MISS":
            problems.append(f"{key} misses and is not in {args.pending}")
    for key in sorted(pending):
        if args.only and key not in judged:
            continue
        if key not in misses:
            problems.append(f"{args.pending} lists {key}, which {'passes' if key in judged else 'no check judges'}")

    status = 0
    if problems:
        for problem in problems:
            print(problem)
        print(f"OWN CHECKS FAIL: {len(problems)} problems")
        status = 1
    elif misses:
        print(f"OWN CHECKS OPEN: {len(misses)} misses, each in {args.pending}")
    else:
        print("OWN CHECKS PASS")
    print_aims(aims)
    return status


if __name__ == "__main__":
    sys.exit(main())
