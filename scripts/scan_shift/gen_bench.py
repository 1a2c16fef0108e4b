#!/usr/bin/env python3
"""Traces the scan chains of a placed netlist and writes a shift testbench for them."""

import argparse
import os
import re
import sys

from netlist import child_port_bit, load, pin_bit, write_cells

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
CLOCK_DEPTH = 4096
CHAIN_DEPTH = 10 ** 6
WALK = 64


class Walk:
    def __init__(self, modules):
        self.modules = modules
        self.pins = {}
        for module in modules.values():
            self.pins[module.name] = {name: pins for cell, name, pins in module.instances}

    def clock(self, module, net, prefix=""):
        """Input port that clocks a net, and whether the clock arrives inverted."""
        inverted = False
        for _ in range(CLOCK_DEPTH):
            driver = module.drivers.get(net)
            if driver is None:
                return None, f"undriven clock net {prefix}{net}"
            if driver[0] == "port":
                return net, inverted
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, name, pin, index = driver
            pins = self.pins[module.name][name]
            if INVERTER.match(cell):
                inverted = not inverted
                net = pins["A"][0]
            elif BUFFER.match(cell):
                net = pins["A"][0]
            elif CLOCK_GATE.match(cell):
                net = pins["CLK"][0]
            elif cell in self.modules:
                child = self.modules[cell]
                port, child_inverted = self.clock(child, child_port_bit(child, pin, index), f"{prefix}{name}/")
                if port is None:
                    return None, child_inverted
                inverted ^= child_inverted
                if port in child.widths:
                    return None, f"clock from bus port {prefix}{name}/{port}"
                net = pins[port][0]
            else:
                return None, f"clock of {prefix}{net} passes through {cell} {name}"
        return None, f"clock of {prefix}{net} loops"

    def chain(self, module, net, prefix=""):
        """Trace back from a net to an input port, listing the flops from the last one."""
        flops, inversions, clocks = [], 0, set()
        result = {"flops": flops, "clocks": clocks}
        for _ in range(CHAIN_DEPTH):
            driver = module.drivers.get(net)
            if driver is None:
                result["error"] = f"undriven net {prefix}{net}"
                break
            if driver[0] == "port":
                result["start"] = net
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, cell, name, pin, index = driver
            pins = self.pins[module.name][name]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(prefix + name.lstrip("\\"))
                inversions += 1
                clocks.add(self.clock_name(module, pins["CLK"][0], prefix))
                net = pins["SI"][0]
            elif INVERTER.match(cell):
                inversions += 1
                net = pins["A"][0]
            elif BUFFER.match(cell):
                net = pins["A"][0]
            elif cell in self.modules:
                child = self.modules[cell]
                inner = self.chain(child, child_port_bit(child, pin, index), f"{prefix}{name}/")
                flops.extend(inner["flops"])
                inversions += inner["inversions"]
                for clock in inner["clocks"]:
                    clocks.add(self.clock_name(module, pins[clock][0], prefix) if clock in pins else clock)
                if "error" in inner:
                    result["error"] = inner["error"]
                    break
                start = re.match(r"(\w+)(?:\[(\d+)\])?$", inner["start"])
                net = pin_bit(pins, start.group(1), int(start.group(2) or 0))
            else:
                result["error"] = f"chain passes through {cell} {prefix}{name.lstrip(chr(92))}"
                break
        else:
            result["error"] = "chain does not end"
        result["inversions"] = inversions
        return result

    def clock_name(self, module, net, prefix):
        port, inverted = self.clock(module, net, prefix)
        if port is None:
            return f"unknown ({inverted})"
        return f"inverted {port}" if inverted else port


