#!/usr/bin/env python3
"""Reach, area and ties of the spare cells in a placed DEF, and the spare map."""

import argparse
import math
import re
import sys
from collections import defaultdict

from layout import Lef, ParseError, read_text

# Spare kinds by master name, with the reach that each must have in um
KINDS = (
    ("nand2", r"NAND2", 50.0),
    ("nor2", r"NOR2", 50.0),
    ("inv", r"INV", 50.0),
    ("buf", r"BUF", 50.0),
    ("ao22", r"AO22x", 50.0),
    ("oa22", r"OA22x", 50.0),
    ("xor2", r"X(N)?OR2", 50.0),
    ("tie", r"TIE(HI|LO)", 50.0),
    ("flop", r"(S)?DFF|SDF", 100.0),
)
SPARE = re.compile(r"spare_")
AREA_LIMIT = 0.03
ROW_STRIDE = 4
X_STEP = 1.0
BUCKET = 10.0


class Fault(Exception):
    pass


def kind_of(master):
    for kind, pattern, _ in KINDS:
        if re.match(pattern, master):
            return kind
    return None


def read_def(path):
    """Rows, components and the connections of each net, without the wiring."""
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Fault(f"{path}: no UNITS statement")
    dbu = int(units.group(1))
    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)(.*?);", text, re.M):
        rest = match.group(6).split()
        count, step = 1, 0
        if "DO" in rest:
            count = int(rest[rest.index("DO") + 1])
            if "STEP" in rest:
                step = int(rest[rest.index("STEP") + 1])
        rows.append((int(match.group(3)) / dbu, (int(match.group(3)) + count * step) / dbu, int(match.group(4)) / dbu,
                     match.group(2)))
    if not rows:
        raise Fault(f"{path}: no ROW statements")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Fault(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Fault(f"{path}: unparsed component '{statement.strip()[:60]}'")
        place = None
        if "PLACED" in words or "FIXED" in words or "FIRM" in words:
            at = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM"))
            if words[at + 1] != "(" or words[at + 4] != ")":
                raise Fault(f"{path}: unparsed placement of {words[1]}")
            place = (int(words[at + 2]) / dbu, int(words[at + 3]) / dbu, words[at + 5])
        components[words[1]] = (words[2], place)
    if len(components) != int(section.group(1)):
        raise Fault(f"{path}: COMPONENTS says {section.group(1)}, {len(components)} read")

    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Fault(f"{path}: no NETS section")
    for statement in section.group(1).split(";"):
        head = statement.split("+", 1)[0]
        words = head.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Fault(f"{path}: unparsed net '{statement.strip()[:60]}'")
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return rows, components, nets


def unescape(name):
    return name.replace("\\", "")


def samples(rows):
    """Points along every ROW_STRIDE-th row line, X_STEP apart."""
    lines = sorted({y for _, _, y, _ in rows})
    chosen = set(lines[::ROW_STRIDE])
    points = []
    for x_min, x_max, y, _ in rows:
        if y not in chosen:
            continue
        x = x_min + X_STEP / 2
        while x < x_max:
            points.append((x, y))
            x += X_STEP
    return points


def farthest(points, sites):
    """The point farthest from its nearest site, and that distance."""
    if not sites:
        return math.inf, points[0] if points else None
    buckets = defaultdict(list)
    for x, y in sites:
        buckets[int(x // BUCKET), int(y // BUCKET)].append((x, y))
    worst, where = -1.0, None
    for x, y in points:
        cx, cy = int(x // BUCKET), int(y // BUCKET)
        best = math.inf
        ring = 0
        while True:
            for bx in range(cx - ring, cx + ring + 1):
                for by in range(cy - ring, cy + ring + 1):
                    if max(abs(bx - cx), abs(by - cy)) != ring:
                        continue
                    for sx, sy in buckets.get((bx, by), ()):
                        best = min(best, math.hypot(sx - x, sy - y))
            if best <= ring * BUCKET or ring > 200:
                break
            ring += 1
        if best > worst:
            worst, where = best, (x, y)
    return worst, where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--map", help="spare map to write: name,master,x,y,orient in um")
    parser.add_argument("--all-free", action="store_true", help="every spare must still be unused")
    args = parser.parse_args()

    results = []

    def item(passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    try:
        lef = Lef()
        for path in args.lef:
            lef.read(path)
        rows, components, nets = read_def(args.def_path)
    except (OSError, ParseError, Fault) as error:
        print(f"FAIL inputs: {error}")
        print("SPARES FAIL")
        return 1

    unknown = sorted({master for master, _ in components.values() if master not in lef.masters})
    if unknown:
        print(f"FAIL inputs: {len(unknown)} masters not in the LEF, such as {unknown[0]}")
        print("SPARES FAIL")
        return 1

    # Cell area as placed, fill, decap and taps left out
    cell_area = spare_area = 0.0
    logic = spares = 0
    for name, (master, _) in components.items():
        cls = lef.masters[master].cls
        if not cls.startswith("CORE") or "SPACER" in cls or "WELLTAP" in cls:
            continue
        area = lef.masters[master].width * lef.masters[master].height
        if SPARE.match(unescape(name)):
            spare_area += area
            spares += 1
        else:
            cell_area += area
            logic += 1

    # A spare is free while every input sits on a tie cell's net and its output drives nothing
    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[unescape(inst)][pin] = net
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            master = components.get(inst, components.get(unescape(inst), (None,)))[0]
            if master and kind_of(master) == "tie":
                drivers[net] = inst
    free, used, unplaced, loose = [], [], [], []
    by_kind = defaultdict(list)
    for name, (master, place) in sorted(components.items()):
        if not SPARE.match(unescape(name)):
            continue
        kind = kind_of(master)
        if place is None:
            unplaced.append(name)
            continue
        macro = lef.masters[master]
        inputs = [pin for pin, p in macro.pins.items() if p.get("direction") == "INPUT" and p.get("use") not in ("POWER", "GROUND")]
        outputs = [pin for pin, p in macro.pins.items() if p.get("direction") == "OUTPUT" and p.get("use") not in ("POWER", "GROUND")]
        connected = pins_of.get(unescape(name), {})
        if kind == "tie":
            tied, open_output = True, True
        else:
            tied = all(connected.get(pin) in drivers for pin in inputs)
            open_output = all(len(nets.get(connected.get(pin), ())) <= 1 for pin in outputs)
            if not inputs or any(pin not in connected for pin in inputs):
                loose.append(name)
        if tied and open_output:
            free.append(name)
            x, y, orient = place
            width, height = macro.width, macro.height
            by_kind[kind].append((x + width / 2, y + height / 2))
        else:
            used.append(name)

    item(spares > 0, f"spares: {spares} cells ({len(free)} free, {len(used)} in use), "
                     f"{100.0 * spares / max(logic + spares, 1):.2f}% of {logic + spares:,} placed cells")
    item(not unplaced, f"placed: {len(unplaced)} spares without a place{', such as ' + unplaced[0] if unplaced else ''}")
    item(not loose, f"ties: {len(loose)} spares with an input on no net{', such as ' + loose[0] if loose else ''}")
    if args.all_free:
        item(not used, f"free: {len(used)} spares in use{', such as ' + used[0] if used else ''}")
    share = spare_area / cell_area if cell_area else math.inf
    item(share <= AREA_LIMIT, f"area: {spare_area:.1f} um2 of spares, {100 * share:.2f}% of the "
                              f"{cell_area:,.1f} um2 of other cells (limit {100 * AREA_LIMIT:.0f}%)")

    points = samples(rows)
    item(bool(points), f"rows: {len(points):,} points, every {X_STEP:g} um along every {ROW_STRIDE}th row line")
    for kind, _, reach in KINDS:
        worst, where = farthest(points, by_kind[kind])
        place = f" at ({where[0]:.1f}, {where[1]:.1f})" if where else ""
        item(worst <= reach, f"reach {kind}: {len(by_kind[kind])} free, farthest row point "
                             f"{worst:.1f} um{place} (limit {reach:g} um)")

    if args.map:
        with open(args.map, "w") as handle:
            handle.write("# Spare map: name, master, x and y of the lower left corner in um, orientation, state\n")
            handle.write("name,master,x_um,y_um,orient,state\n")
            for name, (master, place) in sorted(components.items()):
                if SPARE.match(unescape(name)) and place:
                    state = "free" if name in free else "used"
                    handle.write(f"{unescape(name)},{master},{place[0]:.3f},{place[1]:.3f},{place[2]},{state}\n")

    passed = all(results)
    print("SPARES PASS" if passed else "SPARES FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
