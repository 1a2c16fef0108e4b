#!/usr/bin/env python3
"""Power of each level from its sign-off report, against the release's aim."""

import argparse
import json
import math
import sys

from layout_cells import Results


def level_power(report_path):
    try:
        with open(report_path) as file:
            report = json.load(file)
    except FileNotFoundError:
        raise ValueError(f"{report_path} is missing, the sign-off of this level has not run") from None
    except json.JSONDecodeError as error:
        raise ValueError(f"{report_path} is not JSON: {error}") from None
    power = report.get("figures", {}).get("power_mw")
    if power is None:
        raise ValueError(f"{report_path} gives no power_mw")
    if isinstance(power, bool) or not isinstance(power, (int, float)) or not math.isfinite(power):
        raise ValueError(f"power_mw in {report_path} is {power!r}")
    return float(power)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="LEVEL=MW=REPORT, MW the aim")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    results = Results(args.out, "power of each level at most its aim")
    unmeasured = 0
    for entry in args.level:
        level, aim, report_path = entry.split("=", 2)
        key = f"power_{level}"
        try:
            power = level_power(report_path)
        except (OSError, ValueError) as error:
            print(f"not measured: {error}", file=sys.stderr)
            results.aim(key, False, f"not measured: {error}")
            unmeasured += 1
            continue

        # Round to 0.01 mW before comparing, because the aims are given to
        # 0.01 mW and release 1.1's channel reports 79.9528 mW against 79.95
        figure = f"{power:.2f}"
        results.aim(key, float(figure) <= float(aim), f"{figure} mW (at most {aim})")
    results.finish()
    return 1 if unmeasured else 0


if __name__ == "__main__":
    sys.exit(main())
