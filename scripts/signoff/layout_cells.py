"""Cells of a placed or routed level, read from its DEF and the LEFs of its masters."""

import re
import sys

# Cells that count: logic, buffers, flops and ties. Taps, fill, decap, SRAMs
# and partitions are left out.
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


def read_masters(lef_paths):
    """Class and area (um2) of every macro in the LEF files."""
    masters = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "area": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_components(def_path):
    """Instance name and master of every component in the DEF."""
    components = []
    inside = False
    with open(def_path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
    if not inside:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    return components


def counted_cells(def_path, lef_paths):
    """(name, master, area) of each counted cell of a level."""
    masters = read_masters(lef_paths)
    cells = []
    unknown = set()
    for name, master in read_components(def_path):
        view = masters.get(master)
        if view is None or view["area"] is None:
            unknown.add(master)
        elif view["class"] in COUNTED_CLASSES:
            cells.append((name, master, view["area"]))
    if unknown:
        raise ValueError(f"{def_path} uses masters that no LEF gives: {', '.join(sorted(unknown))}")
    if not cells:
        raise ValueError(f"{def_path} has no standard cells")
    return cells


def stage_of(def_path):
    """The flow stage that a DEF comes from, by its file name."""
    for stem, stage in (("final", "routed"), ("5_route", "routed"), ("4_groute", "global route"),
                        ("3_cts", "clock tree"),
                        ("placed", "placement"), ("2_place", "placement")):
        if def_path.rsplit("/", 1)[-1].startswith(stem):
            return stage
    return "unknown stage"


class Results:
    """result.txt of a check, in the format of the own timing checks."""

    def __init__(self, path, header):
        self.file = open(path, "w")
        self.file.write(f"# {header}\n")
        self.missed = False

    def judge(self, key, passed, text):
        self.file.write(f"{'pass' if passed else 'miss'} {key}  {text}\n")
        print(f"{'PASS' if passed else 'MISS'} {key}  {text}")
        self.missed |= not passed

    def note(self, key, text):
        self.file.write(f"note {key}  {text}\n")
        print(f"NOTE {key}  {text}")

    def aim(self, key, met, text):
        """An aim of the release, beside the verdict and never part of it."""
        line = f"{key}  {text} {'MET' if met else 'MISSED'}"
        self.file.write(f"aim {line}\n")
        print(f"AIM {line}")

    def finish(self):
        self.file.write("end\n")
        self.file.close()
        return 1 if self.missed else 0


def fail_all(results, keys, message):
    """A check that can't run misses every item that it judges."""
    print(f"not run: {message}", file=sys.stderr)
    for key in keys:
        results.judge(key, False, f"not run: {message}")
