#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import time

PARTITION_MASTER = "rpe_part"
SUPPLIES = ("VDD", "VSS")
BIN = 2000                # dbu, side of a search bin
LISTED = 12               # faults listed of each kind

# Orientation as (a, b, c, d): x' = a x + b y, y' = c x + d y. The rows and the partitions
# use these four only.
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1)}
NAMES = {value: name for name, value in ORIENTS.items()}


class FlatError(Exception):
    pass


def compose(outer, inner):
    a, b, c, d = ORIENTS[outer]
    e, f, g, h = ORIENTS[inner]
    return NAMES[(a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)]


def orient_of(name, where):
    if name not in ORIENTS:
        raise FlatError("%s: orientation %s is not handled" % (where, name))
    return name


class Placement:
    """Partition coordinates to top coordinates for one placed instance."""

    def __init__(self, name, origin, orient, size):
        self.name = name
        self.orient = orient
        self.a, self.b, self.c, self.d = ORIENTS[orient]
        xs = [self.a * x + self.b * y for x, y in ((0, 0), (size[0], size[1]))]
        ys = [self.c * x + self.d * y for x, y in ((0, 0), (size[0], size[1]))]
        self.dx = origin[0] - min(xs)
        self.dy = origin[1] - min(ys)
        self.outline = (origin[0], origin[1], origin[0] + size[0], origin[1] + size[1])

    def point(self, x, y):
        return self.a * x + self.b * y + self.dx, self.c * x + self.d * y + self.dy

    def box(self, box):
        x1, y1 = self.point(box[0], box[1])
        x2, y2 = self.point(box[2], box[3])
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)

    def offsets(self, box):
        x1, y1 = self.a * box[0] + self.b * box[1], self.c * box[0] + self.d * box[1]
        x2, y2 = self.a * box[2] + self.b * box[3], self.c * box[2] + self.d * box[3]
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def plain(name):
    """A DEF or Verilog name as the netlist means it."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# LEF
class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.widths = {}
        self.vias = {}
        self.units = 1000
        self.pin_bits = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        if not os.path.isfile(path):
            raise FlatError("missing LEF " + path)
        macro = layer = via = pin = None
        via_layer = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "DATABASE" and len(words) > 2:
                self.units = int(float(words[2]))
            elif key == "LAYER" and macro is None and via is None and len(words) == 2:
                layer = words[1]
            elif key == "WIDTH" and layer and macro is None and via is None:
                self.widths.setdefault(layer, round(float(words[1]) * self.units))
            elif key == "VIA" and len(words) >= 2 and macro is None:
                via = words[1]
                self.vias[via] = []
            elif via is not None and key == "LAYER":
                via_layer = words[1]
            elif via is not None and key == "RECT":
                box = [round(float(value) * self.units) for value in words[1:5]]
                self.vias[via].append((via_layer, tuple(box)))
            elif via is not None and key == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif key == "MACRO":
                macro = words[1]
                layer = None
            elif key == "SIZE" and macro:
                self.sizes[macro] = (round(float(words[1]) * self.units), round(float(words[3]) * self.units))
            elif key == "PIN" and macro:
                pin = words[1]
                bit = re.fullmatch(r"(\S+)\[(\d+)\]", pin)
                if bit:
                    self.pin_bits.setdefault((macro, bit.group(1)), []).append(int(bit.group(2)))
            elif key == "END" and macro and len(words) > 1 and words[1] == macro:
                macro = pin = None
            elif key == "END" and layer and len(words) > 1 and words[1] == layer:
                layer = None


# DEF
SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "GROUPS")


def records(lines, where):
    """Records of a section, each the text from '-' up to its closing ';'."""
    found = []
    current = []
    for line in lines:
        if not current and not line.strip():
            continue
        if not current and not line.lstrip().startswith("-"):
            raise FlatError("%s: line outside a record: %r" % (where, line[:80]))
        current.append(line)
        if line.rstrip().endswith(";"):
            found.append(" ".join(current))
            current = []
    if current:
        raise FlatError("%s: last record has no ';'" % where)
    return found


def read_def(path):
    if not os.path.isfile(path):
        raise FlatError("missing DEF " + path)
    lines = open(path).read().split("\n")
    design = {"path": path, "header": [], "sections": {}}
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words and words[0] in SECTIONS:
            name = words[0]
            end = index + 1
            while end < len(lines) and lines[end].strip() != "END " + name:
                end += 1
            if end == len(lines):
                raise FlatError("%s: no END %s" % (path, name))
            design["sections"][name] = records(lines[index + 1:end], "%s %s" % (path, name))
            if int(words[1]) != len(design["sections"][name]):
                raise FlatError("%s: %s counts %s, holds %d" % (path, name, words[1],
                                                               len(design["sections"][name])))
            index = end + 1
            continue
        if words and words[0] == "END" and words[1:] == ["DESIGN"]:
            break
        if words and words[0] in ("PROPERTYDEFINITIONS",):
            raise FlatError("%s: section %s is not handled" % (path, words[0]))
        if words:
            design["header"].append(line)
        index += 1
    else:
        raise FlatError("%s: no END DESIGN" % path)
    text = "\n".join(design["header"])
    design["name"] = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    design["units"] = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise FlatError("%s: no rectangular DIEAREA" % path)
    design["die"] = tuple(int(value) for value in die.groups())
    return design


def record_name(record):
    return record.split()[1]


# Components
def read_components(design):
    components = []
    for record in design["sections"].get("COMPONENTS", []):
        match = re.match(r"\s*- (\S+) (\S+) (.*?)\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)(.*);\s*$",
                         record)
        if not match:
            raise FlatError("%s: component not placed or not understood: %r" % (design["path"], record[:100]))
        name, master, before, status, x, y, orient, after = match.groups()
        components.append({"name": name, "master": master, "before": before, "status": status,
                           "x": int(x), "y": int(y), "orient": orient, "after": after})
    return components


# Vias
def via_rule_shapes(text, where):
    """Shapes of a via given by a rule, as the DEF's own rule parameters place them."""
    values = {}
    for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                       ("ORIGIN", 2), ("OFFSET", 4)):
        match = re.search(r"\+ %s((?: \S+){%d})" % (key, count), text)
        if match:
            values[key] = match.group(1).split()
    if "PATTERN" in text or not all(key in values for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")):
        raise FlatError("%s: via rule form not handled" % where)
    width, height = (int(value) for value in values["CUTSIZE"])
    space_x, space_y = (int(value) for value in values["CUTSPACING"])
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
    origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
    offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
    span_x = columns * width + (columns - 1) * space_x
    span_y = rows * height + (rows - 1) * space_y
    left, bottom = -span_x // 2, -span_y // 2
    if span_x % 2 or span_y % 2:
        raise FlatError("%s: cut array of odd size" % where)
    bottom_layer, cut_layer, top_layer = values["LAYERS"]
    shapes = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (width + space_x)
            y = bottom + row * (height + space_y)
            shapes.append((cut_layer, (x + origin_x, y + origin_y, x + width + origin_x, y + height + origin_y)))
    for layer, ex, ey, ox, oy in ((bottom_layer, bottom_x, bottom_y, offset[0], offset[1]),
                                  (top_layer, top_x, top_y, offset[2], offset[3])):
        shapes.append((layer, (left - ex + origin_x + ox, bottom - ey + origin_y + oy,
                               -left + ex + origin_x + ox, -bottom + ey + origin_y + oy)))
    return shapes


def via_shapes(record, where):
    name = record_name(record)
    if "+ VIARULE" in record:
        return name, via_rule_shapes(record, "%s via %s" % (where, name))
    shapes = []
    for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record):
        shapes.append((layer, (min(int(x1), int(x2)), min(int(y1), int(y2)), max(int(x1), int(x2)),
                               max(int(y1), int(y2)))))
    if not shapes or "POLYGON" in record:
        raise FlatError("%s: via %s form not handled" % (where, name))
    return name, shapes


