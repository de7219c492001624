"""Scratch DEF for the ECO route, in which only the patch's own nets are routed, and the patch nets' wires after it."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco_hold: {message}")


def plain(name):
    """A DEF name without its escapes, as the database gives it"""
    return name.replace("\\", "")


def statements(lines):
    """Joins the lines of a DEF section into statements that end with ';'"""
    statement = []
    for line in lines:
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(statement)
            statement = []
    if statement:
        fail("a statement has no end")


def sections(lines):
    """Line numbers of the sections that the script uses, and of their ends"""
    index = {}
    for number, line in enumerate(lines):
        for section in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS"):
            if line.startswith(section + " "):
                index[section] = number
            elif line.startswith("END " + section):
                index["END " + section] = number
    return index


class Technology:
    """Layer order and widths, via shapes and the top layer of the patch, as the first session wrote them"""

    def __init__(self, path):
        self.widths = {}
        self.via_layers = {}
        self.via_boxes = {}
        self.top = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[0] == "layer":
                    self.widths[words[1]] = int(words[2])
                elif words[0] == "via":
                    self.via_layers[words[1]] = words[2:]
                    self.via_boxes[words[1]] = []
                elif words[0] == "box":
                    self.via_boxes[words[1]].append((words[2], *map(int, words[3:7])))
                elif words[0] == "top":
                    self.top = words[1]
                else:
                    fail(f"{path}: unread line {line.strip()}")
        self.order = list(self.widths)

    def above_top(self, layer):
        return layer in self.order and self.order.index(layer) > self.order.index(self.top)

    def add_block_vias(self, lines):
        """Vias of the DEF's VIAS section that are given by their shapes. Those
        given by a rule serve only the power grid, which is copied as it is."""
        name = None
        for line in lines:
            words = line.split()
            if words and words[0] == "-":
                name = words[1]
                self.via_boxes[name] = []
                self.via_layers[name] = []
            if "VIARULE" in words:
                del self.via_boxes[name]
                del self.via_layers[name]
                name = None
            if name is None:
                continue
            for at, word in enumerate(words):
                if word == "RECT":
                    layer = words[at + 1]
                    box = [int(value) for value in (words[at + 3], words[at + 4], words[at + 7], words[at + 8])]
                    self.via_boxes[name].append((layer, *box))
                    if layer in self.widths and layer not in self.via_layers[name]:
                        self.via_layers[name].append(layer)


class Atom:
    """One wire segment, via or patch of a net's regular wiring, with its shapes"""

    def __init__(self, kind, layer, text, shapes):
        self.kind = kind
        self.layer = layer
        self.text = text
        self.shapes = shapes


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class Wiring:
    def __init__(self, technology, rules):
        self.technology = technology
        self.rules = rules

    def width(self, layer, rule):
        if rule is not None:
            return self.rules[rule][layer]
        return self.technology.widths[layer]

    def other_layer(self, via, layer):
        layers = self.technology.via_layers.get(via, [])
        if len(layers) != 2 or layer not in layers:
            fail(f"via {via} does not join layer {layer}")
        return layers[1] if layers[0] == layer else layers[0]

    def atoms(self, words, rule):
        """Atoms of the routing words of one regular net, from its first layer on"""
        atoms = []
        index = 0
        while index < len(words):
            if index > 0:
                if words[index] != "NEW":
                    fail(f"unread routing word {words[index]}")
                index += 1
            layer = words[index]
            index += 1
            taper = False
            if words[index] == "TAPER":
                taper = True
                index += 1
            elif words[index] in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                fail(f"unread routing word {words[index]}")
            path_rule = None if taper else rule
            taper_word = " TAPER" if taper else ""
            point = None
            ext = None
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    index = close + 1
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    width = self.width(layer, path_rule)
                    if width % 2:
                        fail(f"odd wire width on {layer}")
                    this_ext = int(values[2]) if len(values) > 2 else width // 2
                    if point is not None and (x, y) != point:
                        atoms.append(self.segment(layer, taper_word, width, point, (x, y), ext, this_ext))
                    point = (x, y)
                    ext = this_ext
                elif word == "RECT":
                    if words[index + 1] != "(" or words[index + 6] != ")":
                        fail("unread RECT")
                    box = [int(value) for value in words[index + 2:index + 6]]
                    x, y = point
                    text = f"{layer}{taper_word} ( {x} {y} ) RECT ( {' '.join(map(str, box))} )"
                    atoms.append(Atom("rect", layer, text, [(layer, x + box[0], y + box[1], x + box[2], y + box[3])]))
                    index += 7
                elif word in ("MASK", "VIRTUAL"):
                    fail(f"unread routing word {word}")
                else:
                    if word not in self.technology.via_boxes:
                        fail(f"unknown via {word}")
                    x, y = point
                    shapes = [(name, x + x1, y + y1, x + x2, y + y2)
                              for name, x1, y1, x2, y2 in self.technology.via_boxes[word]]
                    atoms.append(Atom("via", layer, f"{layer}{taper_word} ( {x} {y} ) {word}", shapes))
                    layer = self.other_layer(word, layer)
                    index += 1
        return atoms

    def segment(self, layer, taper_word, width, start, end, start_ext, end_ext):
        (x1, y1), (x2, y2) = start, end
        if x1 != x2 and y1 != y2:
            fail(f"diagonal wire on {layer}")
        text = f"{layer}{taper_word} ( {x1} {y1} ) ( {x2} {y2} )"
        if start_ext != width // 2 or end_ext != width // 2:
            text = f"{layer}{taper_word} ( {x1} {y1} {start_ext} ) ( {x2} {y2} {end_ext} )"
        half = width // 2
        if x1 == x2:
            if y1 > y2:
                (y1, start_ext), (y2, end_ext) = (y2, end_ext), (y1, start_ext)
            box = (layer, x1 - half, y1 - start_ext, x1 + half, y2 + end_ext)
        else:
            if x1 > x2:
                (x1, start_ext), (x2, end_ext) = (x2, end_ext), (x1, start_ext)
            box = (layer, x1 - start_ext, y1 - half, x2 + end_ext, y1 + half)
        return Atom("segment", layer, text, [box])


