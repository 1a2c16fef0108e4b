#!/usr/bin/env python3
"""Static IR drop of each rail through the top grid and the worst partition."""

import argparse
import json
import re
import sys
import tomllib

from layout_cells import Results, fail_all

PERCENT = re.compile(r"(\d+(?:\.\d+)?)\s*%")


def level_drops(report_path):
    """Drop in percent by rail, and the level's worst drop, from a sign-off report."""
    try:
        with open(report_path) as file:
            report = json.load(file)
    except FileNotFoundError:
        raise ValueError(f"{report_path} is missing, the sign-off of this level has not run") from None
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{report_path} has no ir check (verdict {report.get('verdict')})")
    # A miss that the pending list names is open, and its figures stand
    if check.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"ir in {report_path} is {check.get('status')}")
    worst = report.get("figures", {}).get("ir_drop_pct")
    if worst is None:
        raise ValueError(f"{report_path} gives no ir_drop_pct")
    rails = {}
    for item in check.get("items", []):
        match = PERCENT.search(item.get("text", ""))
        if match:
            rails[item["name"].split("/")[-1]] = float(match.group(1))
    return rails, float(worst)


def share_of(limits_dir, level):
    with open(f"{limits_dir}/{level}.limits.toml", "rb") as file:
        return tomllib.load(file)["limits"]["ir_drop_pct"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="LEVEL=REPORT")
    parser.add_argument("--partition", action="append", required=True, help="LEVEL=REPORT")
    parser.add_argument("--limits", required=True, help="folder of the LEVEL.limits.toml files")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply per rail")
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rails = args.rails.split(",")
    keys = [f"ir_split_{rail}" for rail in rails]
    top_level, top_report = args.top.split("=", 1)
    partitions = dict(entry.split("=", 1) for entry in args.partition)
    try:
        shares = {level: share_of(args.limits, level) for level in [top_level, *partitions]}
        split = f"split {shares[top_level]:g}% top and " + ", ".join(
            f"{shares[level]:g}% {level}" for level in partitions)
        results = Results(args.out, f"IR drop at most {args.limit:g}% per rail, {split}")
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        results = Results(args.out, f"IR drop at most {args.limit:g}% per rail")
        fail_all(results, keys, f"shares unreadable: {error}")
        return results.finish()

    # The split itself must fit the limit
    worst_share = max(shares[level] for level in partitions)
    if shares[top_level] + worst_share > args.limit + 1e-9:
        fail_all(results, keys, f"the shares add up to {shares[top_level] + worst_share:g}%")
        return results.finish()

    try:
        drops = {level: level_drops(path) for level, path in [(top_level, top_report), *partitions.items()]}
    except (OSError, ValueError, json.JSONDecodeError) as error:
        fail_all(results, keys, str(error))
        return results.finish()

    # A level that names no rail counts its worst drop for each
    for rail, key in zip(rails, keys):
        figures = {level: by_rail.get(rail, worst) for level, (by_rail, worst) in drops.items()}
        named = all(rail in by_rail for by_rail, _ in drops.values())
        partition = max(partitions, key=lambda level: figures[level])
        total = figures[top_level] + figures[partition]
        results.judge(key, total <= args.limit,
                      f"{total:.2f}% (at most {args.limit:g}) = {top_level} {figures[top_level]:.2f} + "
                      f"{partition} {figures[partition]:.2f}, {split}"
                      + ("" if named else ", worst rail of a level taken for each"))
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
