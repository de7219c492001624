#!/usr/bin/env python3
"""Product manufacturability rules on the routed layout."""

import argparse
import bisect
import sys
from collections import defaultdict

from layout import Def, Lef, ParseError, read_text
from library import read_liberty

RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
CLOCK_LAYERS = ("M6", "M7")
PADDING_SITES = 1
PADDING_MIN_INPUTS = 4

# A trunk net reaches its cell pins on M1 through a via stack, and the router may
# step aside on the way down to find an access point. Every shape of a trunk net
# below M6 must therefore lie inside the outline of a cell or port pin on that
# net, grown by this margin.
PIN_ACCESS_UM = 0.5

SHOWN = 20

RULES_TEXT = f"""\
Reserved tracks: the tracks of {' and '.join(RESERVED_LAYERS)} on the kit's grid that the layout's track grid leaves
out, which must be every {RESERVED_EVERY}th one. A wire, via or pin shape fails when a minimum-width wire on such a
track would stand closer to it than the layer's spacing rule for the wider of the two allows.
Clock trunk: every net from a clock port down to the last net that drives a buffer, inverter, clock
gate or other cell of the tree. Its shapes must lie on {' and '.join(CLOCK_LAYERS)}, except inside the outline
of a cell or port that it connects, grown by {PIN_ACCESS_UM} um, where the via stacks reach the pins.
Nets that drive only register and macro clock pins are leaf nets and are exempt.
Padding: each flip-flop, clock gate and cell of {PADDING_MIN_INPUTS} or more inputs has {PADDING_SITES} free site on each
side in its row, or ends its row, or meets a macro or placement blockage. Fill and decap cells count as free.
"""


class Report:
    def __init__(self):
        self.items = []
        self.lines = []

    def item(self, name, passed, text, details=()):
        verdict = "PASS" if passed else "FAIL"
        line = f"{verdict} {name}: {text}"
        print(line)
        self.items.append(passed)
        self.lines.append(line)
        for detail in list(details)[:SHOWN]:
            print(f"  {detail}")
            self.lines.append(f"  {detail}")
        if len(details) > SHOWN:
            rest = f"  ... and {len(details) - SHOWN} more"
            print(rest)
            self.lines.append(rest)

    def passed(self):
        return bool(self.items) and all(self.items)


def um(value, design):
    return f"{value / design.dbu:.3f}"


def box_text(rect, design):
    return "(" + " ".join(um(v, design) for v in rect) + ")"


# Reserved tracks

def kit_tracks(path):
    """Offsets and pitches per layer from the kit's track script."""
    tracks = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        tracks.setdefault(words[1], {
            "x": (float(options["-x_offset"]), float(options["-x_pitch"])),
            "y": (float(options["-y_offset"]), float(options["-y_pitch"]))})
    return tracks