class Vias:
    """Every via's shapes, and the mirrored copies that an orientation needs."""

    def __init__(self, lef):
        self.shapes = {name: [(layer, tuple(box)) for layer, box in shapes] for name, shapes in lef.vias.items()}
        self.records = {}
        self.added = {}

    def define(self, record, where):
        name, shapes = via_shapes(record, where)
        self.shapes[name] = shapes
        self.records[name] = record
        return name

    def placed(self, name, orient):
        """The via to write where a via of this name is placed in a partition of this
        orientation."""
        if orient == "N":
            return name
        key = (name, orient)
        if key in self.added:
            return self.added[key][0]
        if name not in self.shapes:
            raise FlatError("via %s is defined nowhere" % name)
        moved = Placement("", (0, 0), orient, (0, 0))
        shapes = sorted((layer, moved.offsets(box)) for layer, box in self.shapes[name])
        if shapes == sorted(self.shapes[name]):
            self.added[key] = (name, None)
            return name
        mirrored = "%s_%s" % (name, orient)
        if mirrored in self.shapes:
            raise FlatError("via name %s is taken" % mirrored)
        self.shapes[mirrored] = shapes
        record = "    - %s %s ;" % (mirrored, " ".join("+ RECT %s ( %d %d ) ( %d %d )" % ((layer,) + box)
                                                      for layer, box in shapes))
        self.added[key] = (mirrored, record)
        return mirrored

    def mirrored_records(self):
        return [record for _, record in self.added.values() if record]


# Wiring
POINT = re.compile(r"\( (\S+) (\S+)(?: (\S+))? \)")


def parse_routing(text, where, special):
    """Elements of routed wiring: layer, options, and items (points, vias, patches)."""
    tokens = text.split()
    elements = []
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in ("+", "NEW"):
            if word == "+":
                if tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                    raise FlatError("%s: wiring option %s not handled" % (where, tokens[index + 1]))
                status = tokens[index + 1]
                index += 2
            else:
                index += 1
            element = {"status": status, "layer": tokens[index], "options": [], "items": []}
            index += 1
            if special:
                element["width"] = int(tokens[index])
                index += 1
                while index < len(tokens) and tokens[index] == "+":
                    if tokens[index + 1] not in ("SHAPE", "STYLE"):
                        raise FlatError("%s: special wiring option %s not handled" % (where, tokens[index + 1]))
                    element["options"] += tokens[index:index + 3]
                    index += 3
            else:
                while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    if tokens[index] == "TAPER":
                        element["options"].append("TAPER")
                        index += 1
                    else:
                        element["options"] += tokens[index:index + 2]
                        index += 2
            elements.append(element)
            last = None
            continue
        if word == "(":
            closing = tokens.index(")", index)
            values = tokens[index + 1:closing]
            if len(values) not in (2, 3):
                raise FlatError("%s: point %s not understood" % (where, " ".join(values)))
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            elements[-1]["items"].append(("point", x, y, values[2] if len(values) == 3 else None))
            index = closing + 1
            continue
        if word == "RECT":
            values = tokens[index + 2:index + 6]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise FlatError("%s: patch not understood" % where)
            elements[-1]["items"].append(("rect",) + tuple(int(value) for value in values))
            index += 7
            continue
        if word == "VIRTUAL":
            raise FlatError("%s: virtual wiring not handled" % where)
        if word in ("MASK",):
            raise FlatError("%s: mask colours not handled" % where)
        if word == ";":
            index += 1
            continue
        # A via name, with an optional orientation and, in special wiring, an array.
        item = ["via", word, None, None]
        index += 1
        if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            item[2] = orient_of(tokens[index], where)
            index += 1
        if index < len(tokens) and tokens[index] == "DO":
            item[3] = tuple(int(tokens[index + offset]) for offset in (1, 3, 5, 6))
            index += 7
        if last is None:
            raise FlatError("%s: via %s without a point" % (where, word))
        elements[-1]["items"].append(tuple(item) + last)
    return elements


def write_routing(elements, placement, vias, rule_of=None, special=False):
    """Wiring text of elements moved by the placement. rule_of rewrites the options of a
    joined net's pieces."""
    lines = []
    for element in elements:
        words = [element["layer"]]
        if special:
            words.append(str(element["width"]))
        options = rule_of(element["options"]) if rule_of else element["options"]
        words += options
        for item in element["items"]:
            kind = item[0]
            if kind == "point":
                x, y = placement.point(item[1], item[2]) if placement else (item[1], item[2])
                words.append("( %d %d %s )" % (x, y, item[3]) if item[3] else "( %d %d )" % (x, y))
            elif kind == "rect":
                box = placement.offsets(item[1:5]) if placement else item[1:5]
                words.append("RECT ( %d %d %d %d )" % box)
            else:
                _, name, orient, array = item[:4]
                if placement and placement.orient != "N":
                    if orient:
                        raise FlatError("via %s placed with an orientation" % name)
                    name = vias.placed(name, placement.orient)
                words.append(name + (" " + orient if orient else ""))
                if array:
                    columns, rows, step_x, step_y = array
                    if placement:
                        # The array starts at its lowest and leftmost via wherever it is
                        # placed, so a mirrored array starts at the far end.
                        far = (item[4] + (columns - 1) * step_x, item[5] + (rows - 1) * step_y)
                        moved = [placement.point(*corner) for corner in ((item[4], item[5]), far)]
                        words[-2] = "( %d %d )" % (min(x for x, _ in moved), min(y for _, y in moved))
                    words.append("DO %d BY %d STEP %d %d" % (columns, rows, abs(step_x), abs(step_y)))
        lines.append(" ".join(words))
    return lines


