#!/usr/bin/env python3
"""Timing model of the block against the routed block's own timing at its ports."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CATEGORIES = {
    ("input", "max"): "input setup",
    ("input", "min"): "input hold",
    ("output", "max"): "output max",
    ("output", "min"): "output min",
}
SHOWN_FAILURES = 20


def liberty_ports(text):
    """Cell name and {port: (direction, width or None, bit_from, bit_to)} of a one-cell Liberty file."""
    cell = re.search(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
    types = {}
    for match in re.finditer(r'\btype\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        bit_from = re.search(r"bit_from\s*:\s*(\d+)", body)
        bit_to = re.search(r"bit_to\s*:\s*(\d+)", body)
        if bit_from and bit_to:
            types[match.group(1)] = (int(bit_from.group(1)), int(bit_to.group(1)))
    ports = {}
    for match in re.finditer(r'\bbus\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?([^";\s]+)"?\s*;'
                             r'\s*direction\s*:\s*(\w+)', text):
        name, bus_type, direction = match.groups()
        if bus_type not in types:
            raise ValueError(f"bus {name} has no type {bus_type}")
        ports[name] = (direction, *types[bus_type])
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        name, direction = match.groups()
        if "[" not in name:
            ports[name] = (direction, None, None)
    return (cell.group(1) if cell else None), ports


def first_value(group_text, timing_type):
    """First entry of cell_rise in the timing group of this type, or None."""
    match = re.search(rf"timing_type\s*:\s*{timing_type}\s*;.*?cell_rise\s*\([^)]*\)\s*\{{\s*values\s*\(\s*\"([^\",]+)",
                      group_text, re.S)
    return float(match.group(1)) if match else None


def clock_pins(text):
    """{clock pin: (capacitance, earliest insertion, latest insertion)} at the smallest input slew."""
    found = {}
    starts = [match for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        if match.group(1) != "pin" or not re.search(r"\bclock\s*:\s*true", body):
            continue
        capacitance = re.search(r"\bcapacitance\s*:\s*([-\d.eE+]+)", body)
        found[match.group(2)] = (float(capacitance.group(1)) if capacitance else None,
                                 first_value(body, "min_clock_tree_path"),
                                 first_value(body, "max_clock_tree_path"))
    return found


def write_wrapper(args):
    text = Path(args.lib).read_text()
    cell, ports = liberty_ports(text)
    if not cell or not ports:
        print(f"{args.lib}: no cell or no ports")
        return 1
    lines = [f"// Wrapper around the timing model {cell}, written by checks/model_check/model_check.py",
             f"module {args.module} ({', '.join(ports)});"]
    for name, (direction, bit_from, bit_to) in ports.items():
        width = f" [{bit_from}:{bit_to}]" if bit_from is not None else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {cell} u_model ({connections});")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 0


def read_timing(path):
    """Ports, worst figure per item and register latencies from a ports.tcl result; None if unfinished."""
    if not path.exists():
        return None
    ports = {}
    items = {}
    latency = {}
    finished = False
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if words[0] == "port":
            ports[words[1]] = (words[2], words[3])
        elif words[0] == "item":
            name, direction, side, edge, launch, capture, kind, value = words[1:]
            key = (name, direction, side, edge, launch, capture)
            value = float(value)
            # The binding figure: earliest required arrival for setup, latest
            # for hold, latest output arrival for max, earliest for min
            later_binds = (direction == "input") == (side == "min")
            if key in items:
                old_kind, old_value = items[key]
                value = max(value, old_value) if later_binds else min(value, old_value)
                kind = "bound" if "bound" in (kind, old_kind) else kind
            items[key] = (kind, value)
        elif words[0] == "latency":
            latency[words[1]] = (float(words[3]), float(words[4]))
        elif words[0] == "done":
            finished = True
    return (ports, items, latency) if finished else None


def figure(entry):
    return f"{entry[1]:.1f} ps" if entry else "none"


def describe(key):
    name, direction, side, edge, launch, capture = key
    text = f"{name} {edge}"
    return text if launch == capture else f"{text} ({launch} to {capture})"


def compare_corner(corner, lib, folder, tolerance):
    """Prints the corner's items and returns whether all passed."""
    passed = True

    def fail(text):
        nonlocal passed
        passed = False
        print(f"FAIL {corner} {text}")

    block = read_timing(folder / f"block_{corner}.tsv")
    model = read_timing(folder / f"model_{corner}.tsv")
    if not lib.exists():
        fail(f"files: no model {lib}")
    if block is None:
        fail(f"files: the block's timing did not finish (see block_{corner}.log)")
    if lib.exists() and model is None:
        fail(f"files: the model's timing did not finish (see model_{corner}.log)")
    if not passed:
        return False
    block_ports, block_items, block_latency = block
    model_ports, model_items, _ = model

    # Ports
    missing = sorted(set(block_ports) - set(model_ports))
    extra = sorted(set(model_ports) - set(block_ports))
    differing = sorted(name for name in set(block_ports) & set(model_ports)
                       if block_ports[name] != model_ports[name])
    for label, names in (("missing from the model", missing), ("not on the block", extra),
                         ("with another direction or role", differing)):
        if names:
            shown = " ".join(names[:10]) + (f" and {len(names) - 10} more" if len(names) > 10 else "")
            fail(f"ports {label}: {shown}")
    if not (missing or extra or differing):
        print(f"PASS {corner} ports: {len(block_ports)} on the block and in the model")

    # Setup, hold and output delays
    # A path that ends on a set_max_delay, or crosses between the two clocks,
    # is bounded inside the block, and the model holds no such bound. These
    # items are printed and not judged.
    results = defaultdict(list)
    for key in sorted(set(block_items) | set(model_items)):
        name, direction, side, edge, launch, capture = key
        kinds = {entry[0] for entry in (block_items.get(key), model_items.get(key)) if entry}
        in_block = block_items.get(key)
        in_model = model_items.get(key)
        if "bound" in kinds or launch != capture:
            print(f"INFO {corner} bound {side} {describe(key)}: block {figure(in_block)}, model {figure(in_model)}")
            continue
        category = CATEGORIES[(direction, side)]
        if in_block is None or in_model is None:
            results[category].append((None, key, in_block, in_model))
            continue
        results[category].append((in_model[1] - in_block[1], key, in_block, in_model))

    for category in CATEGORIES.values():
        entries = results.get(category, [])
        unmatched = [entry for entry in entries if entry[0] is None]
        over = sorted((entry for entry in entries if entry[0] is not None and abs(entry[0]) > tolerance),
                      key=lambda entry: -abs(entry[0]))
        for difference, key, in_block, in_model in unmatched[:SHOWN_FAILURES]:
            where = "the model" if in_model is None else "the block"
            fail(f"{category} {describe(key)}: no path in {where}")
        for difference, key, in_block, in_model in over[:SHOWN_FAILURES]:
            fail(f"{category} {describe(key)}: model {in_model[1]:.1f} ps, block {in_block[1]:.1f} ps, "
                 f"difference {difference:+.1f} ps")
        hidden = max(0, len(unmatched) - SHOWN_FAILURES) + max(0, len(over) - SHOWN_FAILURES)
        if hidden:
            fail(f"{category}: {hidden} more")
        judged = [entry for entry in entries if entry[0] is not None]
        if not entries:
            print(f"INFO {corner} {category}: no paths")
        elif not unmatched and not over:
            worst = max(judged, key=lambda entry: abs(entry[0]))
            print(f"PASS {corner} {category}: {len(judged)} figures within {tolerance:g} ps, "
                  f"worst {worst[0]:+.2f} ps at {describe(worst[1])}")

    # Clock pins
    clocks = clock_pins(lib.read_text())
    for name, role in block_ports.items():
        if role[1] != "clock":
            continue
        if name not in clocks:
            fail(f"clock {name}: not a clock pin in the model")
            continue
        capacitance, earliest, latest = clocks[name]
        if capacitance is None or earliest is None or latest is None:
            fail(f"clock {name}: the model gives no pin capacitance or insertion delay")
            continue
        registers = block_latency.get(name)
        inside = f", block registers {registers[0]:.1f} to {registers[1]:.1f} ps" if registers else ""
        print(f"INFO {corner} clock {name}: pin {capacitance:.2f} fF, model insertion "
              f"{earliest:.1f} to {latest:.1f} ps{inside}")

    print(f"MODEL {corner} {'PASS' if passed else 'FAIL'}")
    return passed


def compare(args):
    folder = Path(args.dir)
    passed = True
    for entry in args.corner:
        corner, _, lib = entry.partition("=")
        if not lib:
            print(f"FAIL {corner} files: no model named")
            passed = False
            continue
        passed = compare_corner(corner, Path(lib), folder, args.tolerance) and passed
    if not args.corner:
        print("FAIL no corner given")
        passed = False
    print("MODEL PASS" if passed else "MODEL FAIL")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="a netlist that holds one instance of the model")
    wrapper.add_argument("--lib", required=True)
    wrapper.add_argument("--module", required=True)
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="judge each corner's model against the block")
    check.add_argument("--dir", required=True, help="folder of block_CORNER.tsv and model_CORNER.tsv")
    check.add_argument("--corner", action="append", default=[], help="CORNER=MODEL.lib, once a corner")
    check.add_argument("--tolerance", type=float, required=True, help="in ps")
    args = parser.parse_args()
    return write_wrapper(args) if args.command == "wrapper" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
