#!/usr/bin/env python3
"""Area of hold buffers against the cell area of each level."""

import argparse
import re
import sys

from layout_cells import Results, counted_cells, fail_all, stage_of

# Only hold repair names its cells holdN. Slew and timing repair have placed
# delay cells (HB*) too, so a delay cell under another name is listed with
# the repair buffers and not counted as a hold cell.
HOLD_NAME = re.compile(r"hold\d+$")
REPAIR_NAME = re.compile(r"(load_slew|max_cap|max_length|wire|rebuffer|split)\d+$")
DELAY_MASTER = re.compile(r"HB\d")


def repair_text(cells, total):
    """Slew and repair buffers of a level, and its delay cells outside hold repair."""
    kinds = {}
    area = 0.0
    delay_repair = 0
    for name, master, cell_area in cells:
        match = REPAIR_NAME.match(name)
        if match:
            kinds[match.group(1)] = kinds.get(match.group(1), 0) + 1
            area += cell_area
            delay_repair += bool(DELAY_MASTER.match(master))
    delay_other = sum(1 for name, master, _ in cells
                      if DELAY_MASTER.match(master) and not HOLD_NAME.match(name))
    by_kind = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "none"
    return (f"{sum(kinds.values())} slew and repair buffers of {area:.1f} um2 ({100 * area / total:.2f}%: "
            f"{by_kind}), {delay_repair} of them delay cells; "
            f"{delay_other} delay cells outside hold repair in all")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="LEVEL=DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of cell area, exclusive")
    parser.add_argument("--aim", action="append", default=[], help="LEVEL=PERCENT, the release's aim")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    levels = dict(entry.split("=", 1) for entry in args.level)
    aims = {level: float(value) for level, value in (entry.split("=", 1) for entry in args.aim)}
    if set(aims) - set(levels):
        parser.error(f"aims for levels not given: {', '.join(sorted(set(aims) - set(levels)))}")

    results = Results(args.out, f"hold buffers under {args.limit:g}% of cell area")
    for level, def_path in levels.items():
        key = f"hold_buffers_{level}"
        aim_key = f"hold_buffers_share_{level}"
        try:
            cells = counted_cells(def_path, args.lef)
        except (OSError, ValueError) as error:
            fail_all(results, [key], str(error))
            if level in aims:
                results.aim(aim_key, False, f"not measured: {error}")
            continue

        total = sum(area for _, _, area in cells)
        hold = [area for name, _, area in cells if HOLD_NAME.match(name)]
        share = 100 * sum(hold) / total
        stage = stage_of(def_path)
        if stage == "placement":
            stage += " before hold repair"
        results.judge(key, share < args.limit,
                      f"{share:.2f}% (under {args.limit:g}), {len(hold)} hold cells of {sum(hold):.1f} um2 "
                      f"in {total:.1f} um2 ({stage}, {def_path.rsplit('/', 1)[-1]})")
        results.note(f"hold_buffers_repair_{level}", repair_text(cells, total))

        # The aims are given to 0.01%, and so is the share held against them
        if level in aims:
            results.aim(aim_key, round(share, 2) <= aims[level], f"{share:.2f}% (at most {aims[level]:g})")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
