#!/usr/bin/env python3
"""Outline and pin plan of rpb from the synthesized netlist."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import settings  # noqa: E402


def lef_sizes(paths):
    sizes = {}
    site = None
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                name = (words[0], words[1])
            elif words[0] == "SIZE" and name:
                size = (float(words[1]), float(words[3]))
                if name[0] == "MACRO":
                    sizes[name[1]] = size
                elif site is None or name[1] == "asap7sc7p5t":
                    site = size
            elif words[0] == "END" and name and len(words) > 1 and words[1] == name[1]:
                name = None
    return sizes, site


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"floorplan: module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = 1 if high >= low else -1
                ports += [f"{name}[{bit}]" for bit in range(low, high + step, step)]
            else:
                ports.append(name)
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
    return ports, masters


def snap(value, grid):
    return round(value / grid) * grid


def track_grid(path, layer):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) > 2 and words[0] == "make_tracks" and words[1] == layer:
            options = dict(zip(words[2::2], words[3::2]))
            return options
    sys.exit(f"floorplan: no tracks for {layer} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rpb_top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um in place of the formula, for trial runs")
    args = parser.parse_args()

    config = settings.read("kit", "floorplan", "place")
    macros = settings.words(config["kit_macros"])
    lefs = settings.words(config["kit_cell_lefs"]) + [
        f"{config['kit_macro_lef_dir']}/{name}.lef" for name in macros]
    sizes, site = lef_sizes([config["kit_tech_lef"]] + lefs)
    site_width, row_height = site

    ports, masters = read_netlist(args.netlist, args.top)
    swap = settings.pairs(config["scan_swap_map"])

    # Areas from the netlist
    cell_area = 0.0
    macro_area = 0.0
    scan_growth = 0.0
    unknown = set()
    flops = 0
    for master in masters:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master in macros:
            macro_area += width * height
            continue
        cell_area += width * height
        base, _, flavour = master.partition("_")
        if base in swap:
            flops += 1
            scan_width, scan_height = sizes[f"{swap[base]}_{flavour}"]
            scan_growth += scan_width * scan_height - width * height
    if unknown:
        sys.exit(f"floorplan: masters without LEF: {' '.join(sorted(unknown))}")

    # Outline
    utilization = float(config["fp_utilization"])
    repair = float(config["fp_repair_growth"])
    notch_w = float(config["fp_notch_width"])
    notch_h = float(config["fp_notch_height"])
    aspect = float(config["fp_aspect"])
    planned_cells = (cell_area + scan_growth) * (1.0 + repair)
    l_area = (planned_cells + macro_area) / utilization
    frozen = args.die or settings.words(config["fp_frozen_die"])
    if frozen:
        die_w, die_h = float(frozen[0]), float(frozen[1])
    else:
        box = l_area / (1.0 - notch_w * notch_h)
        die_h = math.sqrt(box / aspect)
        die_w = aspect * die_h
    margin = float(config["fp_core_margin"])
    die_w = snap(die_w - 2 * margin, site_width) + 2 * margin
    die_h = snap(die_h - 2 * margin, row_height) + 2 * margin
    notch_x = margin + snap(die_w * (1.0 - notch_w) - margin, site_width)
    notch_y = margin + snap(die_h * (1.0 - notch_h) - margin, row_height)
    l_actual = die_w * die_h - (die_w - notch_x) * (die_h - notch_y)

    # Pins on tracks
    tracks = config["kit_tracks"]
    vertical = track_grid(tracks, config["pin_layer_horizontal_edge"])
    horizontal = track_grid(tracks, config["pin_layer_vertical_edge"])
    x_offset, x_pitch = float(vertical["-x_offset"]), float(vertical["-x_pitch"])
    y_offset, y_pitch = float(horizontal["-y_offset"]), float(horizontal["-y_pitch"])
    depth = float(config["pin_depth"])
    clearance = float(config["pin_corner_clearance"])

    edges = settings.pairs(config["pin_edges"])
    by_edge = {edge: [] for edge in set(edges.values())}
    for port in ports:
        edge = next((edges[prefix] for prefix in edges if port.startswith(prefix)), None)
        if edge is None:
            sys.exit(f"floorplan: port {port} matches no pin edge")
        by_edge[edge].append(port)

    # Control and sideband before wide data, so they sit nearest the logic
    def order(port):
        name = port.split("[")[0]
        bit = int(port.split("[")[1][:-1]) if "[" in port else 0
        width = sum(1 for other in ports if other.split("[")[0] == name)
        return (width > 64, width, name, bit)

    def x_track(x):
        return x_offset + math.floor((x - x_offset) / x_pitch + 0.5) * x_pitch

    def y_track(y):
        return y_offset + math.floor((y - y_offset) / y_pitch + 0.5) * y_pitch

    placements = []

    def spread(names, start, stop, pitch_tracks, pitch, snapper, make):
        names = sorted(names, key=order)
        count = len(names)
        if count == 0:
            return
        span = stop - start
        step = max(pitch, min(pitch * pitch_tracks, span / count) if pitch_tracks else span / count)
        step = max(pitch, math.floor(step / pitch) * pitch)
        if step * count > span:
            sys.exit(f"floorplan: {count} pins do not fit in {span:.1f} um")
        for index, name in enumerate(names):
            placements.append(make(name, snapper(start + (index + 0.5) * step)))

    layer_h = config["pin_layer_horizontal_edge"]
    layer_v = config["pin_layer_vertical_edge"]

    # The notch's routing blockage starts at its edge, so pins there stop a
    # little short of it: pins that touched it came out overlapping by a few nm.
    gap = float(config["pin_notch_gap"])

    # rsp_ along the notch's horizontal inner edge, from the inner corner outwards
    spread(by_edge.get("notch_horizontal", []), notch_x + clearance, die_w - clearance, 0,
           x_pitch, x_track,
           lambda name, x: (name, layer_h, x, notch_y - gap - depth / 2, x_pitch / 2, depth))
    # desc_ and flow_ up the notch's vertical inner edge, from the inner corner
    spread(by_edge.get("notch_vertical", []), notch_y + clearance, die_h - clearance,
           int(config["pin_notch_vertical_pitch_tracks"]), y_pitch, y_track,
           lambda name, y: (name, layer_v, notch_x - gap - depth / 2, y, depth, y_pitch / 2))
    # drn_ and ack_ on the bottom edge, centred on the drain hub
    bottom = by_edge.get("bottom", [])
    bottom_pitch = x_pitch * int(config["pin_bottom_pitch_tracks"])
    centre = notch_x + float(config["pin_bottom_offset_from_notch"])
    half = bottom_pitch * len(bottom) / 2
    low = max(clearance, centre - half)
    high = min(die_w - clearance, low + 2 * half)
    spread(bottom, low, high, int(config["pin_bottom_pitch_tracks"]), x_pitch, x_track,
           lambda name, x: (name, layer_h, x, depth / 2, x_pitch / 2, depth))
    # AHB-Lite, clocks, resets and test on the left edge, centred
    left = by_edge.get("left", [])
    left_pitch = y_pitch * int(config["pin_left_pitch_tracks"])
    half = min(left_pitch * len(left), die_h - 2 * clearance) / 2
    spread(left, die_h / 2 - half, die_h / 2 + half, int(config["pin_left_pitch_tracks"]),
           y_pitch, y_track,
           lambda name, y: (name, layer_v, depth / 2, y, depth, y_pitch / 2))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "outline.tcl", "w") as handle:
        handle.write(f"set die_width {die_w:.3f}\n")
        handle.write(f"set die_height {die_h:.3f}\n")
        handle.write(f"set core_margin {margin:.3f}\n")
        handle.write(f"set notch_x {notch_x:.3f}\n")
        handle.write(f"set notch_y {notch_y:.3f}\n")
    with open(out / "pins.tcl", "w") as handle:
        for name, layer, x, y, width, height in placements:
            handle.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                         f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{width:.3f} {height:.3f}}}\n")
    figures = {
        "die_um": [round(die_w, 3), round(die_h, 3)],
        "notch_um": [round(notch_x, 3), round(notch_y, 3), round(die_w, 3), round(die_h, 3)],
        "l_area_um2": round(l_actual, 1),
        "planned_l_area_um2": round(l_area, 1),
        "cell_area_um2": round(cell_area, 1),
        "scan_growth_um2": round(scan_growth, 1),
        "planned_cell_area_um2": round(planned_cells, 1),
        "macro_area_um2": round(macro_area, 1),
        "flops": flops,
        "ports": len(ports),
        "utilization_planned": round((planned_cells + macro_area) / l_actual, 4),
        "utilization_synth": round((cell_area + macro_area) / l_actual, 4),
    }
    (out / "outline.json").write_text(json.dumps(figures, indent=2) + "\n")
    for key, value in figures.items():
        print(f"{key:24s} {value}")


if __name__ == "__main__":
    main()
