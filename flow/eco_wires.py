"""Nets whose wires differ between the start and the result of a metal-only ECO, from their DEFs, checked against the patch."""

import argparse
import re
import sys

import eco_hold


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


def shapes(text, wiring):
    """Sorted shapes of a net's regular wiring"""
    head, rule, words = eco_hold.split_statement(text)
    return sorted(shape for atom in wiring.atoms(words, rule) for shape in atom.shapes) if words else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--patch-nets", help="the patch's own nets; any other net that differs fails")
    parser.add_argument("--expected", help="the patch nets' wires as the stage put them in, which the final DEF must hold")
    parser.add_argument("--layers", help="layers and vias of the first session, with the top layer of the patch")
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
    if args.layers:
        technology = eco_hold.Technology(args.layers)
        technology.add_block_vias(read_section(args.start, "VIAS"))
        wiring = eco_hold.Wiring(technology, eco_hold.read_rules(read_section(args.start, "NONDEFAULTRULES")))
        patch_names = sorted(name for name in final_nets if plain(name) in patch)
        if args.expected:
            expected = {plain(text.split()[1]): text for text in eco_hold.statements(open(args.expected))}
            unequal = [name for name in patch_names
                       if shapes(final_nets[name], wiring) != shapes(expected.get(plain(name), "- x ;"), wiring)]
            print(f"Patch nets whose wires differ from what the stage put in: {len(unequal)}")
            for name in unequal:
                print(f"  {name}")
            failed = failed or bool(unequal)
        top = technology.top
        print(f"Patch nets' wires above {top}, in shapes: at the start, after, and whether they are the same")
        for name in patch_names:
            before = [shape for shape in shapes(start_nets.get(name, "- x ;"), wiring) if technology.above_top(shape[0])]
            after = [shape for shape in shapes(final_nets[name], wiring) if technology.above_top(shape[0])]
            same = before == after
            layers = sorted({shape[0] for shape in after}, key=technology.order.index)
            print(f"  {name}: {len(before)} {len(after)} {'same' if same else 'changed'}"
                  + (f" (kept on {' '.join(layers)})" if layers else ""))
            failed = failed or not same
    if failed:
        sys.exit(1)


def read_section(path, section):
    lines = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith(section + " "):
                inside = True
            elif line.startswith("END " + section):
                break
            elif inside:
                lines.append(line)
    return lines


if __name__ == "__main__":
    main()
