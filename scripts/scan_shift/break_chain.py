#!/usr/bin/env python3
"""Copies a placed netlist with one scan chain cut short, as a bad input for the shift check."""

import argparse
import re
import sys

from gen_bench import Walk
from netlist import load


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules, _ = load([arguments.netlist], arguments.cells, arguments.macro)
    walk = Walk(modules)
    trace = walk.chain(modules[arguments.top], f"scan_out[{arguments.chain}]")
    flops = trace["flops"][::-1]
    if "error" in trace or len(flops) < 3:
        raise SystemExit(f"chain {arguments.chain} cannot be traced in {arguments.netlist}")

    # The middle flop takes the scan input of the one before it, which drops that one
    pins = walk.pins[arguments.top]
    middle, skipped = flops[len(flops) // 2], flops[len(flops) // 2 - 1]
    instance = middle if middle in pins else "\\" + middle
    old_net = pins[instance]["SI"][0]
    new_net = pins[skipped if skipped in pins else "\\" + skipped]["SI"][0]

    with open(arguments.netlist) as handle:
        text = handle.read()
    start = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)",
                               f".SI({new_net}{' ' if new_net.startswith(chr(92)) else ''})",
                               text[start.start():end])
    if count != 1:
        raise SystemExit(f"no single SI pin of {middle} to move")
    with open(arguments.out, "w") as handle:
        handle.write(text[:start.start()] + statement + text[end:])
    print(f"chain {arguments.chain}: SI of {middle} moved from {old_net} to {new_net}, "
          f"which leaves {skipped} out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
