#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts in place."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_map(technology_file):
    # The LEF/DEF layer map of the platform's technology file
    tree = ElementTree.parse(technology_file)
    text = tree.getroot().findtext("reader-options/lefdef/layer-map")
    if not text:
        sys.exit(f"gds_merge: no LEF/DEF layer map in {technology_file}")
    return db.LayerMap.from_string("\n".join(re.findall(r"'([^']+)'", text)))


def component_masters(def_file):
    masters = set()
    with open(def_file) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--technology", required=True, help="KLayout .lyt of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS of the standard cells")
    parser.add_argument("--macros", required=True, help="folder with NAME.lef and NAME.gds of each macro")
    arguments = parser.parse_args()

    # Macros used by the design, with their LEF and any GDS of their own
    macro_lefs = []
    macro_gds = []
    without_gds = []
    masters = component_masters(arguments.def_file)
    for master in sorted(masters):
        lef = os.path.join(arguments.macros, master + ".lef")
        if not os.path.exists(lef):
            continue
        macro_lefs.append(lef)
        gds = os.path.join(arguments.macros, master + ".gds")
        if os.path.exists(gds):
            macro_gds.append(gds)
        else:
            without_gds.append(master)

    # The DEF, with every LEF named by its full path. KLayout would look for
    # the technology file's own LEF list beside the DEF and miss the vias.
    # The DEF is read in the cells' database unit. Reading a GDS into a
    # layout of another unit would change the unit and leave the integer
    # coordinates as they are, which scales the whole design.
    units = set()
    for path in arguments.gds + macro_gds:
        source = db.Layout()
        source.read(path)
        units.add(round(source.dbu, 9))
    if len(units) != 1:
        sys.exit(f"gds_merge: the GDS files have different database units: {sorted(units)}")
    unit = units.pop()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = unit
    config.lef_files = [os.path.abspath(path) for path in arguments.lef + macro_lefs]
    config.read_lef_with_def = False
    config.layer_map = layer_map(arguments.technology)
    config.create_other_layers = False
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Cell layouts replace the LEF views. A macro without a GDS, such as the
    # kit's SRAMs, which have no layout, goes out as an empty cell: its LEF
    # view is an abstract, not drawn metal, and the kit's SRAM abstracts put
    # their signal pins 24 nm from their own M4 supply bars. The sign-off
    # takes such a cell as a black box with its LEF pins.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in arguments.gds + macro_gds:
        layout.read(path, merge)
        source = db.Layout()
        source.read(path)
        drawn |= {cell.name for cell in source.each_cell()}
    for master in without_gds:
        cell = layout.cell(master)
        if cell is None:
            sys.exit(f"gds_merge: no cell {master} in the layout of the DEF")
        cell.clear()
        print(f"gds_merge: {master} has no GDS and goes out as an empty cell")

    # Nothing but the design's own hierarchy goes out
    keep = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
        if cell_index not in keep:
            layout.delete_cell(cell_index)
    missing = sorted(masters - drawn - set(without_gds))
    if missing:
        sys.exit("gds_merge: cells without layout: " + " ".join(missing[:20]))

    if round(layout.dbu, 9) != unit:
        sys.exit(f"gds_merge: the layout's database unit changed to {layout.dbu}")
    layout.write(arguments.out)
    print(f"gds_merge: wrote {arguments.out}, top cell {top.name}, {len(keep)} cells")


if __name__ == "__main__":
    main()
