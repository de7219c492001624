"""DEF and LEF reading for the project's layout checks."""

import gzip
import re


WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class ParseError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Orientation transforms

def place_rect(rect, origin, orient, width, height):
    """Map a rectangle in a master's frame to the design's frame."""
    x1, y1, x2, y2 = rect
    ox, oy = origin
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((width - x, height - y))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        elif orient == "W":
            corners.append((height - y, x))
        elif orient == "E":
            corners.append((y, width - x))
        elif orient == "FW":
            corners.append((y, x))
        elif orient == "FE":
            corners.append((height - y, width - x))
        else:
            raise ParseError(f"unknown orientation {orient}")
    (ax, ay), (bx, by) = corners
    return (ox + min(ax, bx), oy + min(ay, by), ox + max(ax, bx), oy + max(ay, by))


def footprint(width, height, orient):
    if orient in ("W", "E", "FW", "FE"):
        return height, width
    return width, height


# LEF

class Layer:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.direction = None
        self.pitch = None
        self.width = None
        self.spacing = None
        self.spacing_table = []

    def spacing_for(self, width):
        """Spacing for a wire of this width, from the parallel-run-length table's first column."""
        spacing = self.spacing or 0.0
        for min_width, value in self.spacing_table:
            if width >= min_width - 1e-9:
                spacing = max(spacing, value)
        return spacing


class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


class Lef:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.masters = {}

    def read(self, path):
        # Property strings hold rules of their own (WIDTH, SPACING) that must not be read as the layer's
        text = re.sub(r'"[^"]*"', '""', read_text(path))
        text = re.sub(r"#[^\n]*", "", text)
        lines = iter(text.splitlines())
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                self._layer(words[1], lines)
            elif words[0] == "VIA" and len(words) >= 2:
                self._via(words[1], lines)
            elif words[0] == "MACRO" and len(words) == 2:
                self._macro(words[1], lines)

    def _layer(self, name, lines):
        layer = Layer(name, None)
        in_table = False
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                break
            key = words[0]
            if key == "TYPE":
                layer.kind = words[1]
            elif key == "DIRECTION":
                layer.direction = words[1]
            elif key == "PITCH":
                layer.pitch = float(words[1])
            elif key == "WIDTH" and not in_table:
                layer.width = float(words[1])
            elif key == "SPACING" and layer.spacing is None and len(words) >= 2:
                layer.spacing = float(words[1])
            elif key == "SPACINGTABLE":
                in_table = True
            elif in_table and key == "WIDTH":
                layer.spacing_table.append((float(words[1]), float(words[2])))
                if ";" in words:
                    in_table = False
        if name not in self.layers:
            self.layer_order.append(name)
        self.layers[name] = layer

    def _via(self, name, lines):
        shapes = []
        layer = None
        for line in lines:
            words = line.replace(";", " ").replace("(", " ").replace(")", " ").split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                break
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                x1, y1, x2, y2 = map(float, words[1:5])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        self.vias[name] = shapes

    def _macro(self, name, lines):
        master = Master(name)
        pin = None
        layer = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "END" and len(words) > 1 and words[1] == name:
                break
            if key == "CLASS" and pin is None:
                master.cls = " ".join(words[1:])
            elif key == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
                master.pins[words[1]] = pin
            elif key == "END" and pin is not None and len(words) > 1 and words[1] in master.pins:
                pin = None
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                x1, y1, x2, y2 = map(float, words[1:5])
                pin["shapes"].append((layer, (x1, y1, x2, y2)))
            elif pin is not None and key == "POLYGON":
                values = list(map(float, words[1:]))
                xs, ys = values[0::2], values[1::2]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        self.masters[name] = master

    def signal_inputs(self, master):
        return [name for name, pin in master.pins.items()
                if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]


# DEF

class Wire:
    """One metal or via shape of a net, in database units."""

    __slots__ = ("net", "layer", "rect", "kind", "special")

    def __init__(self, net, layer, rect, kind, special):
        self.net = net
        self.layer = layer
        self.rect = rect
        self.kind = kind
        self.special = special


