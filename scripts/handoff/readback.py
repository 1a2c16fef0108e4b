#!/usr/bin/env python3
"""Read-back of a hand-off GDS in KLayout, and of the views that a flat timing run read."""

import argparse
import os
import re
import sys


# One line a view, pass or fail, then the level, the kind of view, the file
# and what was found, and a last line "end"
def write_lines(path, lines):
    with open(path, "w") as stream:
        for line in lines:
            stream.write(line + "\n")
            verdict, rest = line.split(" ", 1)
            print(verdict.upper(), rest)
        stream.write("end\n")


def lef_size(path, macro):
    # SIZE of the macro in the LEF, in um
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (re.escape(macro), re.escape(macro)), text, re.S | re.M)
    if not match:
        return None
    size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(1))
    return (float(size.group(1)), float(size.group(2))) if size else None


def gds(arguments):
    import klayout.db as db

    name = os.path.basename(arguments.gds)
    line = f"{arguments.level} gds {name}  "
    if not os.path.exists(arguments.gds):
        return [f"fail {line}missing"]
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        return [f"fail {line}not read: {str(error).splitlines()[0]}"]
    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if tops != [arguments.level]:
        problems.append(f"top cells {', '.join(tops) or 'none'}, not {arguments.level} alone")
        return [f"fail {line}" + "; ".join(problems)]
    box = layout.top_cell().dbbox()
    size = lef_size(arguments.lef, arguments.level) if os.path.exists(arguments.lef) else None
    text = (f"top cell {arguments.level}, {layout.layers()} layers, {layout.cells()} cells, "
            f"box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    if layout.layers() == 0 or box.empty():
        problems.append("nothing drawn")
    if size is None:
        problems.append(f"no SIZE of {arguments.level} in {os.path.basename(arguments.lef)}")
    else:
        width, height = size
        text += f", LEF {width:.3f} x {height:.3f} um"
        # The drawing lies inside the abstract's outline, one grid step of
        # slack, and fills most of it: the outline itself is not drawn
        step = layout.dbu
        if box.left < -step or box.bottom < -step or box.right > width + step or box.top > height + step:
            problems.append("the drawing leaves the LEF outline")
        if box.width() < arguments.fill * width or box.height() < arguments.fill * height:
            problems.append(f"the drawing spans less than {arguments.fill:.0%} of the LEF outline")
    verdict = "fail" if problems else "pass"
    return [f"{verdict} {line}{text}" + "".join(f"; {problem}" for problem in problems)]


def run_state(folder):
    # Whether a flat timing run read its netlists and SPEF, and what it said
    result = os.path.join(folder, "result.txt")
    if not os.path.exists(result):
        return False, f"no result in {folder}"
    with open(result) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != "end":
        return False, f"{result} is unfinished"
    for line in lines:
        match = re.match(r"^miss \S+  not run: (.*)$", line)
        if match:
            return False, match.group(1)
    notes = []
    log = os.path.join(folder, "run.log")
    if os.path.exists(log):
        with open(log) as stream:
            for line in stream:
                match = re.match(r"^parasitics: (\d+ of \d+ drivers unannotated)", line)
                if match:
                    notes.append(match.group(1))
    return True, ", ".join(notes)


def flat(arguments):
    lines = []
    for entry in arguments.view:
        level, kind, path, folder, where = entry.split("=", 4)
        name = os.path.basename(path)
        run = os.path.basename(os.path.normpath(folder))
        read, note = run_state(folder)
        if read:
            text = f"read in the flat timing {run}, {where}" + (f"; {note}" if note else "")
            lines.append(f"pass {level} {kind} {name}  {text}")
        else:
            lines.append(f"fail {level} {kind} {name}  not read in the flat timing {run}: {note}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gds_parser = commands.add_parser("gds", help="read a level's GDS in KLayout")
    gds_parser.add_argument("--level", required=True)
    gds_parser.add_argument("--gds", required=True)
    gds_parser.add_argument("--lef", required=True, help="the level's LEF abstract, for its SIZE")
    gds_parser.add_argument("--fill", type=float, default=0.9, help="least share of each side that the drawing spans")
    gds_parser.add_argument("--out", required=True)
    flat_parser = commands.add_parser("flat", help="lines of the views that a flat timing run read")
    flat_parser.add_argument("--view", action="append", default=[],
                             help="LEVEL=KIND=FILE=RUN_FOLDER=WHERE, WHERE telling how the run read the file")
    flat_parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lines = gds(arguments) if arguments.command == "gds" else flat(arguments)
    write_lines(arguments.out, lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
