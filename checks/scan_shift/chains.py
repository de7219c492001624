#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write the shift testbench's include files."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from library import read_liberty  # noqa: E402

CHAINS = 12
BALANCE = 0.10
SHIFT_PORTS = {"clk_core": "clk", "clk_fab": "clk", "rst_core_n": "1'b1", "rst_fab_n": "1'b1",
               "scan_en": "1'b1", "scan_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = rf"{IDENTIFIER}(?:\s*\[\d+\])?"


def name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule", text, re.S)
        if match is None:
            raise ValueError(f"no module {top} in {path}")
        body = match.group(1)
        self.ports = {}
        self.loads = defaultdict(list)
        self.instances = {}
        self.aliases = {}
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)",
                                   statement, re.S)
            if declaration:
                direction, _, msb, lsb, names = declaration.groups()
                for port in names.split(","):
                    width = abs(int(msb) - int(lsb)) + 1 if msb else 0
                    self.ports[name(port)] = (direction, width)
                continue
            assign = re.match(rf"assign\s+({NET})\s*=\s*({NET})\s*$", statement, re.S)
            if assign:
                self.aliases[name(assign.group(1))] = name(assign.group(2))
                continue
            instance = re.match(rf"({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", statement, re.S)
            if instance and instance.group(1) not in ("wire", "reg", "supply0", "supply1", "module"):
                master, inst = instance.group(1), name(instance.group(2))
                pins = {}
                for pin, net in re.findall(rf"\.(\w+)\s*\(\s*({NET})?\s*\)", instance.group(3)):
                    if net:
                        pins[pin] = name(net)
                self.instances[inst] = (master, pins)
        # Each net is keyed by its driver side, so that an assign acts as a wire
        for inst, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads[self.resolve(net)].append((inst, pin))
        self.port_nets = defaultdict(list)
        for target, source in self.aliases.items():
            self.port_nets[self.resolve(source)].append(target)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def trace(netlist, cells, index):
    """Follow chain index from its scan_in bit to its scan_out bit."""
    net = netlist.resolve(f"scan_in[{index}]")
    target = f"scan_out[{index}]"
    flops, inverted, visited = [], False, set()
    while True:
        if target in netlist.port_nets.get(net, []) or net == target:
            return flops, inverted, None
        found = []
        stack = [(net, False)]
        while stack:
            current, flip = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if target in netlist.port_nets.get(current, []) or current == target:
                found.append(("end", None, current, flip))
                continue
            for inst, pin in netlist.loads.get(current, []):
                master, pins = netlist.instances[inst]
                cell = cells.get(master)
                if cell is None or pin not in cell.inputs():
                    continue
                kind = cell.buffer_or_inverter()
                outputs = [(output, pins[output]) for output in cell.outputs() if output in pins]
                if cell.register and pin == "SI":
                    found.append(("flop", inst, outputs, flip))
                elif kind and outputs:
                    stack.append((netlist.resolve(outputs[0][1]), flip ^ (kind == "inverter")))
                elif cell.latch and not cell.clock_gate and pin == "D" and outputs:
                    stack.append((netlist.resolve(outputs[0][1]), flip))
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            what = "ends" if not found else f"forks into {len(found)} branches"
            return flops, inverted, f"chain {index} {what} after {len(flops)} flops, at {where}"
        kind, inst, outputs, flip = found[0]
        inverted ^= flip
        if kind == "end":
            return flops, inverted, None
        flops.append(inst)
        if not outputs:
            return flops, inverted, f"chain {index}: {inst} drives nothing"
        output, out_net = outputs[0]
        inverted ^= output.endswith("N")
        net = netlist.resolve(out_net)


def instance_text(netlist, top):
    lines = [f"  {top} dut ("]
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if port in SHIFT_PORTS:
            value = SHIFT_PORTS[port]
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rpb_top")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for chains.svh and dut.svh")
    args = parser.parse_args()

    results = []
    try:
        netlist = Netlist(args.netlist, args.top)
        cells = read_liberty(args.liberty)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("SCAN CHAINS FAIL")
        return 1

    for port in ("scan_in", "scan_out", "scan_en", "scan_mode", "clk_core", "clk_fab"):
        if port not in netlist.ports:
            results.append(False)
            print(f"FAIL ports: {args.top} has no port {port}")
    width = netlist.ports.get("scan_in", ("input", 0))[1]
    results.append(width == CHAINS)
    print(f"{'PASS' if width == CHAINS else 'FAIL'} chain count: {width} scan inputs, {CHAINS} wanted")

    lengths, inverts = [], []
    for index in range(width):
        flops, inverted, problem = trace(netlist, cells, index)
        if problem:
            print(f"FAIL chain {index}: {problem}")
            results.append(False)
        else:
            print(f"PASS chain {index}: {len(flops)} flops, {'inverting' if inverted else 'non-inverting'}")
            results.append(len(flops) > 0)
        lengths.append(len(flops))
        inverts.append(int(inverted))

    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        balanced = spread <= BALANCE
        print(f"{'PASS' if balanced else 'FAIL'} chain balance: lengths {min(lengths)} to {max(lengths)}, "
              f"{100 * spread:.1f}% apart (limit {100 * BALANCE:.0f}%)")
        results.append(balanced)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.svh"), "w") as handle:
        count = max(width, 1)
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths or [0])) + "};\n")
        handle.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(map(str, inverts or [0])) + "};\n")
        handle.write(f"localparam int LONGEST = {max(lengths or [0])};\n")
    with open(os.path.join(args.out, "dut.svh"), "w") as handle:
        handle.write(instance_text(netlist, args.top))

    passed = all(results)
    print("SCAN CHAINS PASS" if passed else "SCAN CHAINS FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
