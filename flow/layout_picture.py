"""Picture of a placed or routed DEF for readers: the L outline with its notch, the
macros, the standard cells as a density shade, the spare-cell clusters, the spares
that a metal-only patch uses, and every signal pin marked on its edge in the
colour of its port group."""

import argparse
import re
from pathlib import Path

from congestion_picture import BACKGROUND, MACRO, OUTLINE, macro_sizes, read_def, write_png

NOTCH = (48, 28, 60)
# Port groups by prefix, in the order they are tried
PIN_COLOURS = [
    ("rsp_", (255, 150, 0)),
    ("desc_", (255, 235, 60)),
    ("flow_", (230, 60, 230)),
    ("drn_", (0, 220, 230)),
    ("ack_", (120, 170, 255)),
    ("ahb_", (80, 230, 80)),
    ("scan_", (160, 160, 160)),
    ("clk_", (255, 255, 255)),
    ("rst_", (255, 80, 80)),
]
OTHER_PIN = (255, 255, 255)
SPARE_GATES = (190, 255, 0)
SPARE_FLOPS = (255, 60, 160)
SPARE_USED = (255, 255, 255)


class ParseError(Exception):
    pass


def read_pins(text, units):
    """Signal pins of the DEF's PINS section with their placed locations, in um."""
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ParseError("the DEF has no PINS section")
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            raise ParseError(f"pin {name.group(1)} has no location")
        pins.append((name.group(1), float(place.group(1)) / units, float(place.group(2)) / units))
    return pins


def read_spares(text, units):
    """Spare clusters as {number: [x, y, has flops]}, at their first cell, in um."""
    clusters = {}
    pattern = r"-\s+spare_(\d+)_(\w+?)_\d+\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s+(-?\d+)\s+(-?\d+)\s+\)"
    for number, kind, x, y in re.findall(pattern, text):
        cluster = clusters.setdefault(number, [float(x) / units, float(y) / units, False])
        cluster[2] = cluster[2] or kind == "dff"
    return clusters


def read_used_spares(text, units):
    """Spares on a patch's nets (named eco_*), as [(name, x, y)] in um."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ParseError("the DEF has no NETS section")
    names = set()
    for entry in re.findall(r"^\s*-\s+eco_\S+(.*?);\s*$", section.group(1), re.M | re.S):
        names.update(re.findall(r"\(\s+(spare_\d+_\w+?_\d+)\s+\S+\s+\)", entry))
    used = []
    for name in sorted(names):
        place = re.search(r"-\s+" + name + r"\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s+(-?\d+)\s+(-?\d+)\s+\)", text)
        if not place:
            raise ParseError(f"spare {name} has no location")
        used.append((name, float(place.group(1)) / units, float(place.group(2)) / units))
    return used


def notch_box(text, units):
    """The placement blockage in the die's upper right corner."""
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not section or not die:
        raise ParseError("the DEF has no die area or no blockages")
    right, top = int(die.group(3)), int(die.group(4))
    for x1, y1, x2, y2 in re.findall(r"-\s*PLACEMENT[^;]*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(0)):
        if int(x2) == right and int(y2) == top:
            return tuple(float(value) / units for value in (x1, y1, x2, y2))
    raise ParseError("no placement blockage in the die's upper right corner")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixel", type=float, default=0.75, help="um per pixel")
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = float(found.group(1)) if found else 1000.0
    die, macros, cells = read_def(args.def_path, macro_sizes(args.lef))
    notch = notch_box(text, units)
    pins = read_pins(text, units)

    width = int(die[2] / args.pixel) + 1
    height = int(die[3] / args.pixel) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def put(column, row, colour):
        if 0 <= column < width and 0 <= row < height:
            pixels[height - 1 - row][column] = colour

    def fill(box, colour):
        x0, y0, x1, y1 = (int(value / args.pixel) for value in box)
        for row in range(max(0, y0), min(height, y1 + 1)):
            for column in range(max(0, x0), min(width, x1 + 1)):
                put(column, row, colour)

    fill(notch, NOTCH)
    for box in macros:
        fill(box, MACRO)
    density = {}
    for x, y in cells:
        key = (int(x / args.pixel), int(y / args.pixel))
        density[key] = density.get(key, 0) + 1
    for (column, row), count in density.items():
        level = min(255, 40 + 30 * count)
        put(column, row, (level // 3, level // 2, level))

    # The L's outline: the die's edges outside the notch and the notch's two inner edges
    nx, ny = int(notch[0] / args.pixel), int(notch[1] / args.pixel)
    for column in range(width):
        put(column, 0, OUTLINE)
        if column <= nx:
            put(column, height - 1, OUTLINE)
        if column >= nx:
            put(column, ny, OUTLINE)
    for row in range(height):
        put(0, row, OUTLINE)
        if row <= ny:
            put(width - 1, row, OUTLINE)
        if row >= ny:
            put(nx, row, OUTLINE)

    # Spare clusters as 3 by 3 marks, pink where the cluster has flip-flops
    spares = read_spares(text, units)
    for x, y, flops in spares.values():
        column, row = int(x / args.pixel), int(y / args.pixel)
        for dx in range(-1, 2):
            for dy in range(-1, 2):
                put(column + dx, row + dy, SPARE_FLOPS if flops else SPARE_GATES)

    # Used spares as white rings, 7 by 7
    used = read_used_spares(text, units)
    for _, x, y in used:
        column, row = int(x / args.pixel), int(y / args.pixel)
        for dx in range(-3, 4):
            for dy in range(-3, 4):
                if max(abs(dx), abs(dy)) == 3:
                    put(column + dx, row + dy, SPARE_USED)

    # Pins as 5 by 5 marks, drawn last so that they stand over the outline
    counts = {}
    for name, x, y in pins:
        colour = next((c for prefix, c in PIN_COLOURS if name.startswith(prefix)), OTHER_PIN)
        group = next((prefix for prefix, _ in PIN_COLOURS if name.startswith(prefix)), "other")
        counts[group] = counts.get(group, 0) + 1
        column, row = int(x / args.pixel), int(y / args.pixel)
        for dx in range(-2, 3):
            for dy in range(-2, 3):
                put(column + dx, row + dy, colour)
    write_png(args.out, pixels, width, height)
    summary = ", ".join(f"{group} {count}" for group, count in sorted(counts.items()))
    print(f"{args.out}: {len(macros)} macros, {len(spares)} spare clusters, {len(used)} spares in use, "
          f"{len(pins)} signal pins ({summary})")


if __name__ == "__main__":
    try:
        main()
    except ParseError as error:
        raise SystemExit(f"layout picture: {error}")
