#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import copy
import fnmatch
import glob
import os
import re
import sys

import synchronizers

# Targets of each level. The flow's settings must agree with them, and the
# placed design must meet them.
TARGETS = {
    "rac_channel": {"utilization": 58, "chains": {"clk": 8}, "signal_top": "M6",
                    "supply_top": "M6", "default_edge": "south"},
    "rac_sched": {"utilization": 56, "chains": {"clk": 8}, "signal_top": "M6",
                  "supply_top": "M6", "default_edge": "south"},
    "rac_top": {"utilization": None, "chains": {"clk": 2, "fabric_clk": 2},
                "signal_top": "M7", "supply_top": "M9", "default_edge": "west"},
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
UTILIZATION_TOLERANCE = 3.0
MIN_ALLEY = 4.0
MAX_CHANNEL_GAP = 12.0
ORIENT_MIRRORED = "FN"
ORIENT_PLAIN = "N"
EPSILON = 0.001


# Settings

def tcl_words(text):
    """Splits a simple Tcl list into words, keeping braced groups whole."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(paths, variables):
    settings = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set (\w+) (\{[^\n]*\}|\{.*?\n\}|\[list [^\n]*\]|\S+)",
                                 text, re.M | re.S):
            name, value = match.groups()
            if value.startswith("[list"):
                value = value[len("[list"):-1]
            elif value.startswith("{"):
                value = value[1:-1]
            for key, replacement in variables.items():
                value = value.replace("$" + key, replacement)
            settings[name] = value
    return settings


def setting(settings, name):
    if name not in settings:
        raise SystemExit(f"check_layout: the flow's settings have no {name}")
    return settings[name]


# LEF and DEF

def read_lef(path, masters):
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
        elif name is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            masters[name]["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;\n(.*?)^END \1",
                             text, re.M | re.S):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    sections = def_sections(text)
    for entry in sections["COMPONENTS"].split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        component = {"master": match.group(2), "placed": place is not None}
        if place:
            component["x"] = int(place.group(2)) / units
            component["y"] = int(place.group(3)) / units
            component["orient"] = place.group(4)
        design["components"][match.group(1)] = component
    for entry in sections["PINS"].split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pin = {"net": match.group(2), "layer": layer.group(1) if layer else None,
               "special": bool(re.search(r"\+ SPECIAL|\+ USE (POWER|GROUND)", entry)),
               "direction": direction.group(1) if direction else None}
        if place:
            pin["x"] = int(place.group(2)) / units
            pin["y"] = int(place.group(3)) / units
        design["pins"].setdefault(match.group(1), pin)
    for entry in sections["NETS"].split(";\n"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    for layer in re.findall(r"(?:ROUTED|NEW) (\S+) \d+", sections.get("SPECIALNETS", "")):
        design["special_layers"].add(layer)
    return design


def plain(name):
    return name.replace("\\", "")


# Checks

class Report:
    def __init__(self, level):
        self.level = level
        self.failures = []
        self.notes = []

    def fail(self, rule, message):
        self.failures.append(f"{rule}: {message}")

    def note(self, message):
        self.notes.append(message)


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", plain(name))


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", plain(name))
    return int(match.group(1)) if match else 0


def pin_edge(pin, die):
    x_min, y_min, x_max, y_max = die
    distances = {"west": pin["x"] - x_min, "east": x_max - pin["x"],
                 "south": pin["y"] - y_min, "north": y_max - pin["y"]}
    return min(distances, key=distances.get)


def check_settings(report, settings, targets):
    level = report.level
    if targets["utilization"] is not None:
        if float(setting(settings, "utilization_target")) != targets["utilization"]:
            report.fail("settings", f"utilization_target {settings['utilization_target']}, "
                        f"the target is {targets['utilization']}%")
    chains = tcl_words(setting(settings, "scan_chains"))
    configured = {chains[i]: len(tcl_words(chains[i + 1])) for i in range(0, len(chains), 2)}
    if configured != targets["chains"]:
        report.fail("settings", f"scan_chains gives {configured}, the target is {targets['chains']}")
    low, high = tcl_words(setting(settings, "routing_layers"))
    if high != targets["signal_top"]:
        report.fail("settings", f"signal routing up to {high}, the target is {targets['signal_top']}")
    if level != "rac_top" and setting(settings, "grid_pin_layer") != targets["supply_top"]:
        report.fail("settings", f"grid pins on {settings['grid_pin_layer']}, "
                    f"the target is {targets['supply_top']}")


def check_utilization(report, design, masters, settings, targets):
    margin = float(setting(settings, "core_margin"))
    x_min, y_min, x_max, y_max = design["die"]
    core = (x_min + margin, y_min + margin, x_max - margin, y_max - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            report.fail("utilization", f"no LEF for {component['master']}")
            return
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macro_area += width * height
        elif master["class"] == "CORE":
            cell_area += width * height
    utilization = 100 * cell_area / (core_area - macro_area)
    report.note(f"standard cells {cell_area:.0f} um2, core {core_area:.0f} um2, "
                f"macros {macro_area:.0f} um2, utilization {utilization:.1f}%")
    target = targets["utilization"]
    if target is None:
        report.note("utilization: the top has no target, its area is set by the partitions")
        return
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        report.fail("utilization", f"{utilization:.1f}% against {target}% "
                    f"(tolerance {UTILIZATION_TOLERANCE} points)")


def macro_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (component["x"], component["y"], component["x"] + width,
                           component["y"] + height, component["orient"], component["master"])
    return boxes


def check_keepouts(report, design, masters, settings, boxes):
    halo = float(settings.get("sram_halo", settings.get("partition_halo", "0")))
    x_min, y_min, x_max, y_max = design["die"]
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name]
        if box[0] < x_min or box[1] < y_min or box[2] > x_max or box[3] > y_max:
            report.fail("macros", f"{plain(name)} lies outside the die")
        for other in names[index + 1:]:
            second = boxes[other]
            if (box[0] < second[2] - EPSILON and second[0] < box[2] - EPSILON
                    and box[1] < second[3] - EPSILON and second[1] < box[3] - EPSILON):
                report.fail("macros", f"{plain(name)} overlaps {plain(other)}")
    inside = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or not component["placed"]:
            continue
        width, height = master["size"]
        cell = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for box in boxes.values():
            if (cell[0] < box[2] + halo - EPSILON and box[0] - halo + EPSILON < cell[2]
                    and cell[1] < box[3] + halo - EPSILON and box[1] - halo + EPSILON < cell[3]):
                inside += 1
                if inside <= 5:
                    report.fail("keep-out", f"{plain(name)} lies within {halo} um of a macro")
                break
    if inside > 5:
        report.fail("keep-out", f"{inside} cells in all lie in keep-outs")
    report.note(f"keep-outs of {halo} um around {len(boxes)} macros")


def check_sram_pairs(report, boxes, settings):
    pattern = settings.get("sram_name_pattern")
    master = setting(settings, "sram_master")
    srams = {name: box for name, box in boxes.items() if box[5] == master}
    if not srams:
        report.fail("macros", f"no {master} placed")
        return
    if pattern:
        pairs = {}
        for name, box in srams.items():
            match = re.search(pattern, name)
            if not match:
                report.fail("macros", f"cannot tell bank and slice of {plain(name)}")
                continue
            bank, slice_index = match.groups()
            pairs.setdefault(int(slice_index), {})[int(bank)] = box
    else:
        ordered = sorted(srams.values())
        pairs = {0: {0: ordered[0], 1: ordered[-1]}}
    for slice_index, pair in sorted(pairs.items()):
        if sorted(pair) != [0, 1]:
            report.fail("macros", f"slice {slice_index} is not a pair of banks")
            continue
        west, east = pair[0], pair[1]
        alley = east[0] - west[2]
        if abs(west[1] - east[1]) > 0.001:
            report.fail("orientation", f"slice {slice_index}: banks in different rows")
        if alley < MIN_ALLEY:
            report.fail("orientation", f"slice {slice_index}: alley {alley:.2f} um, "
                        f"at least {MIN_ALLEY} um")
        if west[4] != ORIENT_MIRRORED or east[4] != ORIENT_PLAIN:
            report.fail("orientation", f"slice {slice_index}: orientations {west[4]} and "
                        f"{east[4]}, the pin edges must face across the alley "
                        f"({ORIENT_MIRRORED} west, {ORIENT_PLAIN} east)")
    report.note(f"{len(srams)} SRAMs in {len(pairs)} facing pairs")


def check_partitions(report, boxes, settings, die_south):
    order = tcl_words(setting(settings, "partition_order"))
    mirrored = set(tcl_words(setting(settings, "partition_mirrored")))
    missing = [name for name in order if name not in boxes]
    if missing:
        report.fail("macros", f"partitions not placed: {' '.join(missing)}")
        return
    south = {boxes[name][1] for name in order}
    if len(south) != 1:
        report.fail("macros", "partitions do not share one south edge above the corridor")
    for west, east in zip(order, order[1:]):
        gap = boxes[east][0] - boxes[west][2]
        if gap < 0 or gap > MAX_CHANNEL_GAP + EPSILON:
            report.fail("macros", f"channel between {west} and {east} is {gap:.2f} um, "
                        f"at most {MAX_CHANNEL_GAP} um")
    for name in order:
        expected = ORIENT_MIRRORED if name in mirrored else ORIENT_PLAIN
        if boxes[name][4] != expected:
            report.fail("orientation", f"{name} is {boxes[name][4]}, expected {expected}")
    corridor = min(south) - die_south
    report.note(f"partitions in order {' '.join(order)}, corridor {corridor:.1f} um")


def check_pins(report, design, masters, settings, targets):
    die = design["die"]
    rules = []
    for name, value in settings.items():
        match = re.match(r"pins_(north|south|east|west)", name)
        if match and not name.endswith("_span"):
            for pattern in tcl_words(value):
                rules.append((pattern, match.group(1)))
    default = targets["default_edge"]
    wrong = []
    buses = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if "x" not in pin:
            report.fail("pins", f"{plain(name)} is not placed")
            continue
        base = bus_base(name)
        expected = default
        for pattern, edge in rules:
            if fnmatch.fnmatchcase(base, pattern):
                expected = edge
                break
        edge = pin_edge(pin, die)
        if edge != expected:
            wrong.append(f"{plain(name)} on the {edge} edge, expected {expected}")
        layer = pin["layer"]
        if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(targets["signal_top"]):
            report.fail("layers", f"pin {plain(name)} on {layer}")
        position = pin["x"] if edge in ("north", "south") else pin["y"]
        buses.setdefault(base, []).append((bit_index(name), position))
    for line in wrong[:10]:
        report.fail("pins", line)
    if len(wrong) > 10:
        report.fail("pins", f"{len(wrong)} pins in all on the wrong edge")
    for base, bits in buses.items():
        if len(bits) < 2:
            continue
        positions = [position for _, position in sorted(bits)]
        rising = all(b >= a for a, b in zip(positions, positions[1:]))
        falling = all(b <= a for a, b in zip(positions, positions[1:]))
        if not rising and not falling:
            report.fail("pins", f"{base} is not in bit order along its edge")
    if report.level == "rac_top":
        width = die[2] - die[0]
        for name, pin in design["pins"].items():
            if bus_base(name) in ("line_data", "line_valid") and "x" in pin:
                if not width / 4 <= pin["x"] - die[0] <= 3 * width / 4:
                    report.fail("pins", f"{plain(name)} outside the middle half of the south edge")
        clock = design["pins"].get("clk")
        if clock and abs(clock["x"] - (die[0] + die[2]) / 2) > 5.0:
            report.fail("pins", "clk is not at the middle of the north edge")
        boxes = macro_boxes(design, masters)
        for name, pin in design["pins"].items():
            match = re.match(r"client(\d)_", plain(name))
            box = boxes.get(f"u_channel{match.group(1)}") if match else None
            if box and "x" in pin and not box[0] <= pin["x"] <= box[2]:
                report.fail("pins", f"{plain(name)} is not above u_channel{match.group(1)}")
    report.note(f"{sum(1 for p in design['pins'].values() if not p['special'])} pins checked, "
                f"other pins go {default}")


def check_layers(report, design, targets):
    top = LAYERS.index(targets["supply_top"])
    for layer in sorted(design["special_layers"]):
        if layer in LAYERS and LAYERS.index(layer) > top:
            report.fail("layers", f"supply wires on {layer}, at most {targets['supply_top']}")
    report.note(f"supply layers {' '.join(sorted(design['special_layers']))}")


def connectivity(design, masters):
    pin_net = {}
    drivers = {}
    for net, terminals in design["nets"].items():
        for component, pin in terminals:
            if component == "PIN":
                pin_net[("PIN", pin)] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            pin_net[(component, pin)] = net
            master = masters.get(design["components"].get(component, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (component, pin)
    return pin_net, drivers


def clock_root(flop, design, masters, pin_net, drivers):
    terminal = (flop, "CLK")
    for _ in range(64):
        net = pin_net.get(terminal)
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master = masters[design["components"][driver[0]]["master"]]
        terminal = (driver[0], "CLK" if "CLK" in master["pins"] else "A")
    return None


def repeater(masters, name):
    """Buffers and inverters: one input A and one output Y."""
    pins = masters.get(name, {}).get("pins", {})
    signals = {pin: direction for pin, direction in pins.items() if pin not in ("VDD", "VSS")}
    return signals == {"A": "INPUT", "Y": "OUTPUT"}


def next_in_chain(net, design, masters, loads, pin_net, scan_flops):
    """Scan inputs and ports behind a net, also through buffers and inverters
    that repair put on the functional fanout of a flop, each with the number
    of inverters on the way."""
    flops = []
    terminals = []
    frontier = [(net, 0)]
    for _ in range(32):
        following = []
        for current, inversions in frontier:
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    terminals.append((pin, inversions))
                elif pin == "SI" and component in scan_flops:
                    flops.append((component, inversions))
                elif pin == "A" and repeater(masters, design["components"][component]["master"]):
                    inverting = "INV" in design["components"][component]["master"]
                    following.append((pin_net.get((component, "Y")), inversions + inverting))
        frontier = following
    return flops, terminals


def scan_input_loads(net, design, masters, loads, pin_net):
    """Pins behind a scan input net, through buffers and inverters, that are
    neither a scan flop's SI pin nor a partition's scan input."""
    stray = []
    frontier = [net]
    for _ in range(32):
        following = []
        for current in frontier:
            for component, pin in loads.get(current, []):
                if component == "PIN":
                    continue
                master_name = design["components"][component]["master"]
                master = masters.get(master_name, {})
                if pin == "SI" and master_name.startswith("SDF"):
                    continue
                if master.get("class", "").startswith("BLOCK") and plain(pin).startswith("scan_in["):
                    continue
                if pin == "A" and repeater(masters, master_name):
                    following.append(pin_net.get((component, "Y")))
                    continue
                if master.get("pins", {}).get(pin) == "OUTPUT":
                    continue
                stray.append(f"{plain(component)}/{pin}")
        frontier = following
    return stray


def check_chains(report, design, masters, settings, targets, synchronizer_paths):
    pin_net, drivers = connectivity(design, masters)
    loads = {}
    for net, terminals in design["nets"].items():
        loads[net] = terminals
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDF")}
    registers = {name for name, component in design["components"].items()
                 if component["master"].startswith(("DFF", "SDF", "ASYNC_DFF"))}
    excluded = set()
    for path in synchronizer_paths:
        stages = {name for name in registers if plain(name).startswith(path + ".")}
        if not stages:
            report.fail("chains", f"the synchronizer {path} has no flop in the layout")
        excluded |= stages
    for name in sorted(excluded & scan_flops):
        report.fail("chains", f"the synchronizer stage {plain(name)} is a scan flop")
    chains = tcl_words(setting(settings, "scan_chains"))
    seen = set()
    counts = {}
    for index in range(0, len(chains), 2):
        domain = chains[index]
        for bit in tcl_words(chains[index + 1]):
            start = f"scan_in\\[{bit}\\]" if f"scan_in\\[{bit}\\]" in design["pins"] else f"scan_in[{bit}]"
            net = pin_net.get(("PIN", start))
            length = 0
            inversions = 0
            clocks = set()
            last = None
            while True:
                following, ports = next_in_chain(net, design, masters, loads, pin_net, scan_flops)
                if len(following) != 1:
                    break
                flop, inverters = following[0]
                if flop in seen:
                    report.fail("chains", f"chain {bit} runs through {plain(flop)} twice")
                    break
                seen.add(flop)
                length += 1
                inversions += inverters + 1
                last = flop
                clocks.add(clock_root(flop, design, masters, pin_net, drivers))
                net = pin_net.get((flop, "QN"))
            ends = [inverters for pin, inverters in ports if plain(pin) == f"scan_out[{bit}]"]
            if not ends:
                report.fail("chains", f"chain {bit} does not end on scan_out[{bit}] "
                            f"(after {length} flops)")
            else:
                inverted = (inversions + ends[0]) % 2
                report.note(f"chain {bit}: {length} flops, scan_out "
                            f"{'inverted' if inverted else 'not inverted'}")
            if clocks != {domain}:
                report.fail("chains", f"chain {bit} has clocks {sorted(map(str, clocks))}, "
                            f"expected {domain} alone")
            if last in excluded:
                report.fail("chains", f"chain {bit} ends on the synchronizer stage {plain(last)}")
            counts.setdefault(domain, []).append(length)
    # The functional mode's false path from the scan inputs rests on this:
    # a scan input reaches scan pins alone, which scan_en at 0 deselects
    for name, pin in design["pins"].items():
        if plain(name).startswith("scan_in[") and pin.get("direction") == "INPUT":
            stray = scan_input_loads(pin_net.get(("PIN", name)), design, masters, loads, pin_net)
            if stray:
                report.fail("scan_in", f"{plain(name)} reaches {len(stray)} pins that are not "
                            f"scan inputs, such as {stray[0]}")
    missing = scan_flops - seen
    if missing:
        report.fail("chains", f"{len(missing)} scan flops on no chain, such as {plain(sorted(missing)[0])}")
    plain_flops = {name for name, component in design["components"].items()
                   if component["master"].startswith("DFF") and name not in excluded}
    if plain_flops:
        report.fail("chains", f"{len(plain_flops)} flops outside the synchronizers are not "
                    f"scan flops, such as {plain(sorted(plain_flops)[0])}")
    in_chain = seen & excluded
    if in_chain:
        report.fail("chains", f"synchronizer stages in chains: {plain(sorted(in_chain)[0])}")
    for domain, expected in targets["chains"].items():
        found = len(counts.get(domain, []))
        if found != expected:
            report.fail("chains", f"{found} chains on {domain}, the target is {expected}")
    for domain, lengths in counts.items():
        report.note(f"{domain}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    report.note(f"{len(excluded)} stages of {len(synchronizer_paths)} synchronizers kept out of the chains")

    # Scan enable: a buffer tree, no net wider than the flow's fanout, and
    # every scan enable pin behind an even number of inverters
    fanout = int(setting(settings, "scan_fanout"))
    frontier = [(pin_net.get(("PIN", "scan_en")), False)]
    reached = 0
    inverted = 0
    widest = 0
    depth = 0
    while frontier and depth < 32:
        following = []
        for net, odd in frontier:
            sinks = [(c, p) for c, p in loads.get(net, []) if c != "PIN" and p != "Y"]
            widest = max(widest, len(sinks))
            for component, pin in sinks:
                master = design["components"][component]["master"]
                if pin == "SE":
                    reached += 1
                    inverted += odd
                elif pin == "A" and repeater(masters, master):
                    following.append((pin_net.get((component, "Y")), odd != ("INV" in master)))
        frontier = following
        depth += 1
    gates = sum(1 for c in design["components"].values() if c["master"].startswith(("SDF", "ICG")))
    if reached != gates:
        report.fail("scan_en", f"the tree reaches {reached} of {gates} scan enable pins")
    if inverted:
        report.fail("scan_en", f"{inverted} scan enable pins see scan_en inverted")
    if widest > fanout:
        report.fail("scan_en", f"a net of the tree drives {widest} pins, at most {fanout}")
    report.note(f"scan_en tree: {depth} levels, widest net {widest}")


def check_partition_ports(report, design, masters):
    """A client port, which has no buffer of the top's own, must run to
    exactly one partition pin, where the partition's own port buffer stands."""
    port_net = {}
    for candidate, terminals in design["nets"].items():
        for component, pin_name in terminals:
            if component == "PIN":
                port_net[pin_name] = candidate
    direct = 0
    for name, pin in sorted(design["pins"].items()):
        net = port_net.get(name)
        if pin["special"] or net is None or not plain(name).startswith("client"):
            continue
        others = [(component, pin_name) for component, pin_name in design["nets"][net] if component != "PIN"]
        blocks = [terminal for terminal in others
                  if masters.get(design["components"][terminal[0]]["master"], {}).get("class", "").startswith("BLOCK")]
        if not blocks:
            continue
        if len(others) != 1:
            loads = ", ".join(f"{plain(component)}/{pin_name}" for component, pin_name in others[:4])
            report.fail("partition ports", f"{plain(name)} meets a partition pin and {len(others) - 1} more pins: {loads}")
            continue
        direct += 1
    report.note(f"{direct} client ports run straight to one partition pin each")


def check(level, design, masters, settings, synchronizer_paths):
    targets = TARGETS[level]
    report = Report(level)
    check_settings(report, settings, targets)
    check_utilization(report, design, masters, settings, targets)
    boxes = macro_boxes(design, masters)
    check_keepouts(report, design, masters, settings, boxes)
    if level == "rac_top":
        check_partitions(report, boxes, settings, design["die"][1])
        check_partition_ports(report, design, masters)
    else:
        check_sram_pairs(report, boxes, settings)
    check_pins(report, design, masters, settings, targets)
    check_layers(report, design, targets)
    check_chains(report, design, masters, settings, targets, synchronizer_paths)
    return report


# Faults that the check must find, one at a time, on a copy of a good design
def faults(level, design, masters, settings, synchronizer_paths):
    if level == "rac_top":
        yield from top_faults(design, masters, synchronizer_paths)
        return
    boxes = macro_boxes(design, masters)
    macro = sorted(boxes)[0]
    yield "turned macro", lambda d: d["components"][macro].update(orient="FS")
    port = next(name for name, pin in sorted(design["pins"].items())
                if not pin["special"] and "x" in pin and pin_edge(pin, design["die"]) == "north")
    yield "pin on the wrong edge", lambda d: d["pins"][port].update(y=d["die"][1])
    flop = next(name for name, c in sorted(design["components"].items()) if c["master"].startswith("SDF"))
    yield "flop out of its chain", lambda d: d["nets"].update(
        {net: [t for t in terms if t != (flop, "SI")] for net, terms in d["nets"].items()})
    scan_input = next(name for name in sorted(design["pins"]) if plain(name).startswith("scan_in["))
    gate = next(name for name, c in sorted(design["components"].items())
                if c["master"].startswith("NAND2"))
    yield "scan input into logic", lambda d: d["nets"].update(
        {net: terms + [(gate, "A")] for net, terms in d["nets"].items()
         if ("PIN", scan_input) in terms})
    yield "crowded core", lambda d: d["components"].update(
        {f"extra{i}": {"master": "DFFHQNx1_ASAP7_75t_R", "placed": False} for i in range(60000)})
    cell = next(name for name, c in sorted(design["components"].items())
                if masters[c["master"]]["class"] == "CORE" and c["placed"])
    box = boxes[macro]
    yield "cell in a keep-out", lambda d: d["components"][cell].update(x=box[0] - 0.2, y=box[1])


def top_faults(design, masters, synchronizer_paths):
    stage = next(name for name, c in sorted(design["components"].items())
                 if c["master"].startswith("DFF")
                 and any(plain(name).startswith(path + ".") for path in synchronizer_paths))
    yield "synchronizer stage swapped to a scan flop", lambda d: d["components"][stage].update(
        master="SDFHx4_ASAP7_75t_R")
    port = next(name for name, pin in sorted(design["pins"].items())
                if not pin["special"] and plain(name).startswith("client0_data["))
    gate = next(name for name, c in sorted(design["components"].items())
                if c["master"].startswith("NAND2"))
    yield "client port into top logic", lambda d: d["nets"].update(
        {net: terms + [(gate, "A")] for net, terms in d["nets"].items()
         if ("PIN", port) in terms})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("--selftest", action="store_true",
                        help="break a copy of the design in several ways and expect each to fail")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR")
    if not platform or not os.path.isdir(os.path.join(platform, "lef")):
        raise SystemExit("check_layout: PLATFORM_DIR must name the ASAP7 platform")
    build_dir = os.path.join(args.build, args.level)
    settings = read_settings(["flow/config/common.tcl", f"flow/config/{args.level}.tcl"],
                             {"platform": platform, "build_dir": build_dir})
    masters = {}
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += tcl_words(setting(settings, "macro_lefs"))
    for lef in lefs:
        if not os.path.exists(lef):
            raise SystemExit(f"check_layout: missing {lef}")
        read_lef(lef, masters)
    if not os.path.exists(args.def_path):
        raise SystemExit(f"check_layout: missing {args.def_path}")
    design = read_def(args.def_path)

    # The synchronizers come from the RTL's hierarchy, by module, and not from
    # the flow's settings. The top does not look inside its partitions.
    rtl = ["rtl/rac_pkg.sv"] + sorted(path for path in glob.glob("rtl/*.sv") if path != "rtl/rac_pkg.sv")
    rtl += sorted(glob.glob("tb/models/*.v"))
    partitions = [level for level in TARGETS if level != "rac_top"] if args.level == "rac_top" else []
    synchronizer_paths = synchronizers.instances(args.level, rtl, partitions)

    report = check(args.level, design, masters, settings, synchronizer_paths)
    if args.selftest:
        missed = []
        for label, damage in faults(args.level, design, masters, settings, synchronizer_paths):
            broken = copy.deepcopy(design)
            damage(broken)
            result = check(args.level, broken, masters, settings, synchronizer_paths)
            found = [line for line in result.failures if line not in report.failures]
            print(f"{label}: {found[0] if found else 'not caught'}")
            if not found:
                missed.append(label)
        if missed:
            raise SystemExit(f"check_layout: not caught: {', '.join(missed)}")
        print(f"{args.level}: every fault was caught")
        return

    for line in report.notes:
        print(f"{args.level}: {line}")
    for line in report.failures:
        print(f"{args.level}: FAIL {line}")
    print(f"{args.level}: {'FAIL' if report.failures else 'PASS'}")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