def element_shapes(element, widths, vias, rule_widths):
    """(layer, box) of each piece of an element, in the element's own coordinates."""
    shapes = []
    if "width" in element:
        width = element["width"]
        extension = 0
    else:
        width = rule_widths.get(element["layer"], widths.get(element["layer"]))
        if width is None:
            raise FlatError("no width of layer %s" % element["layer"])
        extension = width // 2
    half = width // 2
    previous = None
    for item in element["items"]:
        if item[0] == "point":
            point = item[1:3]
            if previous is not None and width:
                end = extension if item[3] is None else int(item[3])
                x1, x2 = sorted((previous[0], point[0]))
                y1, y2 = sorted((previous[1], point[1]))
                if x1 == x2:
                    shapes.append((element["layer"], (x1 - half, y1 - end, x2 + half, y2 + end)))
                else:
                    shapes.append((element["layer"], (x1 - end, y1 - half, x2 + end, y2 + half)))
            previous = point
        elif item[0] == "rect":
            shapes.append((element["layer"], (previous[0] + item[1], previous[1] + item[2], previous[0] + item[3],
                                              previous[1] + item[4])))
        else:
            columns, rows, step_x, step_y = item[3] or (1, 1, 0, 0)
            for column in range(columns):
                for row in range(rows):
                    x = item[4] + column * step_x
                    y = item[5] + row * step_y
                    for layer, box in vias.shapes[item[1]]:
                        shapes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
    return shapes


# Nets
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


def read_nets(design, section, special):
    nets = {}
    for record in design["sections"].get(section, []):
        name = record_name(record)
        where = "%s %s %s" % (design["path"], section, name)
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER) ", record)
        head = record[:routed.start()] if routed else record
        routing = record[routed.start():] if routed else ""
        body = head.split(None, 2)[2] if len(head.split(None, 2)) > 2 else ""
        first_option = body.find("+")
        connections = CONNECTION.findall(body if first_option < 0 else body[:first_option])
        options = {}
        if first_option >= 0:
            for key, value in re.findall(r"\+ (\S+)(?: (\S+))?", body[first_option:].rstrip(" ;")):
                if key not in ("USE", "NONDEFAULTRULE"):
                    raise FlatError("%s: net option %s not handled" % (where, key))
                options[key] = value
        nets[name] = {"name": name, "connections": connections, "options": options,
                      "wiring": parse_routing(routing, where, special) if routing else []}
    return nets


def read_pins(design):
    """Pins by name: net, direction, use and their shapes in the design's coordinates."""
    pins = {}
    for record in design["sections"].get("PINS", []):
        name = record_name(record)
        net = re.search(r"\+ NET (\S+)", record).group(1)
        shapes = []
        for port in re.split(r"\+ PORT", record)[1:] if "+ PORT" in record else [record]:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                raise FlatError("%s: pin %s is not placed" % (design["path"], name))
            x, y = int(placed.group(1)), int(placed.group(2))
            at = Placement("", (0, 0), orient_of(placed.group(3), name), (0, 0))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) "
                                                    r"\( (-?\d+) (-?\d+) \)", port):
                box = at.offsets((int(x1), int(y1), int(x2), int(y2)))
                shapes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
            if re.search(r"\+ (?:POLYGON|VIA) ", port):
                raise FlatError("%s: pin %s shape form not handled" % (design["path"], name))
        if not shapes:
            raise FlatError("%s: pin %s has no shape" % (design["path"], name))
        pins[name] = {"net": net, "special": "+ SPECIAL" in record, "shapes": shapes,
                      "use": (re.search(r"\+ USE (\S+)", record) or re.match("()", "")).group(1)}
    return pins


# NETLISTS
def read_netlist(path):
    """Modules with their ports (bit names and direction) and instances (pin to net)."""
    if not os.path.isfile(path):
        raise FlatError("missing netlist " + path)
    text = re.sub(r"//[^\n]*", "", open(path).read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
        if not statement:
            continue
        head = re.match(r"module\s+(\S+)\s*\(", statement)
        if head:
            module = {"ports": {}, "widths": {}, "instances": {}}
            modules[head.group(1)] = module
            continue
        if module is None:
            raise FlatError("%s: statement outside a module: %r" % (path, statement[:80]))
        declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                name = plain(name)
                if high is not None:
                    module["widths"][name] = (int(high), int(low))
                if kind != "wire":
                    module["ports"][name] = kind
            continue
        if statement.startswith("assign"):
            raise FlatError("%s: assign statements are not handled" % path)
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            raise FlatError("%s: statement not understood: %r" % (path, statement[:80]))
        cell, name, body = instance.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", body):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                pins[pin] = [plain(item) for item in re.findall(r"\\\S+\s|[^,\s{}]+", expression)]
            else:
                pins[pin] = plain(expression)
        module["instances"][plain(name)] = {"cell": cell, "pins": pins}
    return modules


def bits(module, net):
    if net in module["widths"]:
        high, low = module["widths"][net]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (net, bit) for bit in range(high, low + step, step)]
    return [net]


def bit_pins(pin, nets, widths):
    """Pin bit names for a connection, a bus taken from its highest bit down."""
    if isinstance(nets, str):
        nets = [nets]
    if len(nets) == 1 and pin not in widths:
        return [(pin, nets[0])]
    high, low = widths.get(pin, (len(nets) - 1, 0))
    indices = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
    if len(indices) != len(nets):
        raise FlatError("bus %s has %d bits, connected to %d nets" % (pin, len(indices), len(nets)))
    return [("%s[%d]" % (pin, index), net) for index, net in zip(indices, nets)]


