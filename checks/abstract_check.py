#!/usr/bin/env python3
"""The block's LEF abstract against its routed layout."""

import argparse
import math
import re
import sys
from collections import defaultdict

from layout import Def, Lef, ParseError, read_text
from rules import kit_tracks, reserved_positions

RESERVED_LAYERS = ("M6", "M7")
RESERVED_EVERY = 4
PIN_LAYERS = ("M4", "M5")
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 20

# Index cell of the coverage search, in um
BUCKET_UM = 5.0


class Report:
    def __init__(self):
        self.items = []

    def item(self, name, passed, text, details=()):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        for detail in list(details)[:SHOWN]:
            print(f"  {detail}")
        if len(details) > SHOWN:
            print(f"  ... and {len(details) - SHOWN} more")
        self.items.append(passed)

    def passed(self):
        return bool(self.items) and all(self.items)


# Abstract

class Abstract:
    """The subset of LEF that the abstract uses. Any other line is an error."""

    def __init__(self, path, dbu):
        self.dbu = dbu
        self.name = None
        self.cls = None
        self.size = None
        self.symmetry = []
        self.pins = {}
        self.obstructions = defaultdict(list)
        self.rule_widths = {}
        self.outline = []
        self.read(path)

    def value(self, word):
        return round(float(word) * self.dbu)

    def shape(self, words, number):
        values = [self.value(w) for w in words[1:]]
        if words[0] == "RECT" and len(values) == 4:
            x1, y1, x2, y2 = values
            return [(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
        if words[0] == "POLYGON" and len(values) >= 8 and len(values) % 2 == 0:
            return polygon_rects(list(zip(values[0::2], values[1::2])))
        raise ParseError(f"line {number}: bad {words[0]}")

    def read(self, path):
        block = []
        pin = None
        layer = None
        for number, raw in enumerate(read_text(path).splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            closed = line.endswith(";")
            words = line.rstrip(";").split()
            head = words[0]
            context = block[-1][0] if block else None
            if context is None and closed and head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if context is None and head == "LAYER" and len(words) == 2 and not closed:
                block.append(("LAYER", words[1]))
            elif context == "LAYER" and closed and head == "TYPE":
                continue
            elif context is None and head == "MACRO" and len(words) == 2 and not closed:
                if self.name is not None:
                    raise ParseError(f"line {number}: a second MACRO")
                self.name = words[1]
                block.append(("MACRO", words[1]))
            elif context == "MACRO" and closed and head in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
                if head == "CLASS":
                    self.cls = " ".join(words[1:])
                elif head == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise ParseError(f"line {number}: bad SIZE")
                    self.size = (self.value(words[1]), self.value(words[3]))
                elif head == "SYMMETRY":
                    self.symmetry = words[1:]
                elif head == "ORIGIN" and [self.value(w) for w in words[1:]] != [0, 0]:
                    raise ParseError(f"line {number}: the origin must be 0 0")
            elif context == "MACRO" and head == "PIN" and len(words) == 2 and not closed:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                self.pins[words[1]] = pin
                block.append(("PIN", words[1]))
            elif context == "PIN" and closed and head in ("DIRECTION", "USE", "SHAPE"):
                if head in ("DIRECTION", "USE"):
                    pin[head.lower()] = words[1]
            elif context == "PIN" and line == "PORT":
                block.append(("PORT", None))
                layer = None
            elif context == "MACRO" and line == "OBS":
                block.append(("OBS", None))
                layer = None
            elif context in ("PORT", "OBS") and head == "LAYER" and closed:
                layer = words[1]
                options = words[2:]
                if context == "OBS" and options[:1] == ["DESIGNRULEWIDTH"] and len(options) == 2:
                    self.rule_widths[layer] = self.value(options[1])
                elif options:
                    raise ParseError(f"line {number}: unknown layer options {' '.join(options)}")
            elif context in ("PORT", "OBS") and head in ("RECT", "POLYGON") and closed:
                if layer is None:
                    raise ParseError(f"line {number}: shape before any LAYER")
                rects = self.shape(words, number)
                if context == "PORT":
                    pin["shapes"].extend((layer, rect) for rect in rects)
                elif layer == "OVERLAP":
                    self.outline.extend(rects)
                else:
                    self.obstructions[layer].extend(rects)
            elif head == "END" and not closed and len(words) <= 2:
                if context is None and words[1:] == ["LIBRARY"]:
                    block.append(("DONE", None))
                    continue
                name = block[-1][1] if block else None
                if context in (None, "DONE") or words[1:] != ([name] if name else []):
                    raise ParseError(f"line {number}: unexpected {line}")
                block.pop()
            else:
                raise ParseError(f"line {number}: unparsed line: {line}")
        if block != [("DONE", None)]:
            raise ParseError("the file does not close its blocks and end with END LIBRARY")
        if self.name is None or self.size is None:
            raise ParseError("no MACRO with a SIZE")


def polygon_rects(points):
    """Rectangles of a rectilinear polygon, by horizontal slabs."""
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
        elif y1 != y2:
            raise ParseError("a polygon edge is neither horizontal nor vertical")
    ys = sorted({y for _, y in points})
    rects = []
    for low, high in zip(ys, ys[1:]):
        crossings = sorted(x for x, a, b in edges if a <= low and b >= high)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


# Regions

def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def difference(areas, holes):
    """Rectangles of the areas less the holes, one per slab and span."""
    ys = sorted({y for rect in list(areas) + list(holes) for y in (rect[1], rect[3])})
    result = []
    for low, high in zip(ys, ys[1:]):
        spans = merged((r[0], r[2]) for r in areas if r[1] <= low and r[3] >= high)
        cuts = merged((r[0], r[2]) for r in holes if r[1] <= low and r[3] >= high)
        for start, end in spans:
            for cut_start, cut_end in cuts:
                if cut_end <= start or cut_start >= end:
                    continue
                if cut_start > start:
                    result.append((start, low, cut_start, high))
                start = max(start, cut_end)
            if start < end:
                result.append((start, low, end, high))
    return result


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


class Index:
    """Rectangles bucketed on a square grid, for overlap queries."""

    def __init__(self, rects, step):
        self.step = step
        self.buckets = defaultdict(list)
        for rect in rects:
            for key in self.keys(rect):
                self.buckets[key].append(rect)

    def keys(self, rect):
        for i in range(rect[0] // self.step, (rect[2] - 1) // self.step + 1):
            for j in range(rect[1] // self.step, (rect[3] - 1) // self.step + 1):
                yield i, j

    def hits(self, rect):
        found = set()
        for key in self.keys(rect):
            for other in self.buckets.get(key, ()):
                if other not in found and overlap(rect, other):
                    found.add(other)
        return found


# Layout facts

def notch_of(design):
    x0, y0, right, top = design.die
    for x1, y1, x2, y2 in design.blockages:
        if x2 == right and y2 == top and x1 > x0 and y1 > y0:
            return (x1, y1, x2, y2)
    raise ParseError("the layout has no placement blockage in the die's upper right corner")


def edges_of(design, notch):
    x0, y0, width, height = design.die
    notch_x, notch_y = notch[0], notch[1]
    return [("bottom", "y", y0, x0, width), ("right", "x", width, y0, notch_y),
            ("notch horizontal", "y", notch_y, notch_x, width), ("notch vertical", "x", notch_x, notch_y, height),
            ("top", "y", height, x0, notch_x), ("left", "x", x0, y0, height)]


def edge_name(rect, edges):
    x1, y1, x2, y2 = rect
    distances = []
    for name, axis, position, low, high in edges:
        if axis == "y":
            across, along = max(y1 - position, position - y2, 0), max(low - x2, x1 - high, 0)
        else:
            across, along = max(x1 - position, position - x2, 0), max(low - y2, y1 - high, 0)
        distances.append((math.hypot(across, along), name))
    return min(distances)[1]


def um(value, dbu):
    return f"{value / dbu:.3f}"


def box_text(rect, dbu):
    return "(" + " ".join(um(v, dbu) for v in rect) + ")"


# Items

def check_outline(design, notch, abstract, report):
    dbu = design.dbu
    x0, y0, width, height = design.die
    expected = difference([design.die], [notch])
    faults = []
    if abstract.name != design.name:
        faults.append(f"macro {abstract.name}, layout {design.name}")
    if abstract.cls != "BLOCK":
        faults.append(f"class {abstract.cls}, not BLOCK")
    if abstract.size != (width - x0, height - y0):
        faults.append(f"size {abstract.size}, die {width - x0} x {height - y0}")
    if not abstract.outline:
        faults.append("no OVERLAP outline")
    else:
        for rect in difference(abstract.outline, expected):
            faults.append(f"outline {box_text(rect, dbu)} lies outside the L")
        for rect in difference(expected, abstract.outline):
            faults.append(f"the L's {box_text(rect, dbu)} lies outside the outline")
    text = (f"die {um(width - x0, dbu)} x {um(height - y0, dbu)} um, notch from "
            f"({um(notch[0], dbu)} {um(notch[1], dbu)}) um, {len(faults)} differences")
    report.item("outline", not faults, text, faults)


def check_notch(notch, abstract, report, dbu):
    faults = []
    for layer, rects in sorted(abstract.obstructions.items()):
        for rect in rects:
            if overlap(rect, notch):
                faults.append(f"{layer} obstruction {box_text(rect, dbu)}")
    for name, pin in abstract.pins.items():
        for layer, rect in pin["shapes"]:
            if overlap(rect, notch):
                faults.append(f"pin {name} {layer} {box_text(rect, dbu)}")
    layers = len(abstract.obstructions)
    report.item("notch", not faults and layers > 0,
                f"{len(faults)} obstructions or pin shapes in the notch, over {layers} obstructed layers", faults)


def check_pins(design, notch, abstract, report):
    dbu = design.dbu
    edges = edges_of(design, notch)
    supply = {name: net["use"] for name, net in design.nets.items() if net["use"] in SUPPLY_USES}
    faults = []
    counts = defaultdict(int)
    for name, pin in design.pins.items():
        lef_pin = abstract.pins.get(name)
        if lef_pin is None:
            faults.append(f"{name}: not in the abstract")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        lef_layers = sorted({layer for layer, _ in lef_pin["shapes"]})
        if layers != lef_layers:
            faults.append(f"{name}: on {' '.join(lef_layers) or 'no layer'}, layout's on {' '.join(layers)}")
            continue
        if pin["net"] in supply:
            if lef_pin["use"] != supply[pin["net"]]:
                faults.append(f"{name}: USE {lef_pin['use']}, layout's special net {supply[pin['net']]}")
            counts["supply"] += 1
        elif lef_pin["use"] in SUPPLY_USES:
            faults.append(f"{name}: USE {lef_pin['use']} on a signal")
        for layer, rect in pin["shapes"]:
            matches = [other for other_layer, other in lef_pin["shapes"]
                       if other_layer == layer and overlap(rect, other)]
            if not matches:
                faults.append(f"{name}: no {layer} shape over {box_text(rect, dbu)}")
            if pin["net"] in supply:
                continue
            edge = edge_name(rect, edges)
            for other_layer, other in lef_pin["shapes"]:
                lef_edge = edge_name(other, edges)
                if other_layer == layer and lef_edge != edge:
                    faults.append(f"{name}: on the {lef_edge} edge, layout's on the {edge} edge")
            counts[edge] += 1
    for name in abstract.pins:
        if name not in design.pins:
            faults.append(f"{name}: not in the layout")
    tally = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
    report.item("pins", not faults and bool(design.pins),
                f"{len(design.pins)} layout pins, {len(abstract.pins)} abstract pins ({tally}), "
                f"{len(faults)} faults", faults)


def check_reserved(design, kit, abstract, lef, report):
    grids = []
    for layer_name in RESERVED_LAYERS:
        found, problem = reserved_positions(design, kit, layer_name)
        if problem:
            report.item(f"reserved {layer_name}", False, problem)
            continue
        axis, reserved, phase, pitch = found
        grids.append((f"{layer_name} reserved", axis.lower(), reserved[0], pitch * RESERVED_EVERY))
        layer = lef.layers[layer_name]
        half_width = round(layer.width * design.dbu) // 2
        shapes = [("obstruction", rect) for rect in abstract.obstructions.get(layer_name, [])]
        shapes += [(f"pin {name}", rect) for name, pin in abstract.pins.items()
                   for shape_layer, rect in pin["shapes"] if shape_layer == layer_name]
        faults = []
        for kind, rect in shapes:
            width = abstract.rule_widths.get(layer_name) if kind == "obstruction" else None
            width = width or min(rect[2] - rect[0], rect[3] - rect[1])
            spacing = round(layer.spacing_for(width / design.dbu) * design.dbu)
            low, high = (rect[1], rect[3]) if axis == "Y" else (rect[0], rect[2])
            covered = [t for t in reserved if low - spacing - half_width < t < high + spacing + half_width]
            if covered:
                faults.append(f"{kind} {box_text(rect, design.dbu)} covers the track at "
                              f"{um(covered[0], design.dbu)} um")
        text = (f"{len(faults)} of {len(shapes)} shapes on or too close to the {len(reserved)} reserved tracks "
                f"(phase {phase} of {RESERVED_EVERY})")
        report.item(f"reserved {layer_name}", not faults and bool(shapes), text, faults)
    return grids


def congruence(pairs):
    """A common solution of s = residue (mod step) over the pairs, or None."""
    value, modulus = 0, 1
    for residue, step in pairs:
        common = math.gcd(modulus, step)
        if (residue - value) % common:
            return None
        combined = modulus // common * step
        value = next(c for c in range(value, value + combined, modulus) if c % step == residue % step)
        modulus = combined
    return value % modulus, modulus


def check_symmetry(design, kit, lef, abstract, grids, report):
    """Every orientation that the abstract allows must keep its pin and reserved tracks on the chip's grid."""
    dbu = design.dbu
    if len(grids) < len(RESERVED_LAYERS):
        report.item("symmetry", False, "the reserved tracks could not be found")
        return
    for layer_name in PIN_LAYERS:
        axis = "x" if lef.layers[layer_name].direction == "VERTICAL" else "y"
        offset, pitch = kit[layer_name][axis]
        grids.append((f"{layer_name} pins", axis, round(offset * dbu), round(pitch * dbu)))
    words = set(abstract.symmetry)
    orientations = {"N"}
    faults = []
    if "R90" in words:
        faults.append("R90 turns M6 and M7 across their preferred directions")
    if "Y" in words:
        orientations.add("FN")
    if "X" in words:
        orientations.add("FS")
    if {"X", "Y"} <= words:
        orientations.add("S")
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    flips = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
    for orient in sorted(orientations):
        for axis, flipped, extent in zip("xy", flips[orient], (width, height)):
            needs = [(name, (2 * offset - extent) % pitch if flipped else 0, pitch)
                     for name, grid_axis, offset, pitch in grids if grid_axis == axis]
            if congruence([(residue, pitch) for _, residue, pitch in needs]) is None:
                text = ", ".join(f"{name} {um(residue, dbu)} mod {um(pitch, dbu)}" for name, residue, pitch in needs)
                faults.append(f"{orient}: no {axis} offset meets every grid ({text})")
    report.item("symmetry", not faults,
                f"SYMMETRY {' '.join(abstract.symmetry) or 'none'}: orientations {' '.join(sorted(orientations))}",
                faults)


def macro_layers(paths, lef):
    """Routing layers that each cell and macro of the LEFs uses."""
    layers = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            used = set(re.findall(r"^\s*LAYER\s+(\S+)", match.group(2), re.M))
            layers[match.group(1)] = {name for name in used
                                      if name in lef.layers and lef.layers[name].kind == "ROUTING"}
    return layers


def check_cover(design, abstract, lef, cell_layers, report):
    """Every wire, via and cell of the layout lies under an obstruction or a pin of its own net."""
    dbu = design.dbu
    step = round(BUCKET_UM * dbu)
    routing = [name for name in lef.layer_order if lef.layers[name].kind == "ROUTING"]
    pin_shapes = defaultdict(list)
    for name, pin in abstract.pins.items():
        net = design.pins[name]["net"] if name in design.pins else name
        for layer, rect in pin["shapes"]:
            pin_shapes[(net, layer)].append(rect)
    free = {layer: Index(difference([design.die], abstract.obstructions.get(layer, [])), step)
            for layer in routing}

    shapes = defaultdict(int)
    faults = defaultdict(list)
    for net in design.nets.values():
        for shape in net["shapes"]:
            if shape.layer not in free:
                continue
            shapes[shape.layer] += 1
            for hole in free[shape.layer].hits(shape.rect):
                part = (max(shape.rect[0], hole[0]), max(shape.rect[1], hole[1]),
                        min(shape.rect[2], hole[2]), min(shape.rect[3], hole[3]))
                if not any(inside(part, rect) for rect in pin_shapes.get((net["name"], shape.layer), ())):
                    faults[shape.layer].append(f"{net['name']} {shape.kind} {box_text(shape.rect, dbu)}")
                    break
    for name, component in design.components.items():
        if component["status"] is None:
            continue
        box = design.instance_box(name)
        for layer in sorted(cell_layers.get(component["master"], ())):
            shapes[layer] += 1
            if free[layer].hits(box):
                faults[layer].append(f"instance {name} ({component['master']}) {box_text(box, dbu)}")
    for layer in routing:
        if shapes[layer]:
            report.item(f"cover {layer}", not faults[layer],
                        f"{len(faults[layer])} of {shapes[layer]} layout shapes and cells outside the "
                        f"obstructions and own pins", faults[layer])
    if not shapes:
        report.item("cover", False, "the layout has no routed shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--tracks", required=True, help="the kit's track script")
    args = parser.parse_args()

    report = Report()
    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        kit = kit_tracks(args.tracks)
        design = Def(lef)
        design.read(args.layout)
        with open(args.layout) as handle:
            name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", handle.read(4096), re.M)
        design.name = name.group(1) if name else None
        abstract = Abstract(args.abstract, design.dbu)
        cell_layers = macro_layers(args.lef[1:], lef)
        notch = notch_of(design)
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        report.item("inputs", False, f"{type(error).__name__}: {error}")
    else:
        missing = [s for s in ("PINS", "NETS", "SPECIALNETS", "BLOCKAGES") if s not in design.sections]
        missing += [layer for layer in RESERVED_LAYERS + PIN_LAYERS if layer not in kit or layer not in lef.layers]
        if missing:
            report.item("inputs", False, f"missing from the layout or the kit: {' '.join(missing)}")
        else:
            check_outline(design, notch, abstract, report)
            check_notch(notch, abstract, report, design.dbu)
            check_pins(design, notch, abstract, report)
            grids = check_reserved(design, kit, abstract, lef, report)
            check_symmetry(design, kit, lef, abstract, grids, report)
            check_cover(design, abstract, lef, cell_layers, report)

    print("ABSTRACT PASS" if report.passed() else "ABSTRACT FAIL")
    return 0 if report.passed() else 1


if __name__ == "__main__":
    sys.exit(main())