def box_paths(layer, x1, y1, x2, y2):
    """A box as a special path with flush ends along its longer side, or as two that overlap where both sides are odd"""
    width, height = x2 - x1, y2 - y1
    if height % 2 == 0 and (width >= height or width % 2):
        return [f"{layer} {height} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )"]
    if width % 2 == 0:
        return [f"{layer} {width} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )"]
    return [f"{layer} {height - 1} ( {x1} {(y1 + y2 - 1) // 2} ) ( {x2} {(y1 + y2 - 1) // 2} )",
            f"{layer} {height - 1} ( {x1} {(y1 + y2 + 1) // 2} ) ( {x2} {(y1 + y2 + 1) // 2} )"]


def special_paths(atoms):
    paths = []
    for atom in atoms:
        if atom.kind == "via":
            words = [word for word in atom.text.split() if word != "TAPER"]
            paths.append(f"{words[0]} 0 {' '.join(words[1:])}")
        else:
            paths += box_paths(*atom.shapes[0])
    return paths


def split_statement(text):
    """Head words, non-default rule and routing words of a regular net's statement"""
    words = text.split()
    if words[-1] != ";":
        words[-1] = words[-1][:-1]
        words.append(";")
    words = words[:-1]
    head = []
    rule = None
    index = 0
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            if words[index + 1] != "ROUTED":
                fail(f"{words[1]}: wiring of type {words[index + 1]}")
            return head, rule, words[index + 2:]
        if words[index] == "+" and words[index + 1] == "NONDEFAULTRULE":
            rule = words[index + 2]
            index += 3
            continue
        head.append(words[index])
        index += 1
    return head, rule, []


def special_statement(head, paths):
    lines = ["    " + " ".join(head)]
    for number, path in enumerate(paths):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + path)
    return "\n".join(lines) + " ;\n"


def read_rules(lines):
    rules = {}
    name = None
    for line in lines:
        words = line.split()
        if words and words[0] == "-":
            name = words[1]
            rules[name] = {}
        elif len(words) >= 5 and words[0] == "+" and words[1] == "LAYER" and words[3] == "WIDTH":
            rules[name][words[2]] = int(words[4])
    return rules


