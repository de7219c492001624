"""LEF abstract of the routed block for chip integration."""

import argparse
import math
import re
import sys
import tempfile
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(FLOW_DIR))
sys.path.insert(0, str(FLOW_DIR.parent / "checks"))

import settings  # noqa: E402
from layout import Def, Lef, ParseError  # noqa: E402
from rules import kit_tracks, reserved_positions  # noqa: E402

# Sections that the abstract does not need; they hold nearly all of the DEF
SKIPPED_SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES")

# Farthest that a pin may stand inside the outline, in um; the notch pins keep 0.1 um
PIN_EDGE_REACH = 1.0


# Layout

def read_layout(path, lef):
    """Header, pins and blockages of the DEF, with each pin's direction and use."""
    kept = []
    skipping = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if skipping:
                if words[:2] == ["END", skipping]:
                    skipping = None
                continue
            if len(words) >= 2 and words[0] in SKIPPED_SECTIONS and words[1].isdigit():
                skipping = words[0]
                continue
            kept.append(line)
    if skipping:
        raise ParseError(f"{path}: no END {skipping}")

    with tempfile.NamedTemporaryFile("w", suffix=".def") as short:
        short.write("".join(kept))
        short.flush()
        design = Def(lef)
        design.read(short.name)

    text = re.sub(r"#[^\n]*", "", "".join(kept))
    pins_text = re.search(r"\bPINS \d+ ;(.*?)\bEND PINS\b", text, re.S)
    if pins_text is None or not design.pins:
        raise ParseError(f"{path}: no PINS section")
    for statement in pins_text.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = design.pins[words[1]]
        pin["direction"] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        pin["use"] = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    return design


def notch_of(design):
    """The placement blockage in the die's upper right corner."""
    _, _, right, top = design.die
    for x1, y1, x2, y2 in design.blockages:
        if x2 == right and y2 == top and x1 > design.die[0] and y1 > design.die[1]:
            return x1, y1
    raise ParseError("no placement blockage in the upper right corner of the die")


# Rectangle regions

def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def subtract_intervals(spans, cuts):
    result = []
    for low, high in spans:
        for cut_low, cut_high in cuts:
            if cut_high <= low or cut_low >= high:
                continue
            if cut_low > low:
                result.append((low, cut_low))
            low = max(low, cut_high)
            if low >= high:
                break
        if low < high:
            result.append((low, high))
    return result


def subtract(areas, holes):
    """Rectangles that cover the areas less the holes, joined along y where they line up."""
    ys = sorted({y for rect in areas + holes for y in (rect[1], rect[3])})
    done = []
    open_rects = {}
    for low, high in zip(ys, ys[1:]):
        spans = merge((r[0], r[2]) for r in areas if r[1] <= low and r[3] >= high)
        cuts = merge((r[0], r[2]) for r in holes if r[1] <= low and r[3] >= high)
        current = {}
        for x1, x2 in subtract_intervals(spans, cuts):
            start = open_rects.pop((x1, x2), low)
            current[(x1, x2)] = start
        for (x1, x2), start in open_rects.items():
            done.append((x1, start, x2, low))
        open_rects = current
    for (x1, x2), start in open_rects.items():
        done.append((x1, start, x2, ys[-1]))
    return sorted(done, key=lambda rect: (rect[1], rect[0]))


# Pins

def outline_edges(die, notch):
    """Edges of the L as (name, axis, position, low, high)."""
    x0, y0, width, height = die
    notch_x, notch_y = notch
    return [
        ("bottom", "y", y0, x0, width),
        ("right", "x", width, y0, notch_y),
        ("notch horizontal", "y", notch_y, notch_x, width),
        ("notch vertical", "x", notch_x, notch_y, height),
        ("top", "y", height, x0, notch_x),
        ("left", "x", x0, y0, height),
    ]


def edge_of(rect, edges):
    """The outline edge nearest to a shape, and its distance."""
    x1, y1, x2, y2 = rect
    best = None
    for name, axis, position, low, high in edges:
        if axis == "y":
            across = max(y1 - position, position - y2, 0)
            along = max(low - x2, x1 - high, 0)
        else:
            across = max(x1 - position, position - x2, 0)
            along = max(low - y2, y1 - high, 0)
        distance = math.hypot(across, along)
        if best is None or distance < best[1]:
            best = (name, distance, axis, position)
    return best