def read_chain_list(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] != "chain" or len(words) != 6:
                raise SystemExit(f"{path}: unexpected line '{line.strip()}'")
            chains.append({"bit": int(words[1]), "clock": words[2], "length": int(words[3]),
                           "first": words[4].replace("\\", ""), "last": words[5].replace("\\", "")})
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="placed netlist, the top's first and then any partitions under it")
    parser.add_argument("--chains", action="append", required=True,
                        help="chain list of the top, then a partition's as INSTANCE@OFFSET=FILE")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules, models = load(arguments.netlist, arguments.cells, arguments.macro)
    top = modules[arguments.top]
    walk = Walk(modules)

    expected = expected_chains(arguments.chains)
    problems = []

    # Every scan output carries exactly one listed chain
    listed = sorted(chain["bit"] for chain in expected)
    msb, lsb = top.widths.get("scan_out", (0, 0))
    if listed != list(range(min(msb, lsb), max(msb, lsb) + 1)):
        problems.append(f"the lists give chains {listed}, the top has scan_out[{msb}:{lsb}]")

    # Trace and compare. The testbench expects the listed length, not the
    # traced one, so a chain that the netlist has cut fails in simulation too.
    rows = []
    on_chains = set()
    for chain in expected:
        trace = walk.chain(top, f"scan_out[{chain['bit']}]")
        traced = trace["flops"][::-1]
        on_chains.update(traced)
        row = dict(chain)
        row["traced"] = len(traced)
        row["inversions"] = trace["inversions"]
        row["inverting"] = trace["inversions"] % 2 == 1
        rows.append(row)
        label = f"chain {chain['bit']}"
        if "error" in trace:
            problems.append(f"{label}: {trace['error']} after {len(traced)} flops from scan_out")
            continue
        if trace["start"] != f"scan_in[{chain['bit']}]":
            problems.append(f"{label}: scan_out[{chain['bit']}] traces back to {trace['start']}")
        if len(traced) != chain["length"]:
            problems.append(f"{label}: {len(traced)} flops in the netlist, {chain['length']} in the list")
        for key, flop in (("first", traced[0] if traced else ""), ("last", traced[-1] if traced else "")):
            if chain[key] and flop != chain[key]:
                problems.append(f"{label}: {key} flop is {flop}, the list gives {chain[key]}")
        if trace["clocks"] != {chain["clock"]}:
            problems.append(f"{label}: clocked by {', '.join(sorted(trace['clocks']))}, listed on {chain['clock']}")

    # Every scan flop is on a chain, and on one only
    flop_count = count_scan_flops(modules, top)
    traced_count = sum(row["traced"] for row in rows)
    if len(on_chains) != traced_count:
        problems.append(f"{traced_count - len(on_chains)} flops are on more than one chain")
    if flop_count != len(on_chains):
        problems.append(f"{flop_count - len(on_chains)} of {flop_count} scan flops are on no chain")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        handle.write(f"{'chain':>5} {'clock':<10} {'length':>6} {'traced':>6} {'inversions':>10} polarity\n")
        for row in rows:
            handle.write(f"{row['bit']:>5} {row['clock']:<10} {row['length']:>6} {row['traced']:>6} "
                         f"{row['inversions']:>10} {'inverting' if row['inverting'] else 'true'}\n")
    with open(os.path.join(arguments.out, "structure.txt"), "w") as handle:
        handle.writelines(line + "\n" for line in problems)
    write_bench(os.path.join(arguments.out, "bench.sv"), arguments, top, rows)
    write_cells(os.path.join(arguments.out, "cells.v"), modules, models, arguments.macro, True)
    for line in problems:
        print("structure:", line)
    return 1 if problems else 0


def count_scan_flops(modules, module):
    count = 0
    for cell, name, pins in module.instances:
        if SCAN_FLOP.match(cell):
            count += 1
        elif cell in modules:
            count += count_scan_flops(modules, modules[cell])
    return count


def expected_chains(lists):
    """Chains at the top's scan pins: its own list, then each partition's at its offset."""
    chains = read_chain_list(lists[0])
    for entry in lists[1:]:
        match = re.match(r"(\w+)@(\d+)=(.+)$", entry)
        if not match:
            raise SystemExit(f"partition chain list '{entry}' is not INSTANCE@OFFSET=FILE")
        instance, offset, path = match.group(1), int(match.group(2)), match.group(3)
        for chain in read_chain_list(path):
            chain["bit"] += offset
            chain["first"] = f"{instance}/{chain['first']}"
            chain["last"] = f"{instance}/{chain['last']}"
            chains.append(chain)
    chains.sort(key=lambda chain: chain["bit"])
    return chains


