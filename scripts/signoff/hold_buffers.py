#!/usr/bin/env python3
"""Area of hold buffers against the cell area of each level."""

import argparse
import re
import sys

from layout_cells import Results, counted_cells, fail_all, stage_of

# Hold repair names its buffers holdN, and delay cells (HB*) serve only hold
HOLD_NAME = re.compile(r"hold\d+$")
HOLD_MASTER = re.compile(r"HB\d")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="LEVEL=DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of cell area, exclusive")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    levels = dict(entry.split("=", 1) for entry in args.level)
    results = Results(args.out, f"hold buffers under {args.limit:g}% of cell area")
    for level, def_path in levels.items():
        key = f"hold_buffers_{level}"
        try:
            cells = counted_cells(def_path, args.lef)
        except (OSError, ValueError) as error:
            fail_all(results, [key], str(error))
            continue
        total = sum(area for _, _, area in cells)
        hold = [(name, area) for name, master, area in cells
                if HOLD_NAME.match(name) or HOLD_MASTER.match(master)]
        hold_area = sum(area for _, area in hold)
        share = 100 * hold_area / total
        stage = stage_of(def_path)
        if stage == "placement":
            stage += " before hold repair"
        results.judge(key, share < args.limit,
                      f"{share:.2f}% (under {args.limit:g}), {len(hold)} buffers of {hold_area:.1f} um2 "
                      f"in {total:.1f} um2 ({stage}, {def_path.rsplit('/', 1)[-1]})")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
