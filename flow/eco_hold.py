"""Scratch DEF for the ECO route: every net but the patch's own becomes a special net with its wires as special wires."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco_hold: {message}")


def read_layers(path):
    """Default width of each routing layer in database units, and the metal layers of each via"""
    widths = {}
    via_layers = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "layer":
                widths[words[1]] = int(words[2])
            elif words[0] == "via":
                via_layers[words[1]] = words[2:]
            elif words[0] != "top":
                fail(f"{path}: unread line {line.strip()}")
    return widths, via_layers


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


class Converter:
    def __init__(self, widths, via_layers, rules):
        self.widths = widths
        self.via_layers = via_layers
        self.rules = rules

    def other_layer(self, via, layer):
        layers = [name for name in self.via_layers.get(via, []) if name in self.widths]
        if len(layers) != 2 or layer not in layers:
            fail(f"via {via} does not join layer {layer}")
        return layers[1] if layers[0] == layer else layers[0]

    def width(self, layer, rule):
        if rule is not None:
            return self.rules[rule][layer]
        return self.widths[layer]

    def segment(self, layer, width, start, end, start_ext, end_ext):
        """A regular wire segment as one special path with flush ends"""
        (x1, y1), (x2, y2) = start, end
        if x1 == x2 and y1 == y2:
            return None
        if x1 != x2 and y1 != y2:
            fail(f"diagonal wire on {layer}")
        if x1 == x2:
            if y1 > y2:
                (y1, start_ext), (y2, end_ext) = (y2, end_ext), (y1, start_ext)
            return f"{layer} {width} ( {x1} {y1 - start_ext} ) ( {x1} {y2 + end_ext} )"
        if x1 > x2:
            (x1, start_ext), (x2, end_ext) = (x2, end_ext), (x1, start_ext)
        return f"{layer} {width} ( {x1 - start_ext} {y1} ) ( {x2 + end_ext} {y1} )"

    def rectangle(self, layer, point, box):
        """A patch as special paths; one of odd size on both sides as two that overlap"""
        x, y = point
        x1, y1, x2, y2 = x + box[0], y + box[1], x + box[2], y + box[3]
        if (y2 - y1) % 2 == 0:
            return [f"{layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )"]
        if (x2 - x1) % 2 == 0:
            return [f"{layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )"]
        return [f"{layer} {y2 - y1 - 1} ( {x1} {(y1 + y2 - 1) // 2} ) ( {x2} {(y1 + y2 - 1) // 2} )",
                f"{layer} {y2 - y1 - 1} ( {x1} {(y1 + y2 + 1) // 2} ) ( {x2} {(y1 + y2 + 1) // 2} )"]

    def convert(self, routing, rule):
        """Special paths for the words of one regular wiring, from its first layer on"""
        paths = []
        words = routing
        index = 0
        while index < len(words):
            if words[index] != "NEW" and index > 0:
                fail(f"unread routing word {words[index]}")
            if index > 0:
                index += 1
            layer = words[index]
            index += 1
            path_rule = rule
            if words[index] == "TAPER":
                path_rule = None
                index += 1
            elif words[index] in ("TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                fail(f"unread routing word {words[index]}")
            point = None
            ext = None
            while index < len(words) and words[index] != "NEW":
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    index = close + 1
                    x = point[0] if values[0] == "*" and point else int(values[0])
                    y = point[1] if values[1] == "*" and point else int(values[1])
                    width = self.width(layer, path_rule)
                    this_ext = int(values[2]) if len(values) > 2 else width // 2
                    if width % 2:
                        fail(f"odd wire width on {layer}")
                    if point is not None:
                        path = self.segment(layer, width, point, (x, y), ext, this_ext)
                        if path:
                            paths.append(path)
                    point = (x, y)
                    ext = this_ext
                elif word == "RECT":
                    box = [int(value) for value in words[index + 2:index + 6]]
                    if words[index + 1] != "(" or words[index + 6] != ")":
                        fail("unread RECT")
                    paths += self.rectangle(layer, point, box)
                    index += 7
                elif word == "MASK" or word == "VIRTUAL":
                    fail(f"unread routing word {word}")
                else:
                    paths.append(f"{layer} 0 ( {point[0]} {point[1]} ) {word}")
                    layer = self.other_layer(word, layer)
                    index += 1
        return paths

    def special(self, text):
        """A regular net's statement as a special net's"""
        words = text.split()
        if words[-1] != ";":
            words[-1] = words[-1][:-1]
            words.append(";")
        words = words[:-1]
        head = []
        rule = None
        routing = None
        index = 0
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if words[index + 1] != "ROUTED":
                    fail(f"{words[1]}: wiring of type {words[index + 1]}")
                routing = words[index + 2:]
                break
            if words[index] == "+" and words[index + 1] == "NONDEFAULTRULE":
                rule = words[index + 2]
                index += 3
                continue
            head.append(words[index])
            index += 1
        lines = ["    " + " ".join(head)]
        if routing:
            paths = self.convert(routing, rule)
            for number, path in enumerate(paths):
                lines.append(("      + ROUTED " if number == 0 else "      NEW ") + path)
        lines[-1] += " ;"
        return "\n".join(lines) + "\n"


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


def sections(lines):
    """Line numbers of the sections that the scripts use, and of their ends"""
    index = {}
    for number, line in enumerate(lines):
        for section in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
            if line.startswith(section + " "):
                index[section] = number
            elif line.startswith("END " + section):
                index["END " + section] = number
    return index


def hold(args):
    with open(args.patch_nets) as handle:
        patch = {plain(line.strip()) for line in handle if line.strip()}
    widths, via_layers = read_layers(args.layers)
    with open(args.def_file) as handle:
        lines = handle.readlines()
    index = sections(lines)
    if "NETS" not in index or "SPECIALNETS" not in index:
        fail(f"{args.def_file}: no NETS or SPECIALNETS")

    rules = {}
    if "NONDEFAULTRULES" in index:
        rules = read_rules(lines[index["NONDEFAULTRULES"] + 1:index["END NONDEFAULTRULES"]])
    if "VIAS" in index:
        name = None
        for line in lines[index["VIAS"] + 1:index["END VIAS"]]:
            words = line.split()
            if words and words[0] == "-":
                name = words[1]
                via_layers[name] = []
            for at, word in enumerate(words):
                if word == "LAYERS":
                    via_layers[name] += words[at + 1:at + 4]
                elif word == "RECT" and words[at + 1] not in via_layers[name]:
                    via_layers[name].append(words[at + 1])
    converter = Converter(widths, via_layers, rules)

    held = []
    kept = []
    for text in statements(lines[index["NETS"] + 1:index["END NETS"]]):
        name = plain(text.split()[1])
        if name in patch:
            head = re.split(r"\s\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s", text)[0]
            kept.append(head.rstrip().rstrip(";").rstrip() + " ;\n")
            patch.discard(name)
        else:
            held.append(converter.special(text))
    if patch:
        fail(f"patch nets not in the DEF: {' '.join(sorted(patch))}")

    special_count = int(lines[index["SPECIALNETS"]].split()[1])
    with open(args.out, "w") as out:
        out.writelines(lines[:index["SPECIALNETS"]])
        out.write(f"SPECIALNETS {special_count + len(held)} ;\n")
        out.writelines(lines[index["SPECIALNETS"] + 1:index["END SPECIALNETS"]])
        out.writelines(held)
        out.write("END SPECIALNETS\n")
        out.write(f"NETS {len(kept)} ;\n")
        out.writelines(kept)
        out.writelines(lines[index["END NETS"]:])
    print(f"eco_hold: {len(held)} nets held as special, {len(kept)} left to route")


def take(args):
    """The routed patch nets' statements, for the last session to copy into the database"""
    with open(args.patch_nets) as handle:
        patch = [plain(line.strip()) for line in handle if line.strip()]
    with open(args.def_file) as handle:
        lines = handle.readlines()
    index = sections(lines)
    routed = {}
    for text in statements(lines[index["NETS"] + 1:index["END NETS"]]):
        routed[plain(text.split()[1])] = text
    missing = [name for name in patch if name not in routed]
    if missing:
        fail(f"{args.def_file} lacks the patch nets {' '.join(missing)}")
    with open(args.out, "w") as out:
        for name in patch:
            out.write(routed[name])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold", help="scratch DEF with every other net held")
    hold_parser.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    hold_parser.add_argument("--layers", required=True, help="layer widths and via layers of the first session")
    hold_parser.add_argument("--patch-nets", required=True, help="file of the patch's own nets, one a line")
    hold_parser.add_argument("--out", required=True)
    take_parser = commands.add_parser("take", help="routed patch nets of the scratch DEF")
    take_parser.add_argument("--def", dest="def_file", required=True, help="routed scratch DEF")
    take_parser.add_argument("--patch-nets", required=True)
    take_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "hold":
        hold(args)
    else:
        take(args)


if __name__ == "__main__":
    main()