def reserved_positions(design, kit, layer_name):
    """The kit's tracks that the layout's track grid leaves out, with a check of the pattern."""
    layer = design.lef.layers[layer_name]
    axis = "Y" if layer.direction == "HORIZONTAL" else "X"
    offset, pitch = kit[layer_name][axis.lower()]
    offset, pitch = round(offset * design.dbu), round(pitch * design.dbu)
    low, high = (design.die[1], design.die[3]) if axis == "Y" else (design.die[0], design.die[2])
    patterns = [t for t in design.tracks if t["layer"] == layer_name and t["axis"] == axis]
    if not patterns:
        return None, f"no TRACKS {axis} statement for {layer_name}"
    covered = set()
    for pattern in patterns:
        for index in range(pattern["count"]):
            covered.add(pattern["start"] + index * pattern["step"])
    origin = low + offset
    half_width = round(layer.width * design.dbu) // 2
    positions = list(range(origin, high - half_width + 1, pitch))
    off_grid = sorted(covered - set(positions))
    if off_grid:
        return None, (f"{len(off_grid)} tracks off the kit's grid (offset {offset}, pitch {pitch}), "
                      f"first at {um(off_grid[0], design)} um")
    reserved = [t for t in positions if t not in covered]
    phases = {((t - origin) // pitch) % RESERVED_EVERY for t in reserved}
    if len(phases) != 1:
        return None, (f"the missing tracks are not every {RESERVED_EVERY}th one "
                      f"({len(reserved)} missing, in phases {sorted(phases)})")
    phase = phases.pop()
    expected = [t for t in positions if ((t - origin) // pitch) % RESERVED_EVERY == phase]
    if reserved != expected:
        return None, f"only {len(reserved)} of the {len(expected)} tracks of phase {phase} are missing"
    return (axis, reserved, phase, pitch), None


def check_tracks(design, kit, report):
    for layer_name in RESERVED_LAYERS:
        found, problem = reserved_positions(design, kit, layer_name)
        if problem:
            report.item(f"tracks {layer_name}", False, problem)
            continue
        axis, reserved, phase, pitch = found
        layer = design.lef.layers[layer_name]
        half_width = round(layer.width * design.dbu) // 2
        shapes = 0
        faults = []
        candidates = []
        # A net's own wider spacing (the clock's non-default rule) is not applied here,
        # because the chip's wire on the track needs only the layer's spacing rule.
        for net in design.nets.values():
            for shape in net["shapes"]:
                if shape.layer == layer_name:
                    candidates.append((shape.net, shape.kind, shape.rect))
        for name, pin in design.pins.items():
            for pin_layer, rect in pin["shapes"]:
                if pin_layer == layer_name:
                    candidates.append((name, "pin", rect))
        for name, kind, rect in candidates:
            shapes += 1
            x1, y1, x2, y2 = rect
            width = min(x2 - x1, y2 - y1)
            spacing = round(layer.spacing_for(width / design.dbu) * design.dbu)
            low, high = (y1, y2) if axis == "Y" else (x1, x2)
            # A shape is on a reserved track when a minimum-width wire on that track
            # would stand closer to it than the spacing rule allows.
            first = bisect.bisect_right(reserved, low - spacing - half_width)
            if first < len(reserved) and reserved[first] < high + spacing + half_width:
                faults.append(f"{name} {kind} {box_text(rect, design)} on the track at "
                              f"{um(reserved[first], design)} um")
        text = (f"{len(faults)} of {shapes} shapes on or too close to the {len(reserved)} reserved "
                f"tracks (phase {phase} of {RESERVED_EVERY}, pitch {um(pitch, design)} um)")
        report.item(f"tracks {layer_name}", not faults and shapes > 0 and bool(reserved), text, faults)


# Clock trunk layers

def clock_tree(design, cells, root):
    """Nets of the tree below one clock port, split into trunk and leaf nets."""
    pin_net = {}
    for net in design.nets.values():
        for connection in net["connections"]:
            pin_net[connection] = net["name"]
    start = pin_net.get(("PIN", root))
    if start is None:
        raise ParseError(f"no net on the clock port {root}")
    trunk, leaves, seen = [], [], {start}
    queue = [start]
    while queue:
        name = queue.pop()
        feeds_tree = False
        for instance, pin in design.nets[name]["connections"]:
            if instance == "PIN":
                continue
            master = design.components[instance]["master"]
            cell = cells.get(master)
            if cell is None:
                lef_master = design.lef.masters.get(master)
                if lef_master is None:
                    raise ParseError(f"{instance}: master {master} is in neither the Liberty nor the LEF")
                continue
            if pin in cell.outputs():
                continue
            if cell.clock_gate and pin not in cell.clock_pins():
                continue
            if cell.sequential() and not cell.clock_gate:
                continue
            # Dummy loads that the tree builder adds drive nothing and end the tree
            for output in cell.outputs():
                following = pin_net.get((instance, output))
                if following is None or len(design.nets[following]["connections"]) < 2:
                    continue
                feeds_tree = True
                if following not in seen:
                    seen.add(following)
                    queue.append(following)
        (trunk if feeds_tree or name == start else leaves).append(name)
    return trunk, leaves


def check_clock_layers(design, cells, roots, report):
    margin = round(PIN_ACCESS_UM * design.dbu)
    for root in roots:
        try:
            trunk, leaves = clock_tree(design, cells, root)
        except ParseError as error:
            report.item(f"clock {root}", False, str(error))
            continue
        faults = []
        for name in trunk:
            net = design.nets[name]
            if not net["shapes"]:
                faults.append(f"{name} has no routing")
                continue
            zones = []
            for instance, pin in net["connections"]:
                if instance == "PIN":
                    zones.extend(rect for _, rect in design.pins[pin]["shapes"])
                else:
                    zones.append(design.instance_box(instance))
            zones = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin) for x1, y1, x2, y2 in zones]
            for shape in net["shapes"]:
                if shape.layer in CLOCK_LAYERS:
                    continue
                x1, y1, x2, y2 = shape.rect
                if any(a <= x1 and b <= y1 and x2 <= c and y2 <= d for a, b, c, d in zones):
                    continue
                faults.append(f"{name} {shape.kind} on {shape.layer} {box_text(shape.rect, design)} "
                              f"away from its pins")
        text = (f"{len(faults)} trunk shapes off {'/'.join(CLOCK_LAYERS)} on {len(trunk)} trunk nets "
                f"({len(leaves)} leaf nets exempt)")
        report.item(f"clock {root}", not faults and bool(trunk), text, faults)


# Padding

def padded(master_name, design, cells):
    cell = cells.get(master_name)
    master = design.lef.masters[master_name]
    if cell is not None:
        if cell.register or cell.clock_gate:
            return True
        return len(cell.inputs()) >= PADDING_MIN_INPUTS
    return len(design.lef.signal_inputs(master)) >= PADDING_MIN_INPUTS


def check_padding(design, cells, report):
    rows = defaultdict(list)
    site = None
    for row in design.rows:
        rows[row["y"]].append((row["x"], row["x"] + row["count"] * row["step"]))
        site = site or row["step"]
    if not rows or not site:
        report.item("padding", False, "the layout has no rows")
        return
    row_ys = sorted(rows)
    occupied = defaultdict(list)
    obstacles = defaultdict(list)
    targets = []
    for name, component in design.components.items():
        if component["status"] is None:
            continue
        master = design.lef.masters.get(component["master"])
        if master is None:
            report.item("padding", False, f"{name}: master {component['master']} is not in the LEF")
            return
        if master.cls.startswith("CORE SPACER"):
            continue
        x1, y1, x2, y2 = design.instance_box(name)
        first = bisect.bisect_left(row_ys, y1)
        for y in row_ys[first:bisect.bisect_left(row_ys, y2)]:
            (occupied if master.cls.startswith("CORE") else obstacles)[y].append((x1, x2, name))
        if master.cls.startswith("CORE") and padded(component["master"], design, cells):
            targets.append((name, x1, y1, x2))
    for x1, y1, x2, y2 in design.blockages:
        first = bisect.bisect_left(row_ys, y1)
        for y in row_ys[first:bisect.bisect_left(row_ys, y2)]:
            obstacles[y].append((x1, x2, "blockage"))
    starts = {}
    for y in occupied:
        occupied[y].sort()
        starts[y] = [entry[0] for entry in occupied[y]]
    gap = PADDING_SITES * site
    faults = []
    for name, x1, y, x2 in targets:
        for low, high in ((x1 - gap, x1), (x2, x2 + gap)):
            if not any(a <= low and high <= b for a, b in rows[y]):
                continue
            if any(a < high and low < b for a, b, _ in obstacles[y]):
                continue
            at = bisect.bisect_left(starts[y], high)
            neighbours = [entry[2] for entry in occupied[y][max(0, at - 4):at]
                          if entry[0] < high and low < entry[1] and entry[2] != name]
            if neighbours:
                faults.append(f"{name} at ({um(x1, design)} {um(y, design)}) touches {neighbours[0]}")
    text = (f"{len(faults)} sides without a free site, of {len(targets)} flip-flops, clock gates "
            f"and cells of {PADDING_MIN_INPUTS} or more inputs")
    report.item("padding", not faults and bool(targets), text, faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tracks", required=True, help="the kit's track script")
    parser.add_argument("--clock", action="append", required=True, help="clock root port")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        cells = read_liberty(args.liberty)
        kit = kit_tracks(args.tracks)
        design = Def(lef)
        design.read(args.layout)
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        report.item("inputs", False, f"{type(error).__name__}: {error}")
    else:
        missing = [s for s in ("COMPONENTS", "NETS", "SPECIALNETS") if s not in design.sections]
        missing += [layer for layer in RESERVED_LAYERS if layer not in kit or layer not in lef.layers]
        if missing:
            report.item("inputs", False, f"missing from the layout or the kit: {' '.join(missing)}")
        else:
            check_tracks(design, kit, report)
            check_clock_layers(design, cells, args.clock, report)
            check_padding(design, cells, report)

    verdict = "RULES PASS" if report.passed() else "RULES FAIL"
    print(verdict)
    with open(args.report, "w") as handle:
        handle.write("Manufacturability rules report\n\n")
        handle.write(f"Layout: {args.layout}\n\n")
        handle.write(RULES_TEXT + "\n")
        handle.write("\n".join(report.lines) + "\n\n" + verdict + "\n")
    return 0 if report.passed() else 1


if __name__ == "__main__":
    sys.exit(main())
