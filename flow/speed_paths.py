#!/usr/bin/env python3
"""Speed trial: failing paths by unit and class, from flow/speed_paths.tcl's table."""

import argparse
import re
import sys
from collections import defaultdict

# Banks 4 to 6 stand in the upper-left leg, the far leg (Floorplan in the
# specification).
FAR_BANKS = {4, 5, 6}

CLASSES = [
    ("reset", "resets"),
    ("port", "ports"),
    ("crossing", "register crossings"),
    ("far_leg", "far leg SRAMs"),
    ("sram", "other SRAM paths"),
    ("allocator", "allocator check and grant"),
    ("publish", "chain build and publish"),
    ("credits", "credits and receiver-not-ready"),
    ("match", "match decision and claim bypass"),
    ("placement", "placement delay line and write staging"),
    ("drain", "drain scheduler and credit loop"),
    ("free", "free engine"),
    ("registers", "registers and counters"),
]


def unit_of(name):
    match = re.match(r"(u_\w+)(?:\.(u_\w+))?", name)
    if not match:
        return None, None
    return match.group(1), match.group(2)


def bank_of(name):
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def classify(path):
    start, end = path["start"], path["end"]
    start_master = path["points"][0][2]
    end_master = path["points"][-1][2]
    start_is_macro = start_master.startswith("fakeram")
    end_is_macro = end_master.startswith("fakeram")
    if start.startswith("rst_") or start.startswith("u_reset."):
        return "reset"
    if start_master == "port" or end_master == "port":
        return "port"
    if path["start_clock"] != path["end_clock"]:
        return "crossing"
    if start_is_macro or end_is_macro:
        banks = {bank_of(start) if start_is_macro else None, bank_of(end) if end_is_macro else None}
        return "far_leg" if banks & FAR_BANKS else "sram"
    # A path belongs to the unit whose logic launches it, except that the read
    # table's flops are read by every unit, so its paths go by their end.
    # Inside the admission unit the end's part decides, so that the credit and
    # publish logic stand apart from the check and grant.
    unit, sub = unit_of(start)
    if unit is None or unit == "u_reads":
        unit, sub = unit_of(end)
    elif unit == "u_admit" and unit_of(end)[0] == "u_admit":
        sub = unit_of(end)[1]
    if unit == "u_admit":
        if sub == "u_publish":
            return "publish"
        if sub == "u_credits":
            return "credits"
        return "allocator"
    if unit in ("u_match", "u_reads"):
        return "match"
    if unit == "u_place":
        return "placement"
    if unit == "u_drain":
        return "drain"
    if unit == "u_free":
        return "free"
    if unit == "u_regs":
        return "registers"
    if unit == "u_buffer":
        return "sram"
    raise SystemExit(f"speed paths: no class for {start} -> {end}")


def read_table(path):
    paths = []
    macros = []
    header = None
    footer = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.rstrip("\n").split("\t")
            if line.startswith("# stage"):
                header = line.split()
            elif line.startswith("# end"):
                footer = int(line.split()[2])
            elif words[0] == "path" and len(words) == 8:
                start_xy = [float(v) for v in words[6].split()]
                end_xy = [float(v) for v in words[7].split()]
                paths.append({
                    "slack": float(words[1]), "start": words[2], "end": words[3],
                    "start_clock": words[4], "end_clock": words[5],
                    "distance": abs(start_xy[0] - end_xy[0]) + abs(start_xy[1] - end_xy[1]),
                    "points": [],
                })
            elif words[0] == "macro" and len(words) == 7:
                macros.append({"name": words[1], "master": words[2], "read": float(words[3]),
                               "read_end": words[4], "input": float(words[5]), "input_start": words[6]})
            elif words[0] == "point" and len(words) == 5 and paths:
                paths[-1]["points"].append((float(words[1]), words[2], words[3], words[4]))
            else:
                raise SystemExit(f"speed paths: {path}:{number}: unread line: {line.rstrip()}")
    if header is None or footer is None:
        raise SystemExit(f"speed paths: {path} has no header or no end line, so it was cut short")
    if footer != len(paths):
        raise SystemExit(f"speed paths: {path} ends with {footer} paths but holds {len(paths)}")
    if len(macros) != 22:
        raise SystemExit(f"speed paths: {path} gives {len(macros)} macros, not 22")
    return header, paths, macros


def leg_of(name):
    bank = bank_of(name)
    if bank is None:
        return "spine"
    if bank in FAR_BANKS:
        return "far leg"
    return "elbow" if bank == 7 else "lower leg"