def access(rect, edge, spacing):
    """The pin's shape run out to its edge and widened by the spacing along the edge."""
    _, _, axis, position = edge
    x1, y1, x2, y2 = rect
    if axis == "y":
        return (x1 - spacing, min(y1, position), x2 + spacing, max(y2, position))
    return (min(x1, position), y1 - spacing, max(x2, position), y2 + spacing)


# Orientation

def congruence(pairs):
    """A common solution of s = a (mod m) for the pairs, or None."""
    value, modulus = 0, 1
    for residue, step in pairs:
        common = math.gcd(modulus, step)
        if (residue - value) % common:
            return None
        combined = modulus // common * step
        for candidate in range(value, combined, modulus):
            if candidate % step == residue % step:
                value, modulus = candidate, combined
                break
    return value % modulus, modulus


def orientation_notes(design, grids, micron):
    """Per orientation, the origin offsets at which each grid meets the kit's grid laid from the chip's origin."""
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    lines = []
    allowed = []
    steps = {}
    for orient, flip_x, flip_y in (("N", False, False), ("FN", True, False),
                                   ("FS", False, True), ("S", True, True)):
        parts = []
        fits = True
        for axis, flipped, extent in (("x", flip_x, width), ("y", flip_y, height)):
            pairs = []
            for name, grid_axis, offset, pitch in grids:
                if grid_axis != axis:
                    continue
                residue = (2 * offset - extent) % pitch if flipped else 0
                pairs.append((residue, pitch))
                parts.append(f"{name} {axis} {um(residue, micron)} mod {um(pitch, micron)}")
            solution = congruence(pairs)
            if solution is None:
                fits = False
            elif orient == "N":
                steps[axis] = solution[1]
        lines.append(f"{orient}: {', '.join(parts)}: {'fits' if fits else 'no common offset'}")
        if fits:
            allowed.append(orient)
    return lines, allowed, steps


# LEF

def ordinal(number):
    return {2: "second", 3: "third", 4: "fourth", 5: "fifth"}.get(number, f"{number}th")


def um(value, micron):
    text = f"{value / micron:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def rect_text(rect, micron):
    return " ".join(um(v, micron) for v in rect)