def read_pins(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            words = [word.strip("{}") for word in line.split()]
            net, state, layer = plain(words[1]), words[2], words[3]
            box = tuple(map(int, words[4:8]))
            pins.setdefault(net, []).append({"state": state, "layer": layer, "box": box, "name": words[8]})
    return pins


def on_pin(atom, pin):
    return any(shape[0] == pin["layer"] and touch(shape[1:], pin["box"]) for shape in atom.shapes)


def joined(first, second):
    return any(a[0] == b[0] and touch(a[1:], b[1:]) for a in first.shapes for b in second.shapes)


class Patch:
    """What a patch net keeps of its wires, and what is left to route"""

    def __init__(self, name, atoms, pins, technology):
        self.name = name
        kept_pins = [pin for pin in pins if pin["state"] == "kept"]
        self.kept_pins = kept_pins
        lost_pins = [pin for pin in pins if pin["state"] == "lost"]
        self.new_pins = [pin for pin in pins if pin["state"] == "new"]
        held = [any(technology.above_top(shape[0]) for shape in atom.shapes) for atom in atoms]
        neighbours = [set() for _ in atoms]
        for first in range(len(atoms)):
            for second in range(first + 1, len(atoms)):
                if joined(atoms[first], atoms[second]):
                    neighbours[first].add(second)
                    neighbours[second].add(first)

        # Patches take no part in the wire's shape as a graph. Each goes or
        # stays with the segments and vias that it lies on.
        core = {index for index, atom in enumerate(atoms) if atom.kind != "rect"}
        patches = set(range(len(atoms))) - core
        on_kept = [any(on_pin(atom, pin) for pin in kept_pins) for atom in atoms]

        # Wire on a pin that left the net goes, and then each part of the wire
        # that hangs on the rest by one atom, meets what went and reaches no
        # kept pin, down to the held layers
        gone = set()
        for index, atom in enumerate(atoms):
            if any(on_pin(atom, pin) for pin in lost_pins):
                if held[index]:
                    fail(f"{name}: a held wire lies on a pin that leaves the net")
                gone.add(index)
        gone |= hanging(core - gone, neighbours, gone, lambda index: held[index] or on_kept[index])
        gone |= {index for index in patches if index not in gone and neighbours[index] & core
                 and neighbours[index] & core <= gone}
        alive = set(range(len(atoms))) - gone
        self.held = any(held[index] for index in alive)
        self.anew = False
        self.cut_low = any(neighbours[index] & gone for index in core & alive if not held[index])

        # The part of the kept wire that now leads nowhere: held wire and what
        # joins it to the rest. The router reports its ends, and the joint
        # where it meets the rest, as dead ends.
        stub = hanging(core & alive, neighbours, gone, lambda index: on_kept[index])
        stub |= {index for index in patches & alive if neighbours[index] & core
                 and neighbours[index] & core <= stub | gone}
        joints = {other for index in stub for other in neighbours[index] if other in alive and other not in stub}
        self.stub_shapes = [shape for index in sorted(stub | joints) for shape in atoms[index].shapes]
        self.stub_length = {}
        for index in stub:
            if atoms[index].kind == "segment":
                layer, x1, y1, x2, y2 = atoms[index].shapes[0]
                self.stub_length[layer] = self.stub_length.get(layer, 0) + max(x2 - x1, y2 - y1)
        self.removed = len(atoms) - len(alive)

        # Pieces of the wire that stay
        pieces = []
        left = set(alive)
        while left:
            piece = {left.pop()}
            queue = list(piece)
            while queue:
                for other in neighbours[queue.pop()] & left:
                    left.discard(other)
                    piece.add(other)
                    queue.append(other)
            pieces.append(sorted(piece))
        self.anchors = [[atoms[index] for index in piece] for piece in pieces if any(on_kept[index] for index in piece)]
        self.loose = [[atoms[index] for index in piece] for piece in pieces if not any(on_kept[index] for index in piece)]
        self.kept = [atoms[index] for index in sorted(alive)]
        self.open_pins = [pin for pin in kept_pins if not any(on_pin(atoms[index], pin) for index in alive)]

    def terminals(self):
        return len(self.anchors) + len(self.new_pins) + len(self.open_pins)


def hanging(nodes, neighbours, gone, keep):
    """Nodes that hang by one node on the rest, reach what is gone, and hold
    none that keep() marks, found block by block from what is gone"""
    found = set()
    reached = set(gone)
    while True:
        rest = nodes - found
        blocks, cuts = biconnected(sorted(rest), {node: neighbours[node] & rest for node in rest})
        loose = set()
        for block in blocks:
            if len(block & cuts) > 1:
                continue
            inner = block - cuts
            if inner and not any(keep(node) for node in inner) and any(neighbours[node] & reached for node in inner):
                loose |= inner
        if not loose:
            return found
        found |= loose
        reached |= loose


def biconnected(nodes, neighbours):
    """Biconnected blocks of a graph, each a set of nodes, and its cut nodes"""
    order = {}
    low = {}
    blocks = []
    cuts = set()
    for root in nodes:
        if root in order:
            continue
        order[root] = low[root] = len(order)
        if not neighbours[root]:
            blocks.append({root})
            continue
        children = 0
        stack = [(root, None, iter(sorted(neighbours[root])))]
        edges = []
        while stack:
            node, parent, others = stack[-1]
            descended = False
            for other in others:
                if other == parent:
                    continue
                if other not in order:
                    order[other] = low[other] = len(order)
                    edges.append((node, other))
                    stack.append((other, node, iter(sorted(neighbours[other]))))
                    descended = True
                    break
                if order[other] < order[node]:
                    low[node] = min(low[node], order[other])
                    edges.append((node, other))
            if descended:
                continue
            stack.pop()
            if parent is None:
                continue
            low[parent] = min(low[parent], low[node])
            if low[node] >= order[parent]:
                block = set()
                while True:
                    edge = edges.pop()
                    block.update(edge)
                    if edge == (parent, node):
                        break
                blocks.append(block)
                if parent == root:
                    children += 1
                else:
                    cuts.add(parent)
        if children > 1:
            cuts.add(root)
    return blocks, cuts


def connection(name):
    """A DEF connection to a pin given as INSTANCE/PIN, or to a port"""
    if "/" not in name:
        return f"( PIN {name} )"
    instance, terminal = plain(name).rsplit("/", 1)
    instance = re.sub(r"([][])", r"\\\1", instance)
    return f"( {instance} {terminal} )"


def choose_tap(piece, points, technology):
    """The segment of a kept piece that the new wire joins: on the patch's
    layers, long enough to take a via clear of its ends, and nearest the pins"""
    best = None
    for atom in piece:
        if atom.kind != "segment":
            continue
        layer, x1, y1, x2, y2 = atom.shapes[0]
        rank = technology.order.index(layer)
        if rank < 1 or technology.above_top(layer):
            continue
        length = max(x2 - x1, y2 - y1)
        width = min(x2 - x1, y2 - y1)
        middle = ((x1 + x2) / 2, (y1 + y2) / 2)
        distance = min((abs(middle[0] - x) + abs(middle[1] - y) for x, y in points), default=0)
        score = (length < 8 * width, distance, -length)
        if best is None or score < best[0]:
            best = (score, atom)
    return best[1] if best else None


def hold(args):
    with open(args.patch_nets) as handle:
        patch_names = [plain(line.strip()) for line in handle if line.strip()]
    technology = Technology(args.layers)
    pins = read_pins(args.pins)
    with open(args.def_file) as handle:
        lines = handle.readlines()
    index = sections(lines)
    for section in ("PINS", "SPECIALNETS", "NETS"):
        if section not in index:
            fail(f"{args.def_file}: no {section}")
    rules = {}
    if "NONDEFAULTRULES" in index:
        rules = read_rules(lines[index["NONDEFAULTRULES"] + 1:index["END NONDEFAULTRULES"]])
    if "VIAS" in index:
        technology.add_block_vias(lines[index["VIAS"] + 1:index["END VIAS"]])
    wiring = Wiring(technology, rules)

    held = []
    owners = []
    stubs = []
    routed = []
    anchors = []
    kept = []
    summary = []
    found = set()
    for text in statements(lines[index["NETS"] + 1:index["END NETS"]]):
        head, rule, words = split_statement(text)
        name = plain(head[1])
        atoms = wiring.atoms(words, rule) if words else []
        if name not in patch_names:
            held.append(special_statement(head, special_paths(atoms)))
            continue
        found.add(name)
        patch = Patch(name, atoms, pins.get(name, []), technology)

        # Where the wire that went was cut off below the held layers, the
        # kept wire can end in a dead end there. A net with nothing to hold is
        # then routed anew as a whole.
        if patch.cut_low and not patch.held:
            patch = Patch(name, [], pins.get(name, []), technology)
            patch.anew = True
        kept.append(f"- {head[1]} + ROUTED " + "\n  NEW ".join(atom.text for atom in patch.kept) + " ;\n"
                    if patch.kept else f"- {head[1]} ;\n")
        summary.append(f"{name} atoms={len(atoms)} {'routed_anew ' if patch.anew else ''}"
                       f"removed={patch.removed} kept={len(patch.kept)} "
                       f"anchors={len(patch.anchors)} loose={len(patch.loose)} "
                       f"new_pins={len(patch.new_pins)} open_pins={len(patch.open_pins)}"
                       + "".join(f" stub_{layer}_dbu={length}" for layer, length in sorted(patch.stub_length.items())))
        for shape in patch.stub_shapes:
            stubs.append(f"{name} {' '.join(map(str, shape))}\n")
        for number, piece in enumerate(patch.loose):
            held.append(special_statement(["-", f"eco_loose_{len(held)}_{number}", "+", "USE", "SIGNAL"],
                                          special_paths(piece)))
        if patch.terminals() <= 1:
            held.append(special_statement(head, special_paths(patch.kept)))
            continue

        # One segment of each kept piece, on the patch's layers and near its
        # new pins, becomes a pin of the net, which the router joins. The rest
        # of the piece is held as a special net: a pin whose shapes lie on
        # several layers counts, without its cuts, as as many pieces that the
        # router would all join anew.
        connections = []
        for pin in patch.new_pins + patch.open_pins:
            connections.append(connection(pin["name"]))
        points = [((pin["box"][0] + pin["box"][2]) / 2, (pin["box"][1] + pin["box"][3]) / 2)
                  for pin in patch.new_pins + patch.open_pins]
        for piece in patch.anchors:
            tap = choose_tap(piece, points, technology)
            if tap is None:
                fail(f"{name}: a kept piece of wire has no segment between M2 and {technology.top} to join")
            pin_name = f"eco_tap_{len(anchors)}"
            connections.append(f"( PIN {pin_name} )")
            layer, x1, y1, x2, y2 = tap.shapes[0]
            anchors.append(f"    - {pin_name} + NET {head[1]} + DIRECTION INOUT + USE SIGNAL\n      + PORT\n"
                           f"        + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )\n        + FIXED ( 0 0 ) N ;\n")
            rest = [atom for atom in piece if atom is not tap]
            if rest:
                kept_name = f"eco_kept_{len(held)}"
                owners.append(f"{kept_name} {name}\n")
                touched = []
                for pin in patch.kept_pins:
                    if "/" in pin["name"] and any(on_pin(atom, pin) for atom in rest):
                        touched.append(connection(pin["name"]))
                held.append(special_statement(["-", kept_name, *touched, "+", "USE", "SIGNAL"], special_paths(rest)))
        routed.append(f"    - {head[1]} {' '.join(connections)}" + (f" + NONDEFAULTRULE {rule}" if rule else "")
                      + " + USE SIGNAL ;\n")
    missing = [name for name in patch_names if name not in found]
    if missing:
        fail(f"patch nets not in the DEF: {' '.join(missing)}")

    pin_count = int(lines[index["PINS"]].split()[1])
    special_count = int(lines[index["SPECIALNETS"]].split()[1])
    with open(args.out, "w") as out:
        out.writelines(lines[:index["PINS"]])
        out.write(f"PINS {pin_count + len(anchors)} ;\n")
        out.writelines(lines[index["PINS"] + 1:index["END PINS"]])
        out.writelines(anchors)
        out.writelines(lines[index["END PINS"]:index["SPECIALNETS"]])
        out.write(f"SPECIALNETS {special_count + len(held)} ;\n")
        out.writelines(lines[index["SPECIALNETS"] + 1:index["END SPECIALNETS"]])
        out.writelines(held)
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(routed)} ;\n")
        out.writelines(routed)
        out.writelines(lines[index["END NETS"]:])
    with open(args.kept, "w") as out:
        out.writelines(kept)
    with open(args.summary, "w") as out:
        out.write("\n".join(summary) + "\n")
    with open(args.owners, "w") as out:
        out.writelines(owners)
    with open(args.held_shapes, "w") as out:
        out.writelines(stubs)
    print(f"eco_hold: {len(held)} nets held as special, {len(routed)} left to route, {len(anchors)} kept wire pieces")
    print("\n".join(summary))


