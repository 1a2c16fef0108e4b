#!/usr/bin/env python3
"""Manifest of a level's hand-off views."""

import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True, help="the level's routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF written with the database")
    parser.add_argument("--signoff", required=True, help="the sign-off's folder of the level, whose netlist and SPEF are handed off")
    parser.add_argument("--made", required=True, help="folder with the record of each view's step")
    parser.add_argument("--view", action="append", default=[], help="a view's file")
    parser.add_argument("--source", action="append", default=[], help="the file it was made or copied from")
    parser.add_argument("--generator", action="append", default=[], help="the script and tool step that made it")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not len(arguments.view) == len(arguments.source) == len(arguments.generator):
        sys.exit("manifest: give a source and a generator for each view")

    sums = {}

    def current(path):
        if path not in sums:
            sums[path] = sha256(path) if os.path.exists(path) else None
        return sums[path]

    lines = [f"level {arguments.level}"]
    for kind, path in (("database", arguments.database), ("def", arguments.def_file)):
        lines.append(f"{kind} {path}  sha256 {current(path)}")

    # The sign-off run: its verdict, and the sum of the DEF that it read,
    # which must be the level's
    report = os.path.join(arguments.signoff, "report.json")
    try:
        with open(report) as stream:
            content = json.load(stream)
        verdict = content["verdict"]
        read = [value for key, value in content["inputs"].items()
                if key.endswith(f"/{arguments.level}/final.def")]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        sys.exit(f"manifest: no verdict or inputs in {report}: {error}")
    if read != [current(arguments.def_file)]:
        sys.exit(f"manifest: {report} gives final.def as {', '.join(read) or 'nothing'}, "
                 f"not {current(arguments.def_file)}")
    lines.append(f"signoff {arguments.signoff}  verdict {verdict}, report.json sha256 {current(report)}, "
                 "final.def read with the sha256 of the def")

    same = {}
    for path, source, generator in zip(arguments.view, arguments.source, arguments.generator):
        name = os.path.basename(path)
        if not os.path.exists(path):
            sys.exit(f"manifest: missing view {path}")
        # The step's record: the commit, and the source with its sum as read
        record = {}
        made = os.path.join(arguments.made, name)
        if os.path.exists(made):
            for line in open(made):
                key, _, value = line.strip().partition(" ")
                record[key] = value
        source_path, _, source_sum = record.get("source", f"{source} unknown").partition(" ")
        if source_path != source:
            sys.exit(f"manifest: {name} was made from {source_path}, not {source}")
        changed = " (the source has changed since)" if source_sum != current(source_path) else ""
        digest = sha256(path)
        same.setdefault(digest, []).append(name)
        lines += ["", f"view {name}",
                  f"  sha256 {digest}",
                  f"  bytes {os.path.getsize(path)}",
                  f"  generator {generator}",
                  f"  source {source_path}  sha256 {source_sum}{changed}",
                  f"  commit {record.get('commit', 'unknown')}"]
    notes = list(arguments.note)
    notes += [f"{' and '.join(names)} have the same content" for names in same.values() if len(names) > 1]
    if notes:
        lines.append("")
        lines += [f"note {note}" for note in notes]
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
