"""Layout picture of a DEF (macros, cell density) with the overflowed gcells of the router's report."""

import argparse
import re
import struct
import zlib
from pathlib import Path

BACKGROUND = (16, 16, 16)
MACRO = (70, 110, 70)
OUTLINE = (200, 200, 200)
HOT = [(255, 220, 0), (255, 140, 0), (255, 40, 40)]


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    cells = []
    text = Path(path).read_text()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = float(found.group(1))
    found = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if found:
        die = [float(value) / units for value in found.groups()]
    pattern = r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for _, master, x, y, orient in re.findall(pattern, text):
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            cells.append((float(x) / units, float(y) / units))
        else:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0 = float(x) / units
            y0 = float(y) / units
            macros.append((x0, y0, x0 + width, y0 + height))
    return die, macros, cells


def read_overflow(path):
    boxes = []
    pattern = r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for match in re.finditer(pattern, Path(path).read_text()):
        boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixel", type=float, default=0.75, help="um per pixel")
    args = parser.parse_args()

    die, macros, cells = read_def(args.def_path, macro_sizes(args.lef))
    width = int(die[2] / args.pixel) + 1
    height = int(die[3] / args.pixel) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(box, colour):
        x0, y0, x1, y1 = (int(value / args.pixel) for value in box)
        for row in range(max(0, y0), min(height, y1 + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, x0), min(width, x1 + 1)):
                line[column] = colour

    for box in macros:
        fill(box, MACRO)

    # Standard cells as a density shade, brighter where more cells fall in a pixel
    density = {}
    for x, y in cells:
        key = (int(x / args.pixel), int(y / args.pixel))
        density[key] = density.get(key, 0) + 1
    for (column, row), count in density.items():
        if 0 <= column < width and 0 <= row < height:
            level = min(255, 40 + 30 * count)
            pixels[height - 1 - row][column] = (level // 3, level // 2, level)

    # Overflowed gcells by count within each pixel
    counts = {}
    for x0, y0, x1, y1 in read_overflow(args.report):
        key = (int((x0 + x1) / 2 / args.pixel), int((y0 + y1) / 2 / args.pixel))
        counts[key] = counts.get(key, 0) + 1
    for (column, row), count in counts.items():
        colour = HOT[min(count, len(HOT)) - 1]
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                if 0 <= column + dx < width and 0 <= row + dy < height:
                    pixels[height - 1 - row - dy][column + dx] = colour

    for column in range(width):
        pixels[0][column] = pixels[height - 1][column] = OUTLINE
    for row in range(height):
        pixels[row][0] = pixels[row][width - 1] = OUTLINE
    write_png(args.out, pixels, width, height)
    print(f"{args.out}: {sum(counts.values())} overflowed gcells, {len(macros)} macros")


if __name__ == "__main__":
    main()
