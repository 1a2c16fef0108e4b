#!/usr/bin/env python3
"""Reads gate-level netlists and writes the cell models that their simulation needs."""

import argparse
import glob
import os
import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(L|SL)$")
PIN = re.compile(r"\.(\w+)\s*\(")
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|[{},]")


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.port_order = ports
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.drivers = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bus_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(expression, module):
    """Bits of a connection, most significant first."""
    bits = []
    for token in TOKEN.findall(expression):
        if token in "{},":
            continue
        if token.startswith("\\"):
            bits.append(token)
            continue
        constant = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)$", token)
        if constant:
            width = int(constant.group(1))
            bits.extend(["const"] * width)
            continue
        select = re.match(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$", token)
        if select:
            name, high = select.group(1), int(select.group(2))
            if select.group(3) is None:
                bits.append(f"{name}[{high}]")
            else:
                bits.extend(bus_bits(name, high, int(select.group(3))))
            continue
        if token in module.widths:
            msb, lsb = module.widths[token]
            bits.extend(bus_bits(token, msb, lsb))
        else:
            bits.append(token)
    return bits


def split_connections(body):
    """Pairs of pin name and connection text of one instance."""
    pairs = []
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return pairs
        match = PIN.match(body, start)
        if not match:
            position = start + 1
            continue
        depth, index = 1, match.end()
        while depth:
            char = body[index]
            if char == "\\":
                while not body[index].isspace():
                    index += 1
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        pairs.append((match.group(1), body[match.end():index - 1]))
        position = index


def read_netlist(path, modules):
    with open(path) as handle:
        text = strip_comments(handle.read())
    for chunk in re.split(r"\bendmodule\b", text):
        statements = [item.strip() for item in chunk.split(";")]
        module = None
        for statement in statements:
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head == "module":
                match = re.match(r"module\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    match = re.match(r"module\s+(\S+)", statement)
                    module = Module(match.group(1), [])
                else:
                    module = Module(match.group(1), [port.strip() for port in match.group(2).split(",")])
                modules[module.name] = module
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                kind, msb, lsb, names = match.groups()
                for name in [item.strip() for item in names.split(",") if item.strip()]:
                    if msb is not None:
                        module.widths[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.ports[name] = kind
            elif head == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                targets = expand(match.group(1), module)
                sources = expand(match.group(2), module)
                for target, source in zip(targets, sources):
                    module.drivers[target] = ("assign", source)
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise SystemExit(f"{path}: cannot read statement '{statement[:80]}'")
                cell, name, body = match.groups()
                module.instances.append((cell, name, body))
    return modules


def read_models(path, models):
    """Port order and output pins of every module in a Verilog model file."""
    with open(path) as handle:
        text = strip_comments(handle.read())
    for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        outputs = set()
        for declaration in re.finditer(r"\boutput\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^]]*\]\s*)?([^;]*);",
                                       match.group(3)):
            outputs.update(item.strip() for item in declaration.group(1).split(","))
        ports = [item.strip() for item in match.group(2).split(",") if item.strip()]
        models[match.group(1)] = {"ports": ports, "outputs": outputs, "file": path}
    return models


def connect(modules, models):
    """Pin maps of every instance and the driver of every net."""
    for module in modules.values():
        for port, kind in module.ports.items():
            if kind == "input":
                bits = bus_bits(port, *module.widths[port]) if port in module.widths else [port]
                for bit in bits:
                    module.drivers[bit] = ("port", bit)
        connected = []
        for cell, name, body in module.instances:
            pins = {pin: expand(expression, module) for pin, expression in split_connections(body)}
            connected.append((cell, name, pins))
            if cell in modules:
                out_pins = {port for port, kind in modules[cell].ports.items() if kind == "output"}
            else:
                model = models.get(FLAVOR.sub("_ASAP7_75t_R", cell))
                if model is None:
                    raise SystemExit(f"{module.name}: no model gives the pins of {cell}")
                out_pins = model["outputs"]
            for pin in out_pins & set(pins):
                bits = pins[pin]
                for offset, bit in enumerate(bits):
                    module.drivers[bit] = ("cell", cell, name, pin, len(bits) - 1 - offset)
        module.instances = connected
    return modules


def pin_bit(pins, pin, index):
    bits = pins[pin]
    return bits[len(bits) - 1 - index]


def child_port_bit(child, port, index):
    if port in child.widths:
        msb, lsb = child.widths[port]
        return f"{port}[{lsb + index if msb >= lsb else lsb - index}]"
    return port


def load(netlists, cell_dir, macros):
    models = {}
    for path in sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v"))) + macros:
        read_models(path, models)
    modules = {}
    for path in netlists:
        read_netlist(path, modules)
    connect(modules, models)
    return modules, models


def write_cells(path, modules, models, macros, boxes):
    """Wrappers for the LVT and SLVT cells, and empty macros if asked."""
    # The kit models its RVT cells only, and the flavours differ in timing alone
    macro_names = {name for name, model in models.items() if model["file"] in macros} if boxes else set()
    widths = {}
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell not in modules and (FLAVOR.search(cell) or cell in macro_names):
                widths.setdefault(cell, {pin: len(bits) for pin, bits in pins.items()})
    lines = [f"// Generated by scripts/scan_shift/netlist.py for {' '.join(sorted(modules))}", ""]
    for cell in sorted(widths):
        model = models[FLAVOR.sub("_ASAP7_75t_R", cell)]
        lines.append(f"module {cell} ({', '.join(model['ports'])});")
        for port in model["ports"]:
            width = widths[cell].get(port, 1)
            kind = "output" if port in model["outputs"] else "input"
            lines.append(f"  {kind} {f'[{width - 1}:0] ' if width > 1 else ''}{port};")
        if cell not in macro_names:
            connections = ", ".join(f".{port}({port})" for port in model["ports"])
            lines.append(f"  {FLAVOR.sub('_ASAP7_75t_R', cell)} base ({connections});")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--boxes", action="store_true", help="write the macros as empty boxes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    modules, models = load(arguments.netlist, arguments.cells, arguments.macro)
    write_cells(arguments.out, modules, models, arguments.macro, arguments.boxes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
