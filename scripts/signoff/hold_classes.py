#!/usr/bin/env python3
"""Hold cells of a level by path class: where the path that holds them starts and ends."""

import argparse
import collections
import re
import sys

from layout_cells import read_components, read_masters

HOLD_NAME = re.compile(r"hold\d+$")
HOLD_MASTER = re.compile(r"HB\d")
BUFFER_MASTER = re.compile(r"(BUF|HB\d)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN"}


def read_nets(def_path):
    """Pins of every regular net as (instance, pin), ports as ('PIN', name)."""
    nets = {}
    inside = False
    current = None
    with open(def_path) as design:
        for line in design:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                nets[current] = []
                connections = True
            if current is not None and connections:
                text = line.split("+", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    nets[current].append((instance.replace("\\", ""), pin))
                if "+" in line:
                    connections = False
            if line.rstrip().endswith(";"):
                current = None
    if not inside:
        raise ValueError(f"{def_path} has no NETS section")
    return nets


def unit_of(instance, masters, partitions):
    """The group that a path end belongs to."""
    if instance == "PIN":
        return "port"
    if instance in partitions:
        return instance
    name = re.sub(r"\.q(\[\d+\])?\$.*$", "", instance)
    name = re.sub(r"\[\d+\]", "[k]", name)
    name = re.sub(r"\..*$", "", name) if not name.startswith("g_") else re.sub(r"^(g_\w+\[k\]\.\w+).*$", r"\1", name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", type=int, default=15, help="classes to list")
    args = parser.parse_args()

    masters = read_masters(args.lef)
    components = dict(read_components(args.def_path))
    nets = read_nets(args.def_path)
    partitions = {name for name, master in components.items()
                  if masters.get(master, {}).get("class", "") == "BLOCK"}

    driver_of = {}
    loads_of = collections.defaultdict(list)
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            master = components.get(instance)
            if instance == "PIN":
                continue
            if instance in partitions:
                continue
            if pin in OUTPUT_PINS:
                driver_of[net] = (instance, pin)
            else:
                loads_of[net].append((instance, pin))
    for net, pins in nets.items():
        if net not in driver_of:
            for instance, pin in pins:
                if instance == "PIN" or instance in partitions:
                    driver_of[net] = (instance, pin)
                    break

    def is_buffer(instance):
        master = components.get(instance, "")
        return instance != "PIN" and instance not in partitions and BUFFER_MASTER.match(master)

    def output_net(instance):
        for pin in ("Y",):
            if (instance, pin) in pin_net:
                return pin_net[(instance, pin)]
        return None

    def input_net(instance):
        return pin_net.get((instance, "A"))

    def start_of(instance):
        seen = 0
        while is_buffer(instance) and seen < 200:
            net = input_net(instance)
            if net is None or net not in driver_of:
                return "unknown"
            instance = driver_of[net][0]
            seen += 1
        return unit_of(instance, masters, partitions)

    def ends_of(instance):
        ends = collections.Counter()
        stack = [instance]
        seen = 0
        while stack and seen < 2000:
            current = stack.pop()
            seen += 1
            net = output_net(current)
            if net is None:
                ends[("unknown", "data")] += 1
                continue
            sinks = loads_of.get(net, []) + [pin for pin in nets.get(net, [])
                                             if pin[0] == "PIN" or pin[0] in partitions]
            for sink, pin in sinks:
                if is_buffer(sink):
                    stack.append(sink)
                else:
                    ends[(unit_of(sink, masters, partitions), "scan" if pin == "SI" else "data")] += 1
        return ends

    area = collections.defaultdict(float)
    count = collections.Counter()
    kind_area = collections.defaultdict(float)
    kind_count = collections.Counter()
    total_area = 0.0
    hold_area = 0.0
    for instance, master in components.items():
        view = masters.get(master)
        if view is None or view["area"] is None:
            raise ValueError(f"no LEF gives {master}")
        if view["class"] in {"CORE", "CORE TIEHIGH", "CORE TIELOW"}:
            total_area += view["area"]
        if not (HOLD_NAME.match(instance) or HOLD_MASTER.match(master)):
            continue
        hold_area += view["area"]
        start = start_of(instance)
        ends = ends_of(instance)
        end, kind = ends.most_common(1)[0][0] if ends else ("unknown", "data")
        key = f"{start} -> {end}" + (" (scan)" if kind == "scan" else "")
        kind_area[kind] += view["area"]
        kind_count[kind] += 1
        area[key] += view["area"]
        count[key] += 1
    if total_area == 0:
        raise ValueError(f"{args.def_path} has no standard cells")

    print(f"hold cells {sum(count.values())}, {hold_area:.1f} um2, {100 * hold_area / total_area:.2f}% "
          f"of cell area {total_area:.1f} um2")
    for kind, label in (("scan", "scan paths (ending at a scan input, shift mode)"),
                        ("data", "functional paths (ending at any other pin)")):
        print(f"{label}: {kind_count[kind]} cells, {kind_area[kind]:.1f} um2, "
              f"{100 * kind_area[kind] / total_area:.2f}%")
    print(f"{'class':60s} {'cells':>6s} {'um2':>8s} {'share':>6s}")
    for key, value in sorted(area.items(), key=lambda item: -item[1])[:args.top]:
        print(f"{key:60s} {count[key]:6d} {value:8.1f} {100 * value / total_area:5.2f}%")
    unknown = sum(value for key, value in area.items() if "unknown" in key)
    if unknown > 0.1 * max(hold_area, 1e-9):
        print(f"more than a tenth of the hold cell area has no traced class ({unknown:.1f} um2)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
