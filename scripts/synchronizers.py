#!/usr/bin/env python3
"""Lists the instances of the synchronizer modules in a level's elaborated RTL."""

import argparse
import json
import os
import subprocess
import sys
import tempfile

SYNCHRONIZERS = ("sync_bit", "reset_sync")


def hierarchy(top, files):
    """Elaborates the RTL with Verilator and returns its modules by address."""
    with tempfile.TemporaryDirectory() as folder:
        command = ["verilator", "--json-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", top, "--Mdir", folder] + list(files)
        result = subprocess.run(command, capture_output=True, text=True)
        tree_path = os.path.join(folder, f"V{top}.tree.json")
        if result.returncode != 0 or not os.path.exists(tree_path):
            raise SystemExit(f"synchronizers: elaboration of {top} failed\n{result.stderr[-2000:]}")
        with open(tree_path) as tree_file:
            tree = json.load(tree_file)
    return {module["addr"]: module for module in tree["modulesp"]}


def cells(node, scope, found):
    """Collects (path, module address) of every instance below a node, with
    generate blocks in the path."""
    if isinstance(node, list):
        for item in node:
            cells(item, scope, found)
        return
    if not isinstance(node, dict):
        return
    kind = node.get("type")
    if kind == "CELL":
        found.append((scope + [node["name"]], node.get("modp")))
        return
    if kind in ("BEGIN", "GENBLOCK", "GENFOR", "GENIF") and node.get("name"):
        scope = scope + [node["name"]]
    for value in node.values():
        if isinstance(value, (list, dict)):
            cells(value, scope, found)


def instances(top, files, stop=()):
    """Paths of every synchronizer instance under top, not looking inside the
    modules named in stop (partitions laid out on their own)."""
    modules = hierarchy(top, files)
    roots = [module for module in modules.values()
             if module.get("type") == "MODULE" and module.get("name") == top]
    if len(roots) != 1:
        raise SystemExit(f"synchronizers: no single module {top} in the elaborated RTL")
    paths = []
    pending = [([], roots[0])]
    while pending:
        prefix, module = pending.pop()
        found = []
        cells(module.get("stmtsp", []), [], found)
        for path, address in found:
            child = modules.get(address)
            if child is None:
                raise SystemExit(f"synchronizers: instance {'.'.join(prefix + path)} has no module")
            name = child.get("origName", child.get("name"))
            if name in SYNCHRONIZERS:
                paths.append(".".join(prefix + path))
            elif name not in stop:
                pending.append((prefix + path, child))
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stop", action="append", default=[],
                        help="a module whose inside belongs to another level")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    paths = instances(args.top, args.files, args.stop)
    with open(args.out, "w") as out:
        for path in paths:
            out.write(path + "\n")
    print(f"synchronizers: {len(paths)} instances in {args.top}", file=sys.stderr)


if __name__ == "__main__":
    main()
