#!/usr/bin/env python3
"""Share of SLVT cells in each level and in the whole block."""

import argparse
import sys

from layout_cells import Results, counted_cells, fail_all, stage_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="LEVEL=COPIES=DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--suffix", default="_SL", help="end of every SLVT master's name")
    parser.add_argument("--limit", type=float, required=True, help="percent of cells, inclusive")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    results = Results(args.out, f"SLVT at most {args.limit:g}% of cells")
    total_cells = 0
    total_slvt = 0
    complete = True
    for entry in args.level:
        level, copies, def_path = entry.split("=", 2)
        key = f"slvt_share_{level}"
        try:
            cells = counted_cells(def_path, args.lef)
        except (OSError, ValueError) as error:
            fail_all(results, [key], str(error))
            complete = False
            continue
        slvt = sum(1 for _, master, _ in cells if master.endswith(args.suffix))
        share = 100 * slvt / len(cells)
        total_cells += int(copies) * len(cells)
        total_slvt += int(copies) * slvt
        results.judge(key, share <= args.limit,
                      f"{share:.1f}% (at most {args.limit:g}), {slvt} of {len(cells)} cells "
                      f"({stage_of(def_path)}, {def_path.rsplit('/', 1)[-1]})")

    # The whole block counts every partition copy
    if not complete:
        fail_all(results, ["slvt_share_total"], "a level could not be read")
    else:
        share = 100 * total_slvt / total_cells
        results.judge("slvt_share_total", share <= args.limit,
                      f"{share:.1f}% (at most {args.limit:g}), {total_slvt} of {total_cells} cells")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