def netlist_connections(modules, top_name, part_name, lef):
    """Every net of the engine flat, as the hierarchical netlists join them: net name to
    the set of (instance, pin) of its leaf cells."""
    part = modules[part_name]
    top = modules[top_name]

    def widths_of(cell):
        if cell == part_name:
            return part["widths"]
        return {pin: (max(found), min(found)) for (macro, pin), found in lef.pin_bits.items() if macro == cell}

    def expanded(module, instance):
        pairs = []
        for pin, nets in instance["pins"].items():
            if isinstance(nets, str) and nets in module["widths"]:
                nets = bits(module, nets)
            pairs += bit_pins(pin, nets, widths_of(instance["cell"]))
        return [(pin, net) for pin, net in pairs if not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net)]

    inside = {}
    for name, instance in part["instances"].items():
        for pin, net in expanded(part, instance):
            inside.setdefault(net, set()).add((name, pin))
    flat = {}
    partitions = {}
    for name, instance in top["instances"].items():
        if instance["cell"] == part_name:
            partitions[name] = dict(expanded(top, instance))
            continue
        for pin, net in expanded(top, instance):
            flat.setdefault(net, set()).add((name, pin))
    port_bits = {bit for port in part["ports"] for bit in bits(part, port)}
    for name, ports in partitions.items():
        for port, net in ports.items():
            flat.setdefault(net, set()).update((name + "/" + leaf, pin) for leaf, pin in inside.get(port, ()))
        for net, pins in inside.items():
            if net not in ports or net not in port_bits:
                flat.setdefault(name + "/" + net, set()).update((name + "/" + leaf, pin) for leaf, pin in pins)
    return flat, sorted(partitions)


