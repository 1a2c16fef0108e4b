#!/usr/bin/env python3
"""Parasitics of the nets that cross a partition's edge, stitched into one network each.

The flat timing reads each partition's SPEF at its instance path and the top's
SPEF at the top. A net that crosses a partition's edge then has two networks:
the top's, which ends at the partition's pin, and the partition's, which starts
at its port. OpenSTA keeps one network for such a net and finds in it neither
the driver nor the loads on the other side, so it times the net with the pins'
capacitance alone. This script joins the two sides of every such net: the top's
network and, for each partition pin that it touches, the network of that
partition's port, with the pin and the port made one inner node. The result
names every pin by its full path and is read after the other files, so that its
networks take the place of the top's.

Coupling capacitance is kept as capacitance to ground at its own node, which
is how the flat timing treats it (no crosstalk analysis).
"""

import argparse
import re
import sys

SECTION = re.compile(r"^\*(CONN|CAP|RES|INDUC|END)\b")


class Spef:
    """Header, name map, and the D_NET blocks that a filter keeps."""

    def __init__(self, path, keep):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = {}
        self.units = {}
        self.divider = None
        self.delimiter = None
        self._read(keep)

    def name(self, token):
        """A name as written, with its *N index resolved."""
        if token.startswith("*") and token[1:].isdigit():
            if token not in self.names:
                raise ValueError(f"{self.path}: {token} is not in the name map")
            return self.names[token]
        return token

    def node(self, token):
        """(object, pin or index) of a node, with the object's name resolved."""
        obj, sep, rest = token.rpartition(self.delimiter)
        if not sep:
            return self.name(token), None
        return self.name(obj), rest

    def _read(self, keep):
        mode = "header"
        block = None
        with open(self.path) as stream:
            for line in stream:
                text = line.rstrip("\n")
                if mode == "header":
                    if text.startswith("*NAME_MAP"):
                        mode = "names"
                        continue
                    if text.startswith("*D_NET"):
                        mode = "nets"
                    else:
                        self.header.append(text)
                        fields = text.split()
                        if fields and fields[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                            self.units[fields[0]] = " ".join(fields[1:])
                        elif fields and fields[0] == "*DIVIDER":
                            self.divider = fields[1]
                        elif fields and fields[0] == "*DELIMITER":
                            self.delimiter = fields[1]
                        continue
                if mode == "names":
                    if text.startswith("*D_NET") or text.startswith("*PORTS"):
                        mode = "nets" if text.startswith("*D_NET") else "ports"
                    else:
                        fields = text.split(None, 1)
                        if len(fields) == 2:
                            self.names[fields[0]] = fields[1].strip()
                        continue
                if mode == "ports":
                    if not text.startswith("*D_NET"):
                        continue
                    mode = "nets"
                if text.startswith("*D_NET"):
                    fields = text.split()
                    block = {"name": self.name(fields[1]), "conn": [], "cap": [], "res": [], "part": None}
                    continue
                if block is None:
                    continue
                match = SECTION.match(text)
                if match:
                    part = match.group(1)
                    if part == "END":
                        if keep(self, block):
                            self.nets[block["name"]] = block
                        block = None
                    else:
                        block["part"] = part.lower()
                    continue
                if not text.strip():
                    continue
                part = block["part"]
                if part == "conn":
                    block["conn"].append(text.split())
                elif part == "cap":
                    block["cap"].append(text.split()[1:])
                elif part == "res":
                    block["res"].append(text.split()[1:])
        if self.divider != "/" or self.delimiter != ":":
            raise ValueError(f"{self.path}: divider {self.divider} and delimiter {self.delimiter}, "
                             "only / and : are read")


def own_node(spef, block, cap):
    """The node of a capacitance that lies on the block's own net: the only
    node of a capacitance to ground, and of a coupling capacitance the one
    that is an inner node of the net, one of its pins or one of its ports."""
    if len(cap) == 2:
        return cap[0]
    pins = {spef.node(entry[1]) for entry in block["conn"]}
    for token in cap[:2]:
        obj, rest = spef.node(token)
        if (rest is not None and obj == block["name"]) or (obj, rest) in pins:
            return token
    raise ValueError(f"{spef.path}: coupling capacitance {' '.join(cap)} touches no node of {block['name']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="SPEF of the top")
    parser.add_argument("--partition", action="append", default=[], metavar="PATH=SPEF",
                        help="instance path of a partition copy and its SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    copies = {}
    for entry in args.partition:
        path, sep, spef = entry.partition("=")
        if not sep:
            parser.error(f"--partition {entry}: PATH=SPEF")
        copies[path] = spef
    if not copies:
        parser.error("no partition given")

    def crosses(spef, block):
        return any(entry[0] == "*I" and spef.node(entry[1])[0] in copies for entry in block["conn"])

    def is_port_net(spef, block):
        return any(entry[0] == "*P" for entry in block["conn"])

    top = Spef(args.top, crosses)
    levels = {}
    for spef in sorted(set(copies.values())):
        levels[spef] = Spef(spef, is_port_net)
    for spef in [top] + list(levels.values()):
        if spef.units != top.units:
            raise ValueError(f"{spef.path}: units {spef.units} differ from the top's {top.units}")

    # Each partition's port nets by port name
    ports = {}
    for path, level in levels.items():
        ports[path] = {}
        for block in level.nets.values():
            for entry in block["conn"]:
                if entry[0] == "*P":
                    ports[path][level.name(entry[1])] = block

    stitched = 0
    joined = 0
    with open(args.out, "w") as out:
        out.write("\n".join(line for line in top.header if line.strip()) + "\n\n")
        for net, block in sorted(top.nets.items()):
            nodes = {}
            caps = {}
            res = []
            conn = []
            count = [0]

            def inner():
                count[0] += 1
                return f"{net}:{count[0]}"

            def local(spef, prefix, token, scope):
                """The stitched name of a node of one side: a pin keeps its
                full path, a port of the top its name, and an inner node of
                the side's net gets a number of the stitched net."""
                obj, rest = spef.node(token)
                key = (scope, obj, rest)
                if key in nodes:
                    return nodes[key]
                if rest is None:
                    if scope != "top":
                        raise ValueError(f"{spef.path}: port {obj} of {scope_net[scope]} is not its junction")
                    name = obj
                elif obj != scope_net[scope]:
                    name = f"{prefix}{obj}:{rest}"
                else:
                    name = inner()
                nodes[key] = name
                return name

            scope_net = {"top": net}
            # The top's side: partition pins become inner nodes, one per pin
            for entry in block["conn"]:
                obj, pin = top.node(entry[1])
                if entry[0] == "*I" and obj in copies:
                    junction = inner()
                    nodes[("top", obj, pin)] = junction
                    side = ports[copies[obj]].get(pin)
                    if side is None:
                        continue
                    scope = f"{obj}:{pin}"
                    scope_net[scope] = side["name"]
                    level = levels[copies[obj]]
                    for other in side["conn"]:
                        if other[0] == "*P":
                            nodes[(scope, level.name(other[1]), None)] = junction
                        else:
                            name = local(level, f"{obj}/", other[1], scope)
                            conn.append(["*I", name] + other[2:])
                    for cap in side["cap"]:
                        node = local(level, f"{obj}/", own_node(level, side, cap), scope)
                        caps[node] = caps.get(node, 0.0) + float(cap[-1])
                    for item in side["res"]:
                        res.append((local(level, f"{obj}/", item[0], scope), local(level, f"{obj}/", item[1], scope),
                                    item[2]))
                    joined += 1
                else:
                    conn.append([entry[0], local(top, "", entry[1], "top")] + entry[2:])
            for cap in block["cap"]:
                node = local(top, "", own_node(top, block, cap), "top")
                caps[node] = caps.get(node, 0.0) + float(cap[-1])
            for item in block["res"]:
                res.append((local(top, "", item[0], "top"), local(top, "", item[1], "top"), item[2]))

            total = sum(caps.values())
            out.write(f"*D_NET {net} {total:.6g}\n*CONN\n")
            for entry in conn:
                out.write(" ".join(entry) + "\n")
            out.write("*CAP\n")
            for index, (node, value) in enumerate(caps.items(), 1):
                out.write(f"{index} {node} {value:.6g}\n")
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(res, 1):
                out.write(f"{index} {first} {second} {value}\n")
            out.write("*END\n\n")
            stitched += 1
    print(f"stitched {stitched} nets of {args.top} across {joined} partition pins into {args.out}")
    if not stitched:
        sys.exit("no net crosses a partition's edge")


if __name__ == "__main__":
    main()