def write_bench(path, arguments, top, rows):
    longest = max(row["length"] for row in rows)
    pattern = longest + WALK
    clocks = sorted({row["clock"] for row in rows})
    width = max(row["bit"] for row in rows) + 1
    lines = []
    emit = lines.append
    emit(f"// Generated by scripts/scan_shift/gen_bench.py from {' '.join(arguments.netlist)}")
    emit("`timescale 1ns/1ps")
    emit("")
    emit("module scan_shift_tb;")
    emit("")
    emit(f"  localparam int CHAINS = {len(rows)};")
    emit(f"  localparam int PATTERN = {pattern};")
    emit(f"  localparam int WALK = {WALK};")
    emit(f"  localparam int BIT [CHAINS] = '{{{', '.join(str(row['bit']) for row in rows)}}};")
    emit(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(row['length']) for row in rows)}}};")
    emit(f"  localparam bit INVERTING [CHAINS] = '{{{', '.join(str(int(row['inverting'])) for row in rows)}}};")
    emit(f"  localparam int DOMAIN [CHAINS] = '{{{', '.join(str(clocks.index(row['clock'])) for row in rows)}}};")
    emit("")

    # Clocks: the second runs slower, so a chain that strayed into it drops bits
    for index, clock in enumerate(clocks):
        emit(f"  logic {clock} = 1'b0;")
        emit(f"  always #({2.5 + index * 1.0}) {clock} = ~{clock};")
    emit("")
    emit(f"  logic [{width - 1}:0] scan_in = '0;")
    emit(f"  wire [{width - 1}:0] scan_out;")
    emit("")

    connections = []
    for port in top.port_order:
        kind = top.ports.get(port)
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif kind == "input":
            value = "1'b1" if port in ("scan_en", "test_mode") or port.endswith("rst_n") else "'0"
            connections.append(f".{port}({value})")
        else:
            connections.append(f".{port}()")
    emit(f"  {top.name} dut (")
    emit(",\n".join(f"    {item}" for item in connections))
    emit("  );")
    emit("")

    emit("""  logic [PATTERN-1:0] stream [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  int finished = 0;

  // Walking one, walking zero, then a Galois LFSR seeded by the chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr;
      lfsr = 32'h1 + 32'h9E3779B9 * (BIT[chain] + 1);
      for (int index = 0; index < PATTERN; index++) begin
        if (index < WALK / 2)
          stream[chain][index] = index == BIT[chain] % (WALK / 2);
        else if (index < WALK)
          stream[chain][index] = index - WALK / 2 != (BIT[chain] * 7) % (WALK / 2);
        else begin
          stream[chain][index] = lfsr[0];
          lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'hA3000000 : 32'h0);
        end
      end
      errors[chain] = 0;
      compared[chain] = 0;
    end
  end
""")

    for index, clock in enumerate(clocks):
        emit(f"""  // Shift on {clock}. Inputs change and outputs are sampled at the falling edge.
  initial begin : shift_{clock}
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (DOMAIN[chain] == {index} && LENGTH[chain] + PATTERN > cycles)
        cycles = LENGTH[chain] + PATTERN;
    #0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (DOMAIN[chain] == {index})
        scan_in[BIT[chain]] = stream[chain][0];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(posedge {clock});
      @(negedge {clock});
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (DOMAIN[chain] != {index})
          continue;
        if (edge_count >= LENGTH[chain] && edge_count < LENGTH[chain] + PATTERN) begin
          logic expected;
          expected = stream[chain][edge_count - LENGTH[chain]] ^ INVERTING[chain];
          compared[chain]++;
          if (scan_out[BIT[chain]] !== expected) begin
            if (errors[chain] < 3)
              $display("MISMATCH chain %0d shift %0d: scan_out %b, expected %b",
                       BIT[chain], edge_count, scan_out[BIT[chain]], expected);
            errors[chain]++;
          end
        end
        scan_in[BIT[chain]] = edge_count < PATTERN ? stream[chain][edge_count] : 1'b0;
      end
    end
    finished++;
  end
""")

    emit(f"""  // Summary once every clock has finished
  initial begin
    int failed;
    wait (finished == {len(clocks)});
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || compared[chain] != PATTERN)
        failed++;
      $display("CHAIN %0d length %0d %s: %0d of %0d bits wrong, %s", BIT[chain], LENGTH[chain],
               INVERTING[chain] ? "inverting" : "true", errors[chain], compared[chain],
               errors[chain] == 0 && compared[chain] == PATTERN ? "pass" : "FAIL");
    end
    if (failed != 0)
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, PATTERN);
    $finish;
  end

endmodule""")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