def take(args):
    """The patch nets' wires: what each kept, and what the scratch route added.
    The router draws over the segment that it joins, and those drawings are
    dropped, since the kept segment already covers them."""
    technology = Technology(args.layers)
    with open(args.def_file) as handle:
        lines = handle.readlines()
    index = sections(lines)
    if "VIAS" in index:
        technology.add_block_vias(lines[index["VIAS"] + 1:index["END VIAS"]])
    rules = {}
    if "NONDEFAULTRULES" in index:
        rules = read_rules(lines[index["NONDEFAULTRULES"] + 1:index["END NONDEFAULTRULES"]])
    wiring = Wiring(technology, rules)
    with open(args.kept) as handle:
        kept = {plain(text.split()[1]): text for text in statements(handle)}
    routed = {}
    for text in statements(lines[index["NETS"] + 1:index["END NETS"]]):
        routed[plain(text.split()[1])] = text
    with open(args.out, "w") as out:
        for name, text in kept.items():
            head, rule, words = split_statement(text)
            paths = [atom.text for atom in wiring.atoms(words, rule)] if words else []
            kept_shapes = [shape for atom in wiring.atoms(words, rule) for shape in atom.shapes] if words else []
            if name in routed:
                routed_head, routed_rule, routed_words = split_statement(routed[name])
                if not routed_words:
                    fail(f"the scratch route left {name} without wires")
                for atom in wiring.atoms(routed_words, routed_rule):
                    covered = all(any(shape[0] == other[0] and other[1] <= shape[1] and other[2] <= shape[2]
                                      and shape[3] <= other[3] and shape[4] <= other[4] for other in kept_shapes)
                                  for shape in atom.shapes)
                    if not covered:
                        paths.append(atom.text)
            out.write(f"- {head[1]} + ROUTED " + "\n  NEW ".join(paths) + " ;\n" if paths else f"- {head[1]} ;\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="scratch DEF with every other net held")
    hold_parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    hold_parser.add_argument("--layers", required=True, help="layers and via shapes of the first session")
    hold_parser.add_argument("--pins", required=True, help="pins of the patch nets, kept, new or lost")
    hold_parser.add_argument("--patch-nets", required=True, help="file of the patch's own nets, one a line")
    hold_parser.add_argument("--out", required=True)
    hold_parser.add_argument("--kept", required=True, help="the wires that each patch net keeps")
    hold_parser.add_argument("--summary", required=True)
    hold_parser.add_argument("--owners", required=True, help="the patch net of each special net that holds kept wire")
    hold_parser.add_argument("--held-shapes", required=True, help="shapes of kept wire that now leads nowhere")
    take_parser = commands.add_parser("take", help="wires of the patch nets after the scratch route")
    take_parser.add_argument("--def", dest="def_file", required=True, help="routed scratch DEF")
    take_parser.add_argument("--kept", required=True)
    take_parser.add_argument("--layers", required=True)
    take_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "hold":
        hold(args)
    else:
        take(args)


if __name__ == "__main__":
    main()
