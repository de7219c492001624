"""Nets whose wires differ between the start and the result of a metal-only ECO, from their DEFs."""

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    declared = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"^NETS (\d+) ;", line)
                if match:
                    section = "NETS"
                    declared = int(match.group(1))
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            words = text.split()
            if words[0] != "-":
                sys.exit(f"eco_wires: {path}: unread {section} line: {text.strip()[:80]}")
            nets[words[1]] = text
    if declared is None or declared != len(nets):
        sys.exit(f"eco_wires: {path}: {len(nets)} of {declared} nets read")
    return nets


def plain(name):
    """A DEF name without its escapes, as the database gives it"""
    return name.replace("\\", "")


def routing(text):
    at = text.find("+ ROUTED")
    return text[at:] if at >= 0 else ""


def layers_used(text, via_layers):
    """Metal layers of a net's wires and vias"""
    words = routing(text).split()
    used = set()
    for index, word in enumerate(words):
        if word in ("ROUTED", "NEW"):
            used.add(words[index + 1])
        elif word in via_layers:
            used.update(via_layers[word])
    return used


def read_layers(path):
    order = []
    via_layers = {}
    top = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "layer":
                order.append(words[1])
            elif words[0] == "via":
                via_layers[words[1]] = words[2:]
            elif words[0] == "top":
                top = words[1]
    return order, via_layers, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--patch-nets", help="the patch's own nets; any other net that differs fails")
    parser.add_argument("--routed", help="scratch route's DEF, whose patch nets the final DEF must equal")
    parser.add_argument("--layers", help="layer order, via layers and the top layer of the patch")
    args = parser.parse_args()
    start_nets = read_nets(args.start)
    final_nets = read_nets(args.final)
    nets = sorted(name for name in start_nets.keys() | final_nets.keys() if start_nets.get(name) != final_nets.get(name))
    patch = set()
    if args.patch_nets:
        with open(args.patch_nets) as handle:
            patch = {plain(line.strip()) for line in handle if line.strip()}
    print(f"Nets whose wires differ from the start: {len(nets)}")
    for name in nets:
        state = "new" if name not in start_nets else "gone" if name not in final_nets else "changed"
        print(f"  {name} ({state}{', patch' if plain(name) in patch else ''})")
    failed = False
    if args.patch_nets:
        held = [name for name in nets if plain(name) not in patch]
        print(f"Nets outside the patch whose wires differ: {len(held)}")
        failed = failed or bool(held)
    if args.routed:
        routed_nets = read_nets(args.routed)
        unequal = [name for name in final_nets if plain(name) in patch
                   and routing(final_nets[name]) != routing(routed_nets.get(name, ""))]
        print(f"Patch nets whose wires differ from the scratch route's: {len(unequal)}")
        for name in unequal:
            print(f"  {name}")
        failed = failed or bool(unequal)
    if args.layers:
        order, via_layers, top = read_layers(args.layers)
        print(f"Layers of the patch nets (top layer {top})")
        for name in sorted(final_nets):
            if plain(name) not in patch:
                continue
            used = sorted(layers_used(final_nets[name], via_layers), key=order.index)
            above = [layer for layer in used if order.index(layer) > order.index(top)]
            print(f"  {name}: {' '.join(used)}" + (f", above {top}: {' '.join(above)}" if above else ""))
            failed = failed or bool(above)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
