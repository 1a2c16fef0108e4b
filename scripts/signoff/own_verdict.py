#!/usr/bin/env python3
"""Verdict of the own checks, with their misses held against signoff/pending."""

import argparse
import sys


def read_results(path):
    """(finished, judged) of one result.txt, judged as {key: (passed, text)}."""
    judged = {}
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
    except FileNotFoundError:
        pass
    return finished, judged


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--prefix", action="append", required=True, help="start of the keys of these checks")
    parser.add_argument("--only", action="store_true", help="leave out rows of keys that these runs don't judge")
    parser.add_argument("results", nargs="+", help="RUN=result.txt")
    args = parser.parse_args()

    pending = read_pending(args.pending, args.prefix)
    judged = {}
    problems = []
    for entry in args.results:
        run, path = entry.split("=", 1)
        finished, items = read_results(path)
        judged.update(items)
        if not finished:
            judged[run] = (False, f"did not finish, see {path.rsplit('/', 1)[0]}")

    misses = {key: text for key, (passed, text) in judged.items() if not passed}
    for key, (passed, text) in sorted(judged.items()):
        status = "PASS" if passed else ("open" if key in pending else "MISS")
        print(f"{status:5} {key}  {text}")
        if status == "MISS":
            problems.append(f"{key} misses and is not in {args.pending}")
    for key in sorted(pending):
        if args.only and key not in judged:
            continue
        if key not in misses:
            problems.append(f"{args.pending} lists {key}, which {'passes' if key in judged else 'no check judges'}")

    if problems:
        for problem in problems:
            print(problem)
        print(f"OWN CHECKS FAIL: {len(problems)} problems")
        return 1
    if misses:
        print(f"OWN CHECKS OPEN: {len(misses)} misses, each in {args.pending}")
    else:
        print("OWN CHECKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