def short(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", lambda m: "_" + m.group(1), master)


def measure(path):
    points = path["points"]
    if len(points) < 2:
        raise SystemExit(f"speed paths: path to {path['end']} has {len(points)} points")
    # A register or macro path starts at its output pin, whose arrival is the
    # clock-to-output delay on ideal clocks; a port path starts at the port.
    wire = 0.0
    cell = 0.0
    cells = []
    launch = None
    if points[0][1] == "output":
        launch = (points[0][2], points[0][0])
    elif points[0][2] != "port":
        raise SystemExit(f"speed paths: path to {path['end']} starts at {points[0][3]}")
    for index in range(1, len(points)):
        step = points[index][0] - points[index - 1][0]
        direction, master = points[index][1], points[index][2]
        if direction == "input":
            wire += step
        elif direction == "output":
            cells.append((master, step))
            cell += step
        else:
            raise SystemExit(f"speed paths: pin {points[index][3]} has direction {direction}")
    buffers = sum(1 for master, _ in cells if re.match(r"(BUF|INV|HB)", master))
    return {
        "levels": len(cells),
        "buffers": buffers,
        "wire": wire,
        "cell": cell,
        "launch": launch,
        "cells": " ".join(short(master) for master, _ in cells),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--worst", type=int, default=3, help="paths shown per class")
    parser.add_argument("--risk", type=float, default=50.0,
                        help="slack in ps under which an end is counted as at risk once the tree is built")
    args = parser.parse_args()

    header, paths, macros = read_table(args.table)
    groups = defaultdict(list)
    for path in paths:
        groups[classify(path)].append(path)

    margin = float(header[4])
    failing = [p for p in paths if p["slack"] < 0]
    print(f"stage {header[2]}: {len(failing)} failing endpoints, "
          f"{sum(1 for p in paths if p['slack'] < args.risk)} under {args.risk:g} ps, {len(paths)} under {margin:g} ps")
    print()
    print(f"{'class':42} {'failing':>8} {'worst ps':>8} {'tns ps':>10} {'under ' + format(args.risk, 'g'):>9} "
          f"{'under ' + format(margin, 'g'):>9}")
    for key, name in CLASSES:
        group = groups.get(key, [])
        short_of = [p["slack"] for p in group if p["slack"] < 0]
        at_risk = sum(1 for p in group if p["slack"] < args.risk)
        worst = f"{min(p['slack'] for p in group):8.1f}" if group else f"{'':8}"
        print(f"{name:42} {len(short_of):8d} {worst} {sum(short_of):10.1f} {at_risk:9d} {len(group):9d}")

    for key, name in CLASSES:
        group = sorted(groups.get(key, []), key=lambda p: p["slack"])
        if not group:
            continue
        print()
        print(f"== {name}")
        starts = defaultdict(int)
        for path in group:
            starts[re.sub(r"\[\d+\]", "[*]", path["start"]) + " -> " + re.sub(r"\[\d+\]", "[*]", path["end"])] += 1
        for pair, count in sorted(starts.items(), key=lambda item: -item[1])[:6]:
            print(f"  {count:5d} x {pair}")
        for path in group[:args.worst]:
            figures = measure(path)
            data = path["points"][-1][0] - path["points"][0][0]
            launch = f"{short(figures['launch'][0])} {figures['launch'][1]:.1f} ps" if figures["launch"] else "port"
            print(f"  slack {path['slack']:.1f} ps: {path['start']} -> {path['end']}")
            print(f"    {figures['levels']} cells after the launch ({figures['buffers']} buffers or inverters), "
                  f"launch {launch}, cells {figures['cell']:.1f} ps, wire {figures['wire']:.1f} ps "
                  f"of {data:.1f} ps, arrival {path['points'][-1][0]:.1f} ps, {path['distance']:.0f} um apart")
            print(f"    {figures['cells']}")
    print_macros(macros)


def print_macros(macros):
    print()
    print("== macros, worst read path and worst path into the inputs")
    print(f"  {'macro':48} {'place':9} {'read ps':>8} {'input ps':>8}  read ends at / inputs start at")
    for macro in sorted(macros, key=lambda m: m["name"]):
        name = macro["name"].replace("\\", "")
        print(f"  {name:48} {leg_of(name):9} {macro['read']:8.1f} {macro['input']:8.1f}  "
              f"{macro['read_end']} / {macro['input_start']}")


if __name__ == "__main__":
    sys.exit(main())