def write_lef(path, top, design, notch, pins, obstructions, min_widths, notes):
    micron = design.dbu
    x0, y0, width, height = design.die
    notch_x, notch_y = notch
    lines = [
        f"# {top} abstract, written by flow/abstract.py from the routed DEF",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        "# The kit's technology LEF has no OVERLAP layer. A tool that reads this file",
        "# only as a cell library drops the layer and the L outline with a warning and",
        "# sees the bounding box, so the outline comes last among the obstructions.",
        "LAYER OVERLAP",
        "  TYPE OVERLAP ;",
        "END OVERLAP",
        "",
        f"MACRO {top}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {top} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {um(width - x0, micron)} BY {um(height - y0, micron)} ;",
    ]
    lines += [f"  # {line}" for line in notes]
    for name, pin in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
        layer = None
        for shape_layer, rect in sorted(pin["shapes"]):
            if shape_layer != layer:
                layer = shape_layer
                lines.append(f"      LAYER {layer} ;")
            lines.append(f"        RECT {rect_text(rect, micron)} ;")
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer, rects in obstructions:
        lines.append(f"    LAYER {layer} DESIGNRULEWIDTH {um(min_widths[layer], micron)} ;")
        lines += [f"      RECT {rect_text(rect, micron)} ;" for rect in rects]
    outline = (x0, y0, width, y0, width, notch_y, notch_x, notch_y, notch_x, height, x0, height)
    lines += ["    LAYER OVERLAP ;", f"      POLYGON {rect_text(outline, micron)} ;", "  END", f"END {top}", "",
              "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--top", default="rpb_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = settings.read("kit", "rules", "detail", "power")
    reserved_layers = settings.words(config["rules_reserved_layers"])
    every = int(config["rules_reserved_every"])

    lef = Lef()
    lef.read(config["kit_tech_lef"])
    routing = [name for name in lef.layer_order if lef.layers[name].kind == "ROUTING"]
    signal_top = routing.index(config["detail_top_layer"])
    # M1 up to the top signal layer, and M8, whose only shapes are the stacks under the M9 straps
    obstructed = routing[:signal_top + 2]
    kit = kit_tracks(config["kit_tracks"])

    design = read_layout(args.layout, lef)
    micron = design.dbu
    notch_x, notch_y = notch_of(design)
    x0, y0, width, height = design.die
    body = [(x0, y0, width, notch_y), (x0, notch_y, notch_x, height)]
    edges = outline_edges(design.die, (notch_x, notch_y))

    power_nets = {config["pdn_power_net"]: "POWER", config["pdn_ground_net"]: "GROUND"}
    pins = []
    cutouts = {}
    for name, pin in design.pins.items():
        if not pin["shapes"]:
            raise ParseError(f"pin {name} has no placed shape")
        if pin["net"] in power_nets and pin["use"] != power_nets[pin["net"]]:
            raise ParseError(f"pin {name} has USE {pin['use']}, not {power_nets[pin['net']]}")
        pins.append((name, pin))
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["shapes"]:
            if layer not in obstructed:
                raise ParseError(f"pin {name} is on {layer}, above the signal layers")
            edge = edge_of(rect, edges)
            if edge[1] > PIN_EDGE_REACH * micron:
                raise ParseError(f"pin {name} is {um(edge[1], micron)} um from the nearest edge ({edge[0]})")
            spacing = round(lef.layers[layer].spacing_for(min(rect[2] - rect[0], rect[3] - rect[1]) / micron)
                            * micron)
            cutouts.setdefault(layer, []).append(access(rect, edge, spacing))

    # Reserved tracks: open a minimum-width wire and its spacing each side
    grids = []
    for layer in reserved_layers:
        found, problem = reserved_positions(design, kit, layer)
        if problem:
            raise ParseError(f"reserved tracks of {layer}: {problem}")
        axis, reserved, phase, pitch = found
        half_width = round(lef.layers[layer].width * micron) // 2
        reach = half_width + round(lef.layers[layer].spacing_for(lef.layers[layer].width) * micron)
        if axis == "Y":
            strips = [(x0, track - reach, width, track + reach) for track in reserved]
        else:
            strips = [(track - reach, y0, track + reach, height) for track in reserved]
        cutouts.setdefault(layer, []).extend(strips)
        grids.append((f"{layer} reserved", "x" if axis == "X" else "y", reserved[0], pitch * every))
        print(f"abstract: {layer} keeps {len(reserved)} reserved tracks open (phase {phase} of {every}, "
              f"first at {um(reserved[0], micron)} um, open {um(2 * reach, micron)} um)")

    # Pin layers, whose tracks the chip must meet at the pins
    for layer in sorted(cutouts):
        if layer in reserved_layers:
            continue
        axis = "X" if lef.layers[layer].direction == "VERTICAL" else "Y"
        offset, pitch = kit[layer][axis.lower()]
        grids.append((f"{layer} pins", axis.lower(), round(offset * micron), round(pitch * micron)))
    grids.sort(key=lambda grid: grid[0])

    orient_lines, allowed, steps = orientation_notes(design, grids, micron)
    if allowed != ["N"]:
        raise ParseError(f"orientations {' '.join(allowed)} keep every grid; state them in a SYMMETRY line")
    notes = [
        "Orientation. Each line gives the origin offset, modulo the grid's period, at",
        "which a grid of the block meets the kit's grid laid from the chip's origin.",
        f"Placed N with its origin on a multiple of {um(steps['x'], micron)} um in x and "
        f"{um(steps['y'], micron)} um in y,",
        "the block keeps its pins on their tracks and its reserved tracks on every",
        f"{ordinal(every)} chip track, in the same phase in both slices. A mirrored copy meets",
        "the reserved tracks at the offset given but cannot meet the pin tracks at the",
        "same time, so only N is valid and no SYMMETRY statement is given. A rotation",
        "would turn M6 and M7 across their preferred directions.",
    ] + ["  " + line for line in orient_lines]

    obstructions = []
    min_widths = {}
    for layer in obstructed:
        rects = subtract(body, cutouts.get(layer, []))
        obstructions.append((layer, rects))
        min_widths[layer] = round(lef.layers[layer].width * micron)
        print(f"abstract: {layer} {len(rects)} obstruction rectangles, {len(cutouts.get(layer, []))} openings")

    write_lef(args.out, args.top, design, (notch_x, notch_y), pins, obstructions, min_widths, notes)
    signal = sum(1 for _, pin in pins if pin["use"] not in ("POWER", "GROUND"))
    print(f"abstract: wrote {args.out}, {signal} signal pins, {len(pins) - signal} supply pins, "
          f"orientations {' '.join(allowed)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"abstract: {type(error).__name__}: {error}")