class Def:
    def __init__(self, lef):
        self.lef = lef
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.ndr = {}
        self.sections = set()

    # statements

    def read(self, path):
        text = read_text(path)
        text = re.sub(r"#[^\n]*", "", text)
        section = None
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] in (
                    "VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES",
                    "NONDEFAULTRULES"):
                section = None
                words = words[2:]
                if not words:
                    continue
                head = words[0]
            if head in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES",
                        "NONDEFAULTRULES") and len(words) == 2 and words[1].isdigit():
                section = head
                self.sections.add(head)
                continue
            if section is None:
                self._header(words)
            elif section == "VIAS":
                self._def_via(words)
            elif section == "COMPONENTS":
                self._component(words)
            elif section == "PINS":
                self._pin(words)
            elif section == "BLOCKAGES":
                self._blockage(words)
            elif section == "NONDEFAULTRULES":
                self._nondefault(words)
            elif section in ("NETS", "SPECIALNETS"):
                self._net(words, section == "SPECIALNETS")
        if self.dbu is None or self.die is None:
            raise ParseError("no UNITS or DIEAREA statement")

    def _header(self, words):
        head = words[0]
        if head == "UNITS":
            self.dbu = int(words[3])
        elif head == "DIEAREA":
            points = [int(w) for w in words if w.lstrip("-").isdigit()]
            xs, ys = points[0::2], points[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif head == "ROW":
            _, name, site, x, y, orient = words[:6]
            count_x, count_y, step_x = 1, 1, 0
            if "DO" in words:
                at = words.index("DO")
                count_x, count_y = int(words[at + 1]), int(words[at + 3])
                if "STEP" in words:
                    step_x = int(words[words.index("STEP") + 1])
            self.rows.append({"name": name, "site": site, "x": int(x), "y": int(y),
                              "orient": orient, "count": count_x * count_y, "step": step_x})
        elif head == "TRACKS":
            axis, start, _, count, _, step = words[1:7]
            layers = words[words.index("LAYER") + 1:]
            layers = [w for w in layers if w not in ("MASK", "SAMEMASK") and not w.isdigit()]
            for layer in layers:
                self.tracks.append({"axis": axis, "start": int(start), "count": int(count),
                                    "step": int(step), "layer": layer})

    def _def_via(self, words):
        name = words[1]
        shapes = []
        options = " ".join(words[2:]).split("+")
        fields = {}
        for option in options:
            parts = option.split()
            if not parts:
                continue
            if parts[0] in ("RECT", "POLYGON"):
                layer = parts[1]
                values = [int(v) for v in parts[2:] if v not in ("(", ")") and v.lstrip("-").isdigit()]
                if parts[2:3] == ["+"]:
                    values = values[1:]
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            else:
                fields[parts[0]] = parts[1:]
        if "VIARULE" in fields:
            shapes = self._generated_via(fields)
        self.vias[name] = shapes

    @staticmethod
    def _generated_via(fields):
        cut_x, cut_y = map(int, fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = map(int, fields["CUTSPACING"])
        enclosure = list(map(int, fields["ENCLOSURE"]))
        rows, cols = map(int, fields.get("ROWCOL", ["1", "1"]))
        origin = list(map(int, fields.get("ORIGIN", ["0", "0"])))
        offset = list(map(int, fields.get("OFFSET", ["0", "0", "0", "0"])))
        array_x = cols * cut_x + (cols - 1) * space_x
        array_y = rows * cut_y + (rows - 1) * space_y
        shapes = []
        for layer, (enc_x, enc_y), (off_x, off_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            half_x = array_x // 2 + enc_x
            half_y = array_y // 2 + enc_y
            cx, cy = origin[0] + off_x, origin[1] + off_y
            shapes.append((layer, (cx - half_x, cy - half_y, cx + half_x, cy + half_y)))
        shapes.append((cut, (origin[0] - array_x // 2, origin[1] - array_y // 2,
                             origin[0] + array_x // 2, origin[1] + array_y // 2)))
        return shapes

    def _component(self, words):
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, "N"
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                status = keyword
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        self.components[name] = {"master": master, "status": status, "x": x, "y": y,
                                 "orient": orient}

    def _pin(self, words):
        name = words[1]
        pin = {"net": None, "shapes": [], "placed": None}
        layer, box = None, None
        at = 2
        while at < len(words):
            word = words[at]
            if word == "NET":
                pin["net"] = words[at + 1]
            elif word == "LAYER":
                layer = words[at + 1]
                at += 2
                if words[at] == "MASK" or words[at] == "SPACING" or words[at] == "DESIGNRULEWIDTH":
                    at += 2
                box = (int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6]))
                pin["shapes"].append([layer, box, None])
                at += 8
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                placed = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
                for shape in pin["shapes"]:
                    if shape[2] is None:
                        shape[2] = placed
            at += 1
        shapes = []
        for layer, (x1, y1, x2, y2), placed in pin["shapes"]:
            if placed is None:
                continue
            px, py, orient = placed
            # A pin's shape is given about its placement point
            corners = place_rect((x1, y1, x2, y2), (0, 0), orient, 0, 0)
            shapes.append((layer, (px + corners[0], py + corners[1], px + corners[2], py + corners[3])))
        pin["shapes"] = shapes
        self.pins[name] = pin

    def _blockage(self, words):
        if words[1] != "PLACEMENT":
            return
        values = [int(w) for w in words if w.lstrip("-").isdigit()]
        for at in range(0, len(values) - 3, 4):
            x1, y1, x2, y2 = values[at:at + 4]
            self.blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def _nondefault(self, words):
        name = words[1]
        rule = {}
        at = 2
        while at < len(words):
            if words[at] == "LAYER":
                layer = words[at + 1]
                entry = rule.setdefault(layer, {})
                at += 2
                while at < len(words) and words[at] in ("WIDTH", "SPACING", "DIAGWIDTH", "WIREEXT"):
                    entry[words[at]] = int(words[at + 1])
                    at += 2
                continue
            at += 1
        self.ndr[name] = rule

    # nets and wiring

    def _net(self, words, special):
        name = words[1]
        net = self.nets.get(name)
        if net is None:
            net = {"name": name, "connections": [], "use": None, "ndr": None, "shapes": []}
            self.nets[name] = net
        at = 2
        while at < len(words) and words[at] != "+":
            if words[at] == "(":
                net["connections"].append((words[at + 1], words[at + 2]))
                at += 4
                while at < len(words) and words[at] not in ("(", "+"):
                    at += 1
                continue
            at += 1
        options = []
        current = None
        # SHAPE, MASK and STYLE belong to the wiring statement that they follow
        for position, word in enumerate(words[at:], at):
            following = words[position + 1] if position + 1 < len(words) else ""
            if word == "+" and not (following in ("SHAPE", "MASK", "STYLE") and options
                                    and options[-1] and options[-1][0] in WIRING):
                current = []
                options.append(current)
            else:
                current.append(word)
        for option in options:
            if not option:
                continue
            key = option[0]
            if key == "USE":
                net["use"] = option[1]
            elif key == "NONDEFAULTRULE":
                net["ndr"] = option[1]
        for option in options:
            if option and option[0] in WIRING:
                self._wiring(net, option[1:], special)
            elif option and option[0] == "RECT" and special:
                layer = option[1]
                values = [int(v) for v in option[2:] if v.lstrip("-").isdigit()]
                x1, y1, x2, y2 = values[:4]
                net["shapes"].append(Wire(name, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)),
                                          "rect", True))
            elif option and option[0] == "POLYGON" and special:
                layer = option[1]
                values = [int(v) for v in option[2:] if v.lstrip("-").isdigit()]
                xs, ys = values[0::2], values[1::2]
                net["shapes"].append(Wire(name, layer, (min(xs), min(ys), max(xs), max(ys)), "rect", True))

    def layer_width(self, net, layer):
        rule = self.ndr.get(net["ndr"] or "", {})
        if layer in rule and "WIDTH" in rule[layer]:
            return rule[layer]["WIDTH"]
        lef_layer = self.lef.layers.get(layer)
        if lef_layer is None or lef_layer.width is None:
            raise ParseError(f"net {net['name']}: no width for layer {layer}")
        return round(lef_layer.width * self.dbu)

    def _wiring(self, net, words, special):
        """Walk one wiring statement and its NEW parts, adding a shape per segment, via and patch."""
        parts = [[]]
        for word in words:
            if word == "NEW":
                parts.append([])
            else:
                parts[-1].append(word)
        for part in parts:
            if not part:
                continue
            self._path(net, part, special)

    def _path(self, net, words, special):
        layer = words[0]
        at = 1
        width = None
        if special:
            width = int(words[1])
            at = 2
        else:
            width = self.layer_width(net, layer)
        point = None
        while at < len(words):
            word = words[at]
            if word == "(":
                close = words.index(")", at)
                values = words[at + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                # Regular wires run half their width past each point, special wires end flush
                default_ext = 0 if special else width // 2
                ext = int(values[2]) if len(values) > 2 and values[2] != "*" else default_ext
                new_point = (x, y)
                if point is not None and new_point != point:
                    x1, x2 = sorted((point[0], x))
                    y1, y2 = sorted((point[1], y))
                    half = width // 2
                    if y1 == y2:
                        rect = (x1 - ext, y1 - half, x2 + ext, y2 + half)
                    else:
                        rect = (x1 - half, y1 - ext, x2 + half, y2 + ext)
                    net["shapes"].append(Wire(net["name"], layer, rect, "wire", special))
                point = new_point
                at = close + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                at += 2
            elif word == "SHAPE":
                at += 2
            elif word == "TAPER":
                at += 1
            elif word == "+":
                at += 1
            elif word == "VIRTUAL":
                close = words.index(")", at)
                values = words[at + 2:close]
                point = (point[0] if values[0] == "*" else int(values[0]),
                         point[1] if values[1] == "*" else int(values[1]))
                at = close + 1
            elif word == "RECT":
                values = [int(v) for v in words[at + 2:at + 6]]
                rect = (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])
                net["shapes"].append(Wire(net["name"], layer, rect, "patch", special))
                at += 7
            else:
                via = word
                if via not in self.vias and via not in self.lef.vias:
                    raise ParseError(f"net {net['name']}: unknown via or keyword {via}")
                at += 1
                count = (1, 1, 0, 0)
                if at < len(words) and words[at] == "DO":
                    count = (int(words[at + 1]), int(words[at + 3]), int(words[at + 5]), int(words[at + 6]))
                    at += 7
                layers = self._place_via(net, via, point, count, special)
                if layer in layers:
                    others = [name for name in layers if name != layer]
                    if others:
                        layer = others[-1]
                if not special:
                    width = self.layer_width(net, layer)

    def _place_via(self, net, via, point, count, special):
        if via in self.vias:
            shapes = self.vias[via]
        else:
            shapes = [(layer, tuple(round(v * self.dbu) for v in rect)) for layer, rect in self.lef.vias[via]]
        metal = [layer for layer, _ in shapes
                 if self.lef.layers.get(layer) is not None and self.lef.layers[layer].kind == "ROUTING"]
        columns, rows, step_x, step_y = count
        for column in range(columns):
            for row in range(rows):
                ox = point[0] + column * step_x
                oy = point[1] + row * step_y
                for layer, (x1, y1, x2, y2) in shapes:
                    if layer in metal:
                        net["shapes"].append(Wire(net["name"], layer, (ox + x1, oy + y1, ox + x2, oy + y2),
                                                  "via " + via, special))
        ordered = sorted(set(metal), key=self.lef.layer_order.index)
        return ordered

    # helpers

    def instance_box(self, name):
        component = self.components[name]
        master = self.lef.masters.get(component["master"])
        if master is None:
            raise ParseError(f"instance {name}: master {component['master']} is not in the LEF")
        width, height = footprint(round(master.width * self.dbu), round(master.height * self.dbu),
                                  component["orient"])
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)
