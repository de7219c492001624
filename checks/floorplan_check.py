#!/usr/bin/env python3
"""Floorplan and scan targets of rpb, held against a placed DEF."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import settings  # noqa: E402
from floorplan import lef_sizes  # noqa: E402

ORIENT_MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
# Edge of the kit's macro pins, the left one in N
PIN_EDGE = {"N": "left", "FN": "right", "S": "right", "FS": "left"}


def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return None
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = int(units.group(1)) if units else 1000
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups()) if die else None

    components = {}
    for statement in statements(text, "COMPONENTS") or []:
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS") or []:
        name = unescape(statement.split()[1])
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            box = (x + int(layer.group(2)), y + int(layer.group(3)), x + int(layer.group(4)), y + int(layer.group(5)))
            pins[name] = {"layer": layer.group(1), "box": box, "net": unescape(net.group(1)) if net else name}
        else:
            pins[name] = {"layer": None, "box": None, "net": unescape(net.group(1)) if net else name}
    design["pins"] = pins

    nets = {}
    for statement in statements(text, "NETS") or []:
        name = unescape(statement.split()[1])
        head = statement.split("+")[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
        nets[name] = {"connections": connections, "layers": layers}
    design["nets"] = nets

    special = []
    for statement in statements(text, "SPECIALNETS") or []:
        for layer, width, x1, y1, rest in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)([^\n]*)", statement):
            second = re.match(r"\s*\(\s*(\S+)\s+(\S+)", rest)
            x2, y2 = x1, y1
            if second:
                x2 = x1 if second.group(1) == "*" else second.group(1)
                y2 = y1 if second.group(2) == "*" else second.group(2)
            x1, y1, x2, y2, half = int(x1), int(y1), int(x2), int(y2), int(width) // 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            special.append((layer, box, bool(second)))
    design["special"] = special

    design["tracks"] = [(axis, int(start), int(count), int(step), layer) for axis, start, count, step, layer in
                        re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M)]
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S)
    design["blockages"] = re.findall(
        r"-\s*(LAYER\s+\S+|PLACEMENT)[^;]*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
        section.group(0) if section else "")
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:20s} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True, help="outline.json of the floorplan stage")
    args = parser.parse_args()

    config = settings.read("kit", "floorplan", "power", "rules", "place", "route")
    report = Report()
    try:
        design = read_def(args.def_file)
        outline = json.loads(Path(args.outline).read_text())
    except (OSError, ValueError, AttributeError) as error:
        report.item("inputs", False, f"cannot read: {error}")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    dbu = design["dbu"]
    macros = settings.words(config["kit_macros"])
    lefs = settings.words(config["kit_cell_lefs"]) + [f"{config['kit_macro_lef_dir']}/{name}.lef" for name in macros]
    sizes, site = lef_sizes([config["kit_tech_lef"]] + lefs)
    die_w, die_h = (value * dbu for value in outline["die_um"])
    notch = tuple(round(value * dbu) for value in outline["notch_um"])
    components = design["components"]

    def box_of(name):
        entry = components[name]
        width, height = sizes[entry["master"]]
        x, y, orient = entry["place"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width * dbu), y + round(height * dbu))

    # Utilization on the L
    unplaced = [name for name, entry in components.items() if entry["place"] is None]
    missing = sorted({entry["master"] for entry in components.values() if entry["master"] not in sizes})
    if missing or unplaced or design["die"] is None:
        report.item("utilization", False, f"cannot measure: {len(unplaced)} unplaced, masters without LEF {missing[:3]}")
    else:
        die = design["die"]
        notch_area = (notch[2] - notch[0]) * (notch[3] - notch[1])
        l_area = ((die[2] - die[0]) * (die[3] - die[1]) - notch_area) / dbu ** 2
        used = 0.0
        for entry in components.values():
            if entry["master"].startswith("TAPCELL"):
                continue
            width, height = sizes[entry["master"]]
            used += width * height
        target = float(config["fp_utilization"])
        tolerance = float(config["fp_utilization_tolerance"])
        value = used / l_area
        report.item("utilization", abs(value - target) <= tolerance,
                    f"{100 * value:.1f}% of the L ({l_area:.0f} um2), target {100 * target:.0f} +- {100 * tolerance:.0f}")

    # Keep-outs: the notch and the macro halos
    halo = round(float(config["macro_halo"]) * dbu)
    macro_boxes = {}
    intruders = []
    halo_hits = []
    for name, entry in components.items():
        if entry["place"] is None or entry["master"] not in sizes:
            continue
        box = box_of(name)
        if overlaps(box, notch):
            intruders.append(name)
        if entry["master"] in macros:
            macro_boxes[name] = box
    for name, entry in components.items():
        if entry["place"] is None or entry["master"] in macros or entry["master"] not in sizes:
            continue
        box = box_of(name)
        for macro_box in macro_boxes.values():
            grown = (macro_box[0] - halo, macro_box[1] - halo, macro_box[2] + halo, macro_box[3] + halo)
            if overlaps(box, grown):
                halo_hits.append(name)
                break
    wires_in_notch = sum(1 for layer, box, _ in design["special"] if overlaps(box, notch))
    wires_in_notch += sum(1 for pin in design["pins"].values() if pin["box"] and overlaps(pin["box"], notch))
    report.item("notch", not intruders and wires_in_notch == 0,
                f"{len(intruders)} instances and {wires_in_notch} shapes inside {[v / dbu for v in notch]}")
    blocked = {kind.split()[-1] for kind, *box in design["blockages"]
               if tuple(int(value) for value in box) == notch}
    routing_layers = {f"M{index}" for index in range(1, 10)}
    report.item("notch blockage", "PLACEMENT" in blocked and routing_layers <= blocked,
                f"placement and routing blockages over the notch on {sorted(blocked)}")
    report.item("macro halos", not halo_hits and len(macro_boxes) == 22,
                f"{len(macro_boxes)} macros, {len(halo_hits)} cells within {halo / dbu} um of one")

    # Pin sides per prefix
    edges = settings.pairs(config["pin_edges"])
    slack = round(1.0 * dbu)
    wrong = []
    for name, pin in design["pins"].items():
        prefix = next((prefix for prefix in edges if name.startswith(prefix)), None)
        box = pin["box"]
        if prefix is None or box is None:
            wrong.append(name)
            continue
        edge = edges[prefix]
        if edge == "left":
            ok = box[0] <= slack
        elif edge == "bottom":
            ok = box[1] <= slack
        elif edge == "notch_horizontal":
            ok = abs(box[3] - notch[1]) <= slack and box[0] >= notch[0] and box[2] <= notch[2]
        elif edge == "notch_vertical":
            ok = abs(box[2] - notch[0]) <= slack and box[1] >= notch[1] and box[3] <= notch[3]
        else:
            ok = False
        if not ok:
            wrong.append(name)
    report.item("pin sides", not wrong and design["pins"],
                f"{len(design['pins'])} signal pins, {len(wrong)} off their edge {wrong[:4]}")

    # Bank pairs mirrored, pin edges facing a common channel, in their legs
    banks = defaultdict(dict)
    for name, entry in components.items():
        match = re.search(r"g_bank\[(\d+)\]\.g_half\[(\d+)\]", name)
        if match and entry["master"] == "fakeram7_256x256" and entry["place"]:
            banks[int(match.group(1))][int(match.group(2))] = name
    faults = []
    for bank in range(8):
        halves = banks.get(bank, {})
        if len(halves) != 2:
            faults.append(f"bank {bank} has {len(halves)} halves")
            continue
        first, second = (components[halves[index]]["place"] for index in (0, 1))
        boxes = [box_of(halves[0]), box_of(halves[1])]
        left, right = sorted(range(2), key=lambda index: boxes[index][0])
        orients = (first[2], second[2])
        if ORIENT_MIRRORED.get(orients[0]) != orients[1]:
            faults.append(f"bank {bank} not mirrored {orients}")
        elif PIN_EDGE[orients[left]] != "right" or PIN_EDGE[orients[right]] != "left":
            faults.append(f"bank {bank} pins face away from the channel")
        if boxes[left][1] != boxes[right][1] or boxes[right][0] - boxes[left][2] < 2 * halo:
            faults.append(f"bank {bank} halves not side by side over a channel")
        centre_x = (boxes[left][0] + boxes[right][2]) / 2
        centre_y = (boxes[left][1] + boxes[left][3]) / 2
        if bank <= 3:
            leg = centre_x > notch[0] and centre_y < notch[1]
        elif bank <= 6:
            leg = centre_x < notch[0] and centre_y > notch[1]
        else:
            leg = centre_x < notch[0] and centre_y < notch[1]
        if not leg:
            faults.append(f"bank {bank} outside its leg")
    report.item("macro orientation", not faults, "8 banks mirrored in pairs facing their channels, in their legs"
                if not faults else "; ".join(faults[:4]))

    # Scan chains, traced from scan_in through buffers and lockup latches
    nets = design["nets"]
    outputs = {}
    for net_name, net in nets.items():
        for inst, pin in net["connections"]:
            outputs[(inst, pin)] = net_name
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}
    net_ports = defaultdict(list)
    for name, net in port_net.items():
        net_ports[net].append(name)

    def master_of(inst):
        return components.get(inst, {}).get("master", "")

    def next_element(net_name, seen):
        frontier = [net_name]
        found = []
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, {"connections": []})["connections"]:
                master = master_of(inst)
                if pin == "SI":
                    found.append(("flop", inst))
                elif inst.startswith("scan_lockup") and pin == "D":
                    found.append(("lockup", inst))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    frontier.append(outputs.get((inst, "Y"), ""))
            for port in net_ports.get(current, []):
                if port.startswith(config["scan_out_port"]):
                    found.append(("port", port))
        return found

    chains = []
    chain_faults = []
    count = int(config["scan_chains"])
    for index in range(count):
        port = f"{config['scan_in_port']}[{index}]"
        if port not in port_net:
            chain_faults.append(f"no port {port}")
            continue
        net_name = port_net[port]
        members = []
        seen = set()
        end = None
        for _ in range(200000):
            found = next_element(net_name, seen)
            if len(found) != 1:
                chain_faults.append(f"chain {index} forks or stops after {len(members)} flops")
                break
            kind, name = found[0]
            if kind == "port":
                end = name
                break
            if kind == "flop":
                members.append(name)
                net_name = outputs.get((name, "QN"), "")
            else:
                net_name = outputs.get((name, "Q"), "")
        if end is None:
            continue
        if end != f"{config['scan_out_port']}[{index}]":
            chain_faults.append(f"chain {index} ends on {end}")
        if members and config["scan_first_stage"] in members[-1]:
            chain_faults.append(f"chain {index} ends on {members[-1]}")
        chains.append(len(members))
    # Spare flops (spare_<cluster>_dff_<n>) have their scan pins tied and join no chain
    scan_flops = sum(1 for name, entry in components.items()
                     if entry["master"].startswith("SDF") and not re.match(r"spare_\d+_", name))
    if sum(chains) != scan_flops:
        chain_faults.append(f"{scan_flops - sum(chains)} of {scan_flops} scan flops in no chain")
    if len(chains) == count and min(chains) > 0:
        spread = (max(chains) - min(chains)) / max(chains)
        balanced = spread <= float(config["scan_balance_pct"]) / 100
        detail = f"{count} chains of {min(chains)} to {max(chains)} flops ({100 * spread:.1f}% apart)"
    else:
        balanced = False
        detail = f"{len(chains)} of {count} chains traced"
    report.item("scan chains", balanced and not chain_faults, detail if not chain_faults
                else detail + "; " + "; ".join(chain_faults[:3]))

    # Routing layers: signals on M1 to M7 in the settings and in the DEF
    top = config["route_top_signal_layer"]
    top_index = int(top[1:])
    layers_set = config["route_signal_layers"].split("-")
    high_wires = [name for name, net in nets.items() if any(int(layer[1:]) > top_index for layer in net["layers"]
                                                           if re.match(r"M\d$", layer))]
    high_pins = [name for name, pin in design["pins"].items() if pin["layer"] and int(pin["layer"][1:]) > top_index]
    settings_ok = top == "M7" and int(layers_set[-1][1:]) <= top_index
    report.item("routing layers", settings_ok and not high_wires and not high_pins,
                f"signal layers {config['route_signal_layers']}, {len(high_wires)} nets and {len(high_pins)} pins above {top}")

    # Reserved tracks on M6 and M7: out of the grid, and no power shape on them
    every = int(config["rules_reserved_every"])
    phase = int(config["rules_reserved_phase"])
    kit = {}
    for line in Path(config["kit_tracks"]).read_text().splitlines():
        words = line.split()
        if len(words) > 2 and words[0] == "make_tracks":
            kit[words[1]] = dict(zip(words[2::2], words[3::2]))
    track_faults = []
    for layer in settings.words(config["rules_reserved_layers"]):
        axis = "Y" if layer == "M6" else "X"
        origin = round(float(kit[layer][f"-{axis.lower()}_offset"]) * dbu)
        pitch = round(float(kit[layer][f"-{axis.lower()}_pitch"]) * dbu)
        grid = [entry for entry in design["tracks"] if entry[4] == layer and entry[0] == axis]
        for _, start, tracks, step, _ in grid:
            offsets = {((start + k * step - origin) // pitch) % every for k in range(min(tracks, every))}
            if phase in offsets or (start - origin) % pitch:
                track_faults.append(f"{layer} grid holds reserved tracks")
        if not grid:
            track_faults.append(f"{layer} has no track grid")
        half = round(0.016 * dbu)
        for shape_layer, box, _ in design["special"]:
            if shape_layer != layer:
                continue
            low, high = (box[1], box[3]) if axis == "Y" else (box[0], box[2])
            first = (low - half - origin) // pitch
            for k in range(first, (high + half - origin) // pitch + 1):
                centre = origin + k * pitch
                if k % every == phase and low < centre + half and high > centre - half:
                    track_faults.append(f"power on reserved {layer} track at {centre / dbu:.3f}")
                    break
    report.item("reserved tracks", not track_faults,
                "every fourth M6 and M7 track is out of the grid and clear of power"
                if not track_faults else "; ".join(sorted(set(track_faults))[:4]))

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