# ASSEMBLY
class Engine:
    def __init__(self, options):
        started = time.time()
        self.options = options
        self.partitions_only = getattr(options, "partitions_only", False)
        self.lef = Lef(options.lef)
        self.top = read_def(options.top_def)
        self.part = read_def(options.part_def)
        self.faults = {}
        self.figures = {}
        self.seconds = {}
        die = self.part["die"]
        if die[:2] != (0, 0):
            raise FlatError("%s: the die does not start at 0 0" % options.part_def)
        self.part_size = (die[2] - die[0], die[3] - die[1])
        lef_size = self.lef.sizes.get(PARTITION_MASTER)
        if lef_size and lef_size != self.part_size:
            raise FlatError("the partition's LEF is %s and its DEF %s" % (lef_size, self.part_size))
        if self.top["units"] != self.part["units"] or self.top["units"] != self.lef.units:
            raise FlatError("the DEFs and the LEF have different units")
        self.seconds["read"] = time.time() - started

    def fault(self, kind, text):
        self.faults.setdefault(kind, []).append(text)

    # Definitions
    def merge_definitions(self):
        self.vias = Vias(self.lef)
        top_vias = [self.vias.define(record, self.top["path"]) for record in self.top["sections"].get("VIAS", [])]
        self.via_names = {}
        part_records = []
        for record in self.part["sections"].get("VIAS", []):
            name = record_name(record)
            if name in top_vias and self.vias.records[name].split(None, 2)[2] != record.split(None, 2)[2]:
                renamed = "%s_%s" % (PARTITION_MASTER, name)
                record = record.replace("- %s " % name, "- %s " % renamed, 1)
                self.via_names[name] = renamed
                name = renamed
            elif name in top_vias:
                continue
            self.vias.define(record, self.part["path"])
            part_records.append(record)
        self.part_via_records = part_records

        top_rules = {record_name(record): record for record in self.top["sections"].get("NONDEFAULTRULES", [])}
        self.rule_names = {}
        self.part_rule_records = []
        self.rule_widths = {}
        for source, rules in (("top", top_rules.values()), ("part", self.part["sections"].get("NONDEFAULTRULES", []))):
            for record in rules:
                name = record_name(record)
                if source == "part":
                    if name in top_rules and " ".join(top_rules[name].split()) == " ".join(record.split()):
                        continue
                    if name in top_rules:
                        renamed = "%s_%s" % (PARTITION_MASTER, name)
                        record = record.replace("- %s" % name, "- %s" % renamed, 1)
                        self.rule_names[name] = renamed
                        name = renamed
                    self.part_rule_records.append(record)
                self.rule_widths[name] = {layer: int(width) for layer, width in
                                          re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", record)}

    def rename_vias(self, elements):
        if not self.via_names:
            return elements
        for element in elements:
            element["items"] = [(item[0], self.via_names.get(item[1], item[1])) + tuple(item[2:])
                                if item[0] == "via" else item for item in element["items"]]
        return elements

    # Reading
    def read(self):
        started = time.time()
        self.merge_definitions()
        self.top_components = read_components(self.top)
        self.part_components = read_components(self.part)
        self.placements = {}
        for component in self.top_components:
            if component["master"] == PARTITION_MASTER:
                where = "%s %s" % (self.top["path"], component["name"])
                self.placements[component["name"]] = Placement(
                    component["name"], (component["x"], component["y"]), orient_of(component["orient"], where),
                    self.part_size)
        if not self.placements:
            raise FlatError("%s places no %s" % (self.top["path"], PARTITION_MASTER))
        self.top_nets = read_nets(self.top, "NETS", False)
        self.part_nets = read_nets(self.part, "NETS", False)
        self.top_special = read_nets(self.top, "SPECIALNETS", True)
        self.part_special = read_nets(self.part, "SPECIALNETS", True)
        for nets in (self.part_nets, self.part_special):
            for net in nets.values():
                self.rename_vias(net["wiring"])
        self.part_pins = read_pins(self.part)
        self.seconds["parse"] = time.time() - started

    # Joining
    def join(self):
        """Each partition pin's net joins the top net on the instance's pin."""
        started = time.time()
        if self.partitions_only:
            self.top_nets = {}
        self.port_net = {}
        for name, pin in self.part_pins.items():
            if pin["special"]:
                continue
            net = self.part_nets.get(pin["net"])
            if net is None or ("PIN", name) not in net["connections"]:
                # A port whose net does not name it is not joined, and the netlist
                # comparison below reports the net as split.
                continue
            self.port_net[name] = pin["net"]
        self.joined = {}
        self.boundary = []
        self.top_of_part = {}
        for net in self.top_nets.values():
            for instance, pin in net["connections"]:
                if instance not in self.placements:
                    continue
                if pin not in self.port_net:
                    self.fault("open", "top net %s reaches pin %s of %s, which no partition net names" % (
                        net["name"], pin, instance))
                else:
                    self.joined.setdefault(net["name"], []).append((instance, pin))
                    key = (instance, self.port_net[pin])
                    if key in self.top_of_part and self.top_of_part[key] != net["name"]:
                        self.fault("short", "%s/%s joins top nets %s and %s" % (instance, self.port_net[pin],
                                                                                self.top_of_part[key], net["name"]))
                    self.top_of_part[key] = net["name"]
                    self.boundary.append((net["name"], instance, pin))
        self.seconds["join"] = time.time() - started

    def flat_name(self, instance, net):
        return self.top_of_part.get((instance, net), instance + "/" + net)

    # Writing
    def rule_rewriter(self, part_rule, flat_rule):
        """Options of a partition piece inside a net whose own rule is flat_rule."""
        def rewrite(options):
            rest = [word for word in options if word != "TAPER"]
            effective = part_rule
            if "TAPER" in options:
                effective = None
            if "TAPERRULE" in rest:
                position = rest.index("TAPERRULE")
                effective = self.rule_names.get(rest[position + 1], rest[position + 1])
                del rest[position:position + 2]
            if effective == flat_rule:
                return rest
            if effective is None:
                return ["TAPER"] + rest
            return ["TAPERRULE", effective] + rest
        return rewrite

    def write(self, path):
        started = time.time()
        out = open(path, "w")
        for line in self.top["header"]:
            if not line.startswith("#"):
                out.write(line + "\n")

        # VIAS AND RULES
        # Mirrored vias are only known once the wiring is written, so the nets go to a
        # second file first.
        body_path = path + ".body"
        body = open(body_path, "w")
        self.write_components(body)
        self.write_pins_and_blockages(body)
        self.write_special(body)
        self.write_nets(body)
        body.write("END DESIGN\n")
        body.close()

        vias = self.top["sections"].get("VIAS", []) + self.part_via_records + self.vias.mirrored_records()
        out.write("VIAS %d ;\n" % len(vias))
        for record in vias:
            out.write(record + "\n")
        out.write("END VIAS\n")
        rules = self.top["sections"].get("NONDEFAULTRULES", []) + self.part_rule_records
        if rules:
            out.write("NONDEFAULTRULES %d ;\n" % len(rules))
            for record in rules:
                out.write(record + "\n")
            out.write("END NONDEFAULTRULES\n")
        with open(body_path) as handle:
            shutil.copyfileobj(handle, out)
        out.close()
        os.remove(body_path)
        self.figures["vias mirrored"] = len(self.vias.mirrored_records())
        self.seconds["write"] = time.time() - started

    def write_components(self, out):
        placed = []
        for component in self.top_components:
            if component["master"] != PARTITION_MASTER and not self.partitions_only:
                placed.append(component)
        for instance, placement in sorted(self.placements.items()):
            for component in self.part_components:
                master = component["master"]
                if master not in self.lef.sizes:
                    raise FlatError("no LEF size of %s" % master)
                width, height = self.lef.sizes[master]
                orient = orient_of(component["orient"], component["name"])
                box = placement.box((component["x"], component["y"], component["x"] + width,
                                     component["y"] + height))
                placed.append(dict(component, name=instance + "/" + component["name"], x=box[0], y=box[1],
                                   orient=compose(placement.orient, orient)))
        names = set()
        for component in placed:
            if component["name"] in names:
                self.fault("duplicate", "component %s" % component["name"])
            names.add(component["name"])
        out.write("COMPONENTS %d ;\n" % len(placed))
        for component in placed:
            out.write("    - %s %s %s+ %s ( %d %d ) %s%s;\n" % (
                component["name"], component["master"], component["before"], component["status"], component["x"],
                component["y"], component["orient"], component["after"]))
        out.write("END COMPONENTS\n")
        self.component_names = names
        self.figures["components"] = len(placed)

    def write_pins_and_blockages(self, out):
        pins = [] if self.partitions_only else self.top["sections"].get("PINS", [])
        out.write("PINS %d ;\n" % len(pins))
        for record in pins:
            out.write(record + "\n")
        out.write("END PINS\n")
        blockages = [] if self.partitions_only else list(self.top["sections"].get("BLOCKAGES", []))
        for instance, placement in sorted(self.placements.items()):
            for record in self.part["sections"].get("BLOCKAGES", []):
                if "POLYGON" in record:
                    raise FlatError("blockage polygons are not handled")

                def moved(match):
                    box = placement.box(tuple(int(value) for value in match.groups()))
                    return "RECT ( %d %d ) ( %d %d )" % box
                blockages.append(re.sub(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", moved, record))
        if blockages:
            out.write("BLOCKAGES %d ;\n" % len(blockages))
            for record in blockages:
                out.write(record + "\n")
            out.write("END BLOCKAGES\n")

    def write_special(self, out):
        out.write("SPECIALNETS %d ;\n" % len(self.top_special))
        for name, net in self.top_special.items():
            if name not in SUPPLIES:
                raise FlatError("top special net %s is not a supply" % name)
            lines = [] if self.partitions_only else write_routing(net["wiring"], None, self.vias,
                                                                          special=True)
            for instance, placement in sorted(self.placements.items()):
                inside = self.part_special.get(name)
                if inside is None:
                    raise FlatError("the partition has no special net %s" % name)
                lines += write_routing(inside["wiring"], placement, self.vias, special=True)
            connections = " ".join("( %s %s )" % pair for pair in net["connections"])
            options = " ".join("+ %s %s" % item for item in net["options"].items())
            out.write("    - %s %s %s\n" % (name, connections, options))
            status = net["wiring"][0]["status"] if net["wiring"] else "ROUTED"
            for number, line in enumerate(lines):
                out.write("      %s %s\n" % ("+ %s" % status if number == 0 else "NEW", line))
            out.write("    ;\n")
        extra = set(self.part_special) - set(self.top_special)
        if extra:
            raise FlatError("partition special nets %s have no top net" % ", ".join(sorted(extra)))
        out.write("END SPECIALNETS\n")

    def write_net(self, out, name, connections, options, lines):
        text = " ".join("( %s %s )" % pair for pair in connections)
        option_text = "".join(" + %s %s" % item for item in options.items())
        out.write("    - %s %s%s" % (name, text, option_text))
        for number, line in enumerate(lines):
            out.write("\n      %s %s" % ("+ ROUTED" if number == 0 else "NEW", line))
        out.write(" ;\n")

    def write_nets(self, out):
        # A port that no top net reaches keeps its partition net, under the instance path.
        kept = [(instance, name) for instance in sorted(self.placements) for name in self.part_nets
                if (instance, name) not in self.top_of_part]
        count = len(self.top_nets) + len(kept)
        out.write("NETS %d ;\n" % count)
        written = 0
        self.flat_connections = {}
        for name, net in self.top_nets.items():
            connections = [pair for pair in net["connections"] if pair[0] not in self.placements]
            lines = write_routing(net["wiring"], None, self.vias)
            rule = net["options"].get("NONDEFAULTRULE")
            for instance, pin in self.joined.get(name, []):
                placement = self.placements[instance]
                inside = self.part_nets[self.port_net[pin]]
                connections += [(instance + "/" + leaf, leaf_pin) for leaf, leaf_pin in inside["connections"]
                                if leaf != "PIN"]
                part_rule = inside["options"].get("NONDEFAULTRULE")
                part_rule = self.rule_names.get(part_rule, part_rule)
                lines += write_routing(inside["wiring"], placement, self.vias, self.rule_rewriter(part_rule, rule))
                # The pin's shapes stay as wiring, so that the top's wire and the
                # partition's meet on metal.
                for layer, box in self.part_pins[pin]["shapes"]:
                    moved = placement.box(box)
                    x = (moved[0] + moved[2]) // 2
                    y = (moved[1] + moved[3]) // 2
                    lines.append("%s ( %d %d ) RECT ( %d %d %d %d )" % (layer, x, y, moved[0] - x, moved[1] - y,
                                                                       moved[2] - x, moved[3] - y))
            self.write_net(out, name, connections, net["options"], lines)
            self.flat_connections[name] = connections
            written += 1
        for instance, name in kept:
            placement = self.placements[instance]
            net = self.part_nets[name]
            connections = [(instance + "/" + leaf, pin) for leaf, pin in net["connections"] if leaf != "PIN"]
            options = dict(net["options"])
            if "NONDEFAULTRULE" in options:
                options["NONDEFAULTRULE"] = self.rule_names.get(options["NONDEFAULTRULE"],
                                                                options["NONDEFAULTRULE"])
            lines = write_routing(net["wiring"], placement, self.vias,
                                  self.rule_rewriter(options.get("NONDEFAULTRULE"),
                                                     options.get("NONDEFAULTRULE")))
            self.write_net(out, instance + "/" + name, connections, options, lines)
            self.flat_connections[instance + "/" + name] = connections
            written += 1
        out.write("END NETS\n")
        if written != count:
            raise FlatError("NETS counts %d, %d written" % (count, written))
        self.figures["nets"] = written

    # CHECKS
    def check_counts(self):
        top_cells = len(self.top_components)
        part_cells = len(self.part_components)
        expected = top_cells - len(self.placements) + len(self.placements) * part_cells
        self.figures["top components"] = top_cells
        self.figures["partition components"] = part_cells
        if self.figures["components"] != expected:
            self.fault("count", "%d components, %d - %d + %d x %d = %d expected" % (
                self.figures["components"], top_cells, len(self.placements), len(self.placements), part_cells,
                expected))
        for name in self.top_nets:
            if name not in self.flat_connections:
                self.fault("missing", "top net %s" % name)
        for instance in self.placements:
            for name in self.part_nets:
                if self.flat_name(instance, name) not in self.flat_connections:
                    self.fault("missing", "partition net %s/%s" % (instance, name))

    def check_outlines(self):
        boxes = sorted(placement.outline for placement in self.placements.values())
        for index, first in enumerate(boxes):
            for second in boxes[index + 1:]:
                if first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]:
                    self.fault("overlap", "partitions at %s and %s overlap" % (first, second))

    def check_netlists(self):
        """Each net's leaf pins against the hierarchical netlists."""
        started = time.time()
        modules = read_netlist(self.options.part_netlist)
        modules.update(read_netlist(self.options.top_netlist))
        for needed in (self.top["name"], PARTITION_MASTER):
            if needed not in modules:
                raise FlatError("no module %s in the netlists" % needed)
        expected, partitions = netlist_connections(modules, self.top["name"], PARTITION_MASTER, self.lef)
        if partitions != sorted(self.placements):
            self.fault("netlist", "the netlist places %s, the DEF %s" % (partitions, sorted(self.placements)))
        compared = 0
        flat = {}
        for name, connections in self.flat_connections.items():
            pins = {(plain(instance), plain(pin)) for instance, pin in connections if instance != "PIN"}
            if pins:
                flat[plain(name)] = pins
        expected = {name: pins for name, pins in expected.items() if pins}
        owner = {}
        for name, pins in expected.items():
            for pin in pins:
                owner[pin] = name
        for name, pins in flat.items():
            compared += 1
            wanted = expected.get(name)
            if wanted == pins:
                continue
            if wanted is None:
                self.fault("netlist", "net %s is not in the netlists" % name)
                continue
            missing = wanted - pins
            extra = pins - wanted
            if missing:
                self.fault("open", "net %s lacks %d pins of the netlist, e.g. %s" % (
                    name, len(missing), "/".join(sorted(missing)[0])))
            if extra:
                others = sorted({owner.get(pin, "no net") for pin in extra})
                self.fault("short", "net %s holds %d pins of %s" % (name, len(extra), ", ".join(others[:3])))
        for name in set(expected) - set(flat):
            self.fault("open", "netlist net %s is not in the flat DEF" % name)
        self.figures["nets compared with the netlists"] = compared
        self.seconds["netlists"] = time.time() - started

    def shapes_of(self, net, placement, special=False, layers=None):
        shapes = []
        rule = net["options"].get("NONDEFAULTRULE")
        rule = self.rule_names.get(rule, rule) if placement else rule
        for element in net["wiring"]:
            widths = self.rule_widths.get(rule, {})
            if "TAPER" in element["options"]:
                widths = {}
            if "TAPERRULE" in element["options"]:
                named = element["options"][element["options"].index("TAPERRULE") + 1]
                widths = self.rule_widths[self.rule_names.get(named, named) if placement else named]
            for layer, box in element_shapes(element, self.lef.widths, self.vias, widths):
                if layers is None or layer in layers:
                    shapes.append((layer, placement.box(box) if placement else box))
        return shapes

    def check_contacts(self):
        """The top's wire of each joined net reaches the partition pin's shape on its layer."""
        started = time.time()
        shapes = {}
        reached = 0
        alone = 0
        for name, instance, pin in self.boundary:
            # A partition output that nothing at the top reads has no wire to reach it.
            if len(self.top_nets[name]["connections"]) == 1 and not self.top_nets[name]["wiring"]:
                alone += 1
                continue
            if name not in shapes:
                shapes[name] = self.shapes_of(self.top_nets[name], None)
            placement = self.placements[instance]
            pin_shapes = [(layer, placement.box(box)) for layer, box in self.part_pins[pin]["shapes"]]
            if any(layer == pin_layer and overlap(box, pin_box) for layer, box in shapes[name]
                   for pin_layer, pin_box in pin_shapes):
                reached += 1
            else:
                self.fault("contact", "top net %s does not reach pin %s of %s" % (name, pin, instance))
        inside = {}
        for name, net in self.part_nets.items():
            if name in self.port_net.values():
                inside[name] = self.shapes_of(net, None)
        for pin, name in self.port_net.items():
            if len(self.part_nets[name]["connections"]) == 1 and not self.part_nets[name]["wiring"]:
                alone += 1
                continue
            if not any(layer == pin_layer and overlap(box, pin_box) for layer, box in inside[name]
                       for pin_layer, pin_box in self.part_pins[pin]["shapes"]):
                self.fault("contact", "the partition's net %s does not reach its pin %s" % (name, pin))
        self.figures["pins reached by the top"] = reached
        self.figures["boundary connections"] = len(self.boundary)
        self.figures["pins without a wire on one side"] = alone
        self.seconds["contacts"] = time.time() - started

    def check_shorts(self):
        """Shapes of the top inside a partition's outline against the partition's shapes on
        the same layer: any touch between different nets is a short. Every supply pin of a
        partition must take a via of its own supply from the top."""
        started = time.time()
        grid = {}
        count = 0
        metals = {layer for layer in self.lef.widths if layer.startswith("M")}
        for nets, special in ((self.top_nets, False), (self.top_special, True)):
            for name, net in nets.items():
                for layer, box in self.shapes_of(net, None, special, metals):
                    if not any(overlap(box, placement.outline) for placement in self.placements.values()):
                        continue
                    count += 1
                    for bx in range(box[0] // BIN, box[2] // BIN + 1):
                        for by in range(box[1] // BIN, box[3] // BIN + 1):
                            grid.setdefault((layer, bx, by), []).append((box, name))
        layers = {key[0] for key in grid}

        def touched(layer, box):
            found = set()
            for bx in range(box[0] // BIN, box[2] // BIN + 1):
                for by in range(box[1] // BIN, box[3] // BIN + 1):
                    for other, other_name in grid.get((layer, bx, by), ()):
                        if overlap(box, other):
                            found.add(other_name)
            return found

        checked = 0
        for instance, placement in sorted(self.placements.items()):
            for nets, special in ((self.part_nets, False), (self.part_special, True)):
                for name, net in nets.items():
                    flat = name if special else self.flat_name(instance, name)
                    for layer, box in self.shapes_of(net, placement, special, layers):
                        checked += 1
                        for other_name in touched(layer, box):
                            if other_name != flat:
                                self.fault("short", "%s of %s touches top net %s on %s at %s" % (
                                    flat, instance, other_name, layer, box))
        fed = 0
        pins = 0
        for instance, placement in sorted(self.placements.items()):
            for name, pin in sorted(self.part_pins.items()):
                if not pin["special"]:
                    continue
                for layer, box in pin["shapes"]:
                    pins += 1
                    moved = placement.box(box)
                    if pin["net"] in touched(layer, moved):
                        fed += 1
                    else:
                        self.fault("supply", "%s of %s at %s on %s takes no wire of the top's %s" % (
                            name, instance, moved, layer, pin["net"]))
        self.figures["top shapes inside partitions"] = count
        self.figures["partition shapes compared"] = checked
        self.figures["supply pin shapes fed from the top"] = "%d of %d" % (fed, pins)
        self.seconds["shorts"] = time.time() - started

    def check_supply_pins(self):
        """Each supply pin's shape is a strap of the partition's own supply wiring."""
        for name, pin in self.part_pins.items():
            if not pin["special"]:
                continue
            shapes = self.shapes_of(self.part_special[pin["net"]], None, True)
            for layer, box in pin["shapes"]:
                if not any(layer == other_layer and other[0] <= box[0] and other[1] <= box[1] and
                           other[2] >= box[2] and other[3] >= box[3] for other_layer, other in shapes):
                    self.fault("supply", "supply pin %s shape %s on %s is not a strap" % (name, box, layer))

    def report(self, out):
        lines = ["top       %s" % self.options.top_def, "partition %s" % self.options.part_def,
                 "placed    %s" % ", ".join("%s %s at %s" % (name, placement.orient, placement.outline[:2])
                                            for name, placement in sorted(self.placements.items()))]
        for key, value in self.figures.items():
            lines.append("%-34s %s" % (key, value))
        lines.append("time      " + ", ".join("%s %.1f s" % item for item in self.seconds.items()))
        total = sum(len(items) for items in self.faults.values())
        for kind, items in sorted(self.faults.items()):
            lines.append("%s: %d" % (kind, len(items)))
            lines += ["  " + item for item in items[:LISTED]]
        lines.append("FLAT ENGINE %s" % ("FAIL (%d faults)" % total if total else "PASS"))
        text = "\n".join(lines)
        print(text)
        if out:
            with open(out, "w") as handle:
                handle.write(text + "\n")
        return 1 if total else 0


def assemble(options):
    engine = Engine(options)
    engine.read()
    engine.join()
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    engine.write(options.out)
    if options.partitions_only:
        print("flat_engine: %s holds the partitions alone, each at its place, and is not checked" % options.out)
        return 0
    engine.check_counts()
    engine.check_outlines()
    engine.check_netlists()
    engine.check_contacts()
    engine.check_supply_pins()
    engine.check_shorts()
    return engine.report(options.report)


# EXTRACTED NETS
def spef_nets(lines):
    """Each net of a SPEF with its pins and whether its resistors join them all."""
    names = {}
    net = None
    for line in lines:
        if line.startswith("*D_NET"):
            net = {"name": line.split()[1], "pins": [], "joins": {}}
            section = None
        elif net is None:
            if line[:1] == "*" and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = plain(name)
        elif line.startswith(("*CONN", "*CAP", "*RES")):
            section = line.split()[0]
        elif line.startswith("*END"):
            parent = net["joins"]

            def root(node):
                while parent.get(node, node) != node:
                    node = parent[node]
                return node
            roots = {root(pin) for pin in net["pins"]}
            yield names.get(net["name"], plain(net["name"])), len(net["pins"]), len(roots) <= 1
            net = None
        elif section == "*CONN" and line[:2] in ("*I", "*P"):
            net["pins"].append(line.split()[1])
        elif section == "*RES":
            words = line.split()
            if len(words) >= 4:
                parent = net["joins"]
                ends = []
                for node in words[1:3]:
                    while parent.get(node, node) != node:
                        node = parent[node]
                    ends.append(node)
                if ends[0] != ends[1]:
                    parent[ends[0]] = ends[1]


def check_spef(spef, flat_def):
    """Every routed net of the flat DEF is in the SPEF with all its pins, one resistor
    network joining them."""
    started = time.time()
    faults = {}
    routed = {}
    for record in records(re.search(r"^NETS \d+ ;\n(.*?)^END NETS", open(flat_def).read(), re.M | re.S)
                          .group(1).split("\n"), flat_def):
        if "+ ROUTED" in record:
            routed[plain(record_name(record))] = len(CONNECTION.findall(record.split("+", 1)[0]))
    seen = 0
    with open(spef) as handle:
        for name, pins, joined in spef_nets(handle):
            seen += 1
            if name not in routed:
                faults.setdefault("unknown", []).append(name)
                continue
            if pins != routed.pop(name):
                faults.setdefault("pins", []).append("%s has %d pins in the SPEF" % (name, pins))
            if not joined:
                faults.setdefault("open", []).append("%s: its resistors leave its pins apart" % name)
    for name in routed:
        faults.setdefault("missing", []).append(name)
    lines = ["SPEF      %s" % spef, "nets      %d, time %.1f s" % (seen, time.time() - started)]
    for kind, items in sorted(faults.items()):
        lines.append("%s: %d" % (kind, len(items)))
        lines += ["  " + item for item in items[:LISTED]]
    lines.append("FLAT SPEF %s" % ("FAIL" if faults else "PASS"))
    print("\n".join(lines))
    return 1 if faults else 0


def spef_self_test(spef):
    """One net of the SPEF with a resistor taken out must read as open."""
    net = []
    header = []
    with open(spef) as handle:
        for line in handle:
            if not net and not line.startswith("*D_NET"):
                header.append(line)
                continue
            if line.startswith("*D_NET"):
                net = [line]
            elif net:
                net.append(line)
                if line.startswith("*END"):
                    resistors = [index for index, text in enumerate(net) if re.match(r"\d+ \S+ \S+ \S+", text)
                                 and net.index("*RES\n") < index]
                    pins = sum(1 for text in net if text[:2] in ("*I", "*P"))
                    if pins >= 2 and len(resistors) >= 2:
                        break
                    net = []
    whole = list(spef_nets(header + net))
    cut = list(spef_nets(header + [text for index, text in enumerate(net) if index != resistors[0]]))
    if whole and whole[0][2] and cut and not cut[0][2]:
        print("flat_engine: self-test: %s with a resistor taken out reads as open" % whole[0][0])
        return 0
    print("flat_engine: self-test FAIL, a resistor taken out of %s went unseen" % (whole[0][0] if whole else "a net"))
    return 1


# SELF-TEST
def self_test(options, work):
    os.makedirs(work, exist_ok=True)
    failures = 0

    def case(name, top_def, part_def, expected):
        nonlocal failures
        case_options = argparse.Namespace(**dict(vars(options), top_def=top_def, part_def=part_def,
                                                 out=os.path.join(work, name + ".def"),
                                                 report=os.path.join(work, name + ".txt")))
        try:
            status = assemble(case_options)
        except FlatError as error:
            status = 2
            print("flat_engine: %s stopped: %s" % (name, error))
        text = open(case_options.report).read() if os.path.isfile(case_options.report) else ""
        if status == 1 and re.search(r"^%s: \d+" % expected, text, re.M):
            print("flat_engine: self-test: %s failed as it must, with %s faults" % (name, expected))
        else:
            print("flat_engine: self-test FAIL, %s gave exit %d without %s faults" % (name, status, expected))
            failures += 1
        if os.path.isfile(case_options.out):
            os.remove(case_options.out)

    # A partition placed mirrored the wrong way: the top's wires miss its pins.
    text = open(options.top_def).read()
    turned, count = re.subn(r"^(    - u_part1 %s \+ FIXED \( -?\d+ -?\d+ \) )FN ;" % PARTITION_MASTER, r"\1N ;",
                            text, flags=re.M)
    if count != 1:
        print("flat_engine: self-test: no u_part1 placed FN to turn")
        return 1
    turned_def = os.path.join(work, "wrong_orientation_top.def")
    open(turned_def, "w").write(turned)
    case("wrong_orientation", turned_def, options.part_def, "contact")
    os.remove(turned_def)

    # A port net that no longer names its pin is left out of the join.
    text = open(options.part_def).read()
    cut, count = re.subn(r"^(    - bc_cfg )\( PIN bc_cfg \) ", r"\1", text, flags=re.M)
    if count != 1:
        print("flat_engine: self-test: no net bc_cfg on its pin to cut")
        return 1
    cut_def = os.path.join(work, "unjoined_part.def")
    open(cut_def, "w").write(cut)
    case("unjoined", options.top_def, cut_def, "open")
    os.remove(cut_def)

    print("flat_engine: self-test %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="One flat layout of the engine from the routed top and its "
                                                 "placed partitions.")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--out", help="flat DEF")
    parser.add_argument("--report")
    parser.add_argument("--partitions-only", action="store_true",
                        help="write the placed partitions without the top, to compare extractions")
    parser.add_argument("--check-spef", metavar="SPEF", help="check the extraction of the DEF given by --out")
    parser.add_argument("--self-test", metavar="WORK")
    options = parser.parse_args()
    try:
        if options.self_test:
            status = self_test(options, options.self_test)
            if options.check_spef:
                status |= spef_self_test(options.check_spef)
            return status
        if options.check_spef:
            return check_spef(options.check_spef, options.out)
        if not options.out:
            parser.error("--out is needed")
        return assemble(options)
    except FlatError as error:
        print("flat_engine: cannot assemble: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
