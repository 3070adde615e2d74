#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

PARTITION = "carrier_canceller"
TOP = "echo_canceller"
PARTITION_INSTANCES = ["u_partition0", "u_partition1", "u_partition2", "u_partition3"]
CHAINS_PER_LEVEL = 4
PARTITION_UTILIZATION = 52.0
ROUTING_LAYER = {PARTITION: "Metal5", TOP: "TopMetal1"}
SUPPLY_LAYER = {PARTITION: "TopMetal1", TOP: "TopMetal2"}
CHANNEL_WIDTH = 40.0
DEFAULT_HALO = 10.0
EDGE_TOLERANCE = 0.01
MIDDLE_TOLERANCE = 0.5


class ParseError(Exception):
    pass


# Make settings

def expand(value, variables):
    """Expand $(NAME) and the few make functions that the flow's settings use; None if something stays open."""
    def call(text):
        depth = 0
        for index, char in enumerate(text):
            if char == "(":
                depth += 1
            elif char == ")":
                if depth == 0:
                    return text[:index], text[index + 1:]
                depth -= 1
        raise ParseError("unbalanced parentheses in " + text)

    result = ""
    while "$" in value:
        start = value.index("$")
        result += value[:start]
        rest = value[start + 1:]
        if rest.startswith("$"):
            result += "$"
            value = rest[1:]
            continue
        if not rest.startswith("("):
            return None
        inner, value = call(rest[1:])
        words = inner.split(None, 1)
        function = words[0] if words else ""
        argument = words[1] if len(words) > 1 else ""
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", inner):
            if inner not in variables:
                return None
            text = expand(variables[inner], variables)
        elif function in ("abspath", "dir", "notdir", "strip"):
            text = expand(argument, variables)
            if text is None:
                return None
            if function == "abspath":
                text = " ".join(os.path.abspath(word) for word in text.split())
            elif function == "dir":
                text = " ".join(os.path.dirname(word) + "/" for word in text.split())
            elif function == "notdir":
                text = " ".join(os.path.basename(word) for word in text.split())
            else:
                text = " ".join(text.split())
        elif function == "foreach":
            parts = argument.split(",", 2)
            if len(parts) != 3:
                return None
            name = parts[0].strip()
            items = expand(parts[1], variables)
            if items is None:
                return None
            pieces = []
            for item in items.split():
                local = dict(variables)
                local[name] = item
                piece = expand(parts[2], local)
                if piece is None:
                    return None
                pieces.append(piece.strip())
            text = " ".join(pieces)
        else:
            return None
        if text is None:
            return None
        result += text
    return result + value


def read_settings(path):
    """Read a flow's config.mk; every line must be a comment, an assignment or blank."""
    if not os.path.isfile(path):
        raise ParseError(f"missing settings file {path}")
    raw = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    number = 0
    while number < len(lines):
        line = lines[number]
        first = number + 1
        while line.endswith("\\"):
            number += 1
            if number >= len(lines):
                raise ParseError(f"{path}:{first}: continuation at the end of the file")
            line = line[:-1] + " " + lines[number].strip()
        number += 1
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)", text)
        if not match:
            raise ParseError(f"{path}:{first}: unparsed line: {text}")
        name, operator, value = match.groups()
        if operator == "?=" and name in raw:
            continue
        if operator == "+=" and name in raw:
            raw[name] = raw[name] + " " + value
        else:
            raw[name] = value
    return raw


def setting(settings, name, environment):
    if name not in settings:
        return None
    return expand(settings[name], {**environment, **settings})


# LEF and DEF words

def words_of(path, kind):
    """Split a LEF or DEF file into (line, word) pairs, quoted strings whole and comments dropped."""
    if not os.path.isfile(path):
        raise ParseError(f"missing {kind} file {path}")
    found = []
    with open(path) as handle:
        text = handle.read()
    for number, line in enumerate(text.split("\n"), 1):
        for match in re.finditer(r'"[^"]*"|;|#.*|[^\s;]+', line):
            word = match.group(0)
            if word.startswith("#"):
                break
            found.append((number, word))
    return found


class Words:
    def __init__(self, path, kind):
        self.path = path
        self.items = words_of(path, kind)
        self.position = 0

    def more(self):
        return self.position < len(self.items)

    def peek(self, ahead=0):
        at = self.position + ahead
        return self.items[at][1] if at < len(self.items) else None

    def line(self):
        return self.items[min(self.position, len(self.items) - 1)][0] if self.items else 0

    def take(self):
        word = self.peek()
        if word is None:
            raise ParseError(f"{self.path}: unexpected end of file")
        self.position += 1
        return word

    def statement(self):
        """The words up to the next ';', which is consumed."""
        start = self.line()
        found = []
        while self.peek() != ";":
            if self.peek() is None:
                raise ParseError(f"{self.path}:{start}: statement without ';'")
            found.append(self.take())
        self.take()
        return found

    def skip_to_end(self, name):
        while not (self.peek() is not None and self.peek().upper() == "END" and self.peek(1) == name):
            if self.peek() is None:
                raise ParseError(f"{self.path}: {name} has no END")
            self.take()
        self.position += 2


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(path, layers, sites, macros):
    """Collect the routing layers in order, the sites, and each macro's class, size and pins."""
    words = Words(path, "LEF")
    while words.more():
        line = words.line()
        keyword = words.take().upper()
        if keyword == "END" and words.peek() == "LIBRARY":
            return
        if keyword in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            name = words.take()
            start = words.position
            words.skip_to_end(name)
            body = [word for _, word in words.items[start:words.position - 2]]
            upper = [word.upper() for word in body]
            if keyword == "LAYER" and "TYPE" in upper and upper[upper.index("TYPE") + 1] == "ROUTING":
                layers.append(name)
            if keyword == "SITE" and "SIZE" in upper:
                at = upper.index("SIZE")
                sites[name] = (float(body[at + 1]), float(body[at + 3]))
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            words.skip_to_end(keyword)
        elif keyword == "MACRO":
            macro = Macro(words.take())
            read_macro(words, macro)
            macros[macro.name] = macro
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                         "CLEARANCEMEASURE", "USEMINSPACING", "NOWIREEXTENSIONATPIN", "FIXEDMASK"):
            words.statement()
        else:
            raise ParseError(f"{path}:{line}: unparsed line at {keyword}")
    raise ParseError(f"{path}: no END LIBRARY")


def read_macro(words, macro):
    while True:
        line = words.line()
        keyword = words.take()
        upper = keyword.upper()
        if upper == "END" and words.peek() == macro.name:
            words.take()
            return
        if upper == "PIN":
            read_macro_pin(words, macro)
        elif upper == "OBS":
            while words.peek().upper() != "END":
                words.statement()
            words.take()
        elif upper in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY",
                       "DENSITY", "FIXEDMASK"):
            body = words.statement()
            if upper == "CLASS":
                macro.kind = " ".join(body)
            elif upper == "SIZE":
                macro.width, macro.height = float(body[0]), float(body[2])
        else:
            raise ParseError(f"{words.path}:{line}: unparsed line in macro {macro.name} at {keyword}")


def read_macro_pin(words, macro):
    name = words.take()
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
    layer = None
    while True:
        if words.peek() is None:
            raise ParseError(f"{words.path}: pin {name} of {macro.name} has no END")
        upper = words.peek().upper()
        if upper == "END" and words.peek(1) == name:
            words.position += 2
            break
        if upper in ("PORT", "END"):
            words.take()
            continue
        body = words.statement()
        if upper == "DIRECTION":
            pin["direction"] = body[1].upper()
        elif upper == "USE":
            pin["use"] = body[1].upper()
        elif upper == "LAYER":
            layer = body[1]
        elif upper == "RECT":
            numbers = [float(value) for value in body[1:] if value.upper() != "MASK"][-4:]
            pin["shapes"].append((layer, numbers))
    macro.pins[name] = pin


# DEF

class Design:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.blockages = []
        self.regions = []
        self.scanchains = 0


def read_def(path):
    design = Design()
    words = Words(path, "DEF")

    def items(section):
        found = []
        while True:
            line = words.line()
            word = words.peek()
            if word is None:
                raise ParseError(f"{path}: section {section} has no END")
            if word == "END":
                if words.peek(1) != section:
                    raise ParseError(f"{path}:{line}: unparsed line in {section}")
                words.position += 2
                return found
            if word != "-":
                raise ParseError(f"{path}:{line}: unparsed line in {section} at {word}")
            found.append((line, words.statement()))

    while words.more():
        line = words.line()
        word = words.peek()
        if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "NAMESCASESENSITIVE", "TECHNOLOGY", "HISTORY",
                    "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"):
            words.statement()
        elif word == "DESIGN":
            design.name = words.statement()[1]
        elif word == "UNITS":
            design.units = float(words.statement()[3])
        elif word == "DIEAREA":
            points = numbers_of(words.statement()[1:], design.units)
            xs, ys = points[0::2], points[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif word == "ROW":
            body = words.statement()
            repeat = [1, 1, 0.0, 0.0]
            if "DO" in body:
                at = body.index("DO")
                repeat[:2] = int(body[at + 1]), int(body[at + 3])
            if "STEP" in body:
                at = body.index("STEP")
                repeat[2:] = float(body[at + 1]) / design.units, float(body[at + 2]) / design.units
            design.rows.append((body[2], float(body[3]) / design.units, float(body[4]) / design.units, *repeat))
        elif word == "PROPERTYDEFINITIONS":
            words.take()
            while words.peek() != "END":
                words.statement()
            words.skip_to_end(word)
        elif word in ("VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "SLOTS", "PINPROPERTIES",
                      "SCANCHAINS", "STYLES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            words.statement()
            for item_line, item in items(word):
                if word == "COMPONENTS":
                    read_component(path, design, item_line, item)
                elif word == "PINS":
                    read_pin(path, design, item_line, item)
                elif word == "BLOCKAGES":
                    read_blockage(path, design, item_line, item)
                elif word == "SPECIALNETS":
                    design.special_layers |= routed_layers(item)
                elif word == "NETS":
                    read_net(path, design, item_line, item)
                elif word == "SCANCHAINS":
                    design.scanchains += 1
                elif word == "REGIONS":
                    read_region(path, design, item_line, item)
        elif word == "END" and words.peek(1) == "DESIGN":
            words.position += 2
            break
        else:
            raise ParseError(f"{path}:{line}: unparsed line at {word}")
    if words.more():
        raise ParseError(f"{path}:{words.line()}: text after END DESIGN")
    if design.die is None:
        raise ParseError(f"{path}: no DIEAREA")
    return design


def numbers_of(body, units):
    values = []
    for word in body:
        if word in ("(", ")"):
            continue
        try:
            values.append(float(word) / units)
        except ValueError:
            raise ParseError(f"not a number: {word}")
    return values


def options(path, line, item, start):
    """Split the '+ KEY values' groups of an item."""
    groups = []
    for word in item[start:]:
        if word == "+":
            groups.append([])
        elif not groups:
            raise ParseError(f"{path}:{line}: unparsed text {word}")
        else:
            groups[-1].append(word)
    return groups


def read_component(path, design, line, item):
    name, master = item[1], item[2]
    component = {"master": master, "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
    for group in options(path, line, item, 3):
        key, values = group[0], group[1:]
        if key in ("PLACED", "FIXED", "COVER"):
            component["status"] = key
            component["x"], component["y"] = numbers_of(values[:4], design.units)
            component["orient"] = values[4]
        elif key == "UNPLACED":
            component["status"] = key
        elif key == "HALO":
            component["halo"] = numbers_of([value for value in values if value != "SOFT"], design.units)
        elif key not in ("SOURCE", "WEIGHT", "REGION", "PROPERTY", "EEQMASTER", "GENERATE", "FOREIGN",
                         "ROUTEHALO", "MASKSHIFT"):
            raise ParseError(f"{path}:{line}: unparsed component option {key}")
    design.components[name] = component


def read_pin(path, design, line, item):
    name = item[1]
    pin = {"net": name, "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    for group in options(path, line, item, 2):
        key, values = group[0], group[1:]
        if key == "NET":
            pin["net"] = values[0]
        elif key == "DIRECTION":
            pin["direction"] = values[0]
        elif key == "USE":
            pin["use"] = values[0]
        elif key == "PORT" or (key == "LAYER" and port is None):
            port = {"shapes": [], "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
            pin["ports"].append(port)
        if key == "LAYER":
            numbers = [value for value in values[1:] if value not in ("(", ")")]
            while numbers and numbers[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                numbers = numbers[2:]
            port["shapes"].append((values[0], numbers_of(numbers[:4], design.units)))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise ParseError(f"{path}:{line}: pin {name} is placed without a shape")
            port["status"] = key
            port["x"], port["y"] = numbers_of(values[:4], design.units)
            port["orient"] = values[4]
        elif key not in ("NET", "DIRECTION", "USE", "PORT", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY",
                         "GROUNDSENSITIVITY", "PROPERTY") and not key.startswith("ANTENNA"):
            raise ParseError(f"{path}:{line}: unparsed pin option {key}")
    design.pins[name] = pin


def read_blockage(path, design, line, item):
    if item[1] != "PLACEMENT":
        return
    if "SOFT" in item or "PARTIAL" in item:
        return
    if "RECT" not in item:
        raise ParseError(f"{path}:{line}: placement blockage without RECT")
    values = numbers_of(item[item.index("RECT") + 1:], design.units)
    for index in range(0, len(values) - 3, 4):
        design.blockages.append(tuple(values[index:index + 4]))


def read_region(path, design, line, item):
    end = item.index("+") if "+" in item else len(item)
    values = numbers_of(item[2:end], design.units)
    if not values or len(values) % 4:
        raise ParseError(f"{path}:{line}: region {item[1]} without whole boxes")
    for index in range(0, len(values), 4):
        design.regions.append(tuple(values[index:index + 4]))


def routed_layers(item):
    """The layers that an item's wiring uses."""
    layers = set()
    for index, word in enumerate(item[:-1]):
        if word == "NEW" or (word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and item[index - 1] == "+"):
            layers.add(item[index + 1])
    return layers


def read_net(path, design, line, item):
    name = item[1]
    connections = []
    index = 2
    while index < len(item) and item[index] == "(":
        close = item.index(")", index)
        if close - index < 3:
            raise ParseError(f"{path}:{line}: unparsed connection in net {name}")
        connections.append((item[index + 1], item[index + 2]))
        index = close + 1
    design.nets[name] = {"connections": connections, "layers": routed_layers(item[index:])}


# Geometry

def transform(orient, width, height, x, y):
    """Place a point of a master at the origin of its placed box."""
    mapping = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orient not in mapping:
        raise ParseError(f"unknown orientation {orient}")
    return mapping[orient]


def placed_box(component, macro):
    width, height = macro.width, macro.height
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_box(component, macro, pin_name):
    points = []
    for _, (x1, y1, x2, y2) in macro.pins[pin_name]["shapes"]:
        for x, y in ((x1, y1), (x2, y2)):
            px, py = transform(component["orient"], macro.width, macro.height, x, y)
            points.append((component["x"] + px, component["y"] + py))
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def master_pin_edge(macro):
    """The one edge of the master that all its signal pins touch, or None."""
    edges = None
    for name, pin in macro.pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        xs = [v for _, r in pin["shapes"] for v in (r[0], r[2])]
        ys = [v for _, r in pin["shapes"] for v in (r[1], r[3])]
        touched = set()
        if min(ys) <= EDGE_TOLERANCE:
            touched.add("S")
        if max(ys) >= macro.height - EDGE_TOLERANCE:
            touched.add("N")
        if min(xs) <= EDGE_TOLERANCE:
            touched.add("W")
        if max(xs) >= macro.width - EDGE_TOLERANCE:
            touched.add("E")
        edges = touched if edges is None else edges & touched
    if not edges or len(edges) != 1:
        return None
    return edges.pop()


def placed_edge(edge, orient):
    normal = {"S": (0, -1), "N": (0, 1), "W": (-1, 0), "E": (1, 0)}[edge]
    turned = {
        "N": normal, "S": (-normal[0], -normal[1]), "FN": (-normal[0], normal[1]), "FS": (normal[0], -normal[1]),
        "W": (-normal[1], normal[0]), "E": (normal[1], -normal[0]), "FW": (normal[1], normal[0]),
        "FE": (-normal[1], -normal[0]),
    }[orient]
    return {(0, -1): "S", (0, 1): "N", (-1, 0): "W", (1, 0): "E"}[turned]


def subtract(box, cut):
    x1, y1, x2, y2 = box
    a1, b1, a2, b2 = cut
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [box]
    pieces = []
    if b1 > y1:
        pieces.append((x1, y1, x2, b1))
    if b2 < y2:
        pieces.append((x1, b2, x2, y2))
    top, bottom = min(y2, b2), max(y1, b1)
    if a1 > x1:
        pieces.append((x1, bottom, a1, top))
    if a2 < x2:
        pieces.append((a2, bottom, x2, top))
    return [p for p in pieces if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


# Report

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"check_floorplan: {name}: {'PASS' if ok else 'FAIL'}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# Top port edges

def top_port_edges(path):
    if not os.path.isfile(path):
        raise ParseError(f"missing interface description {path}")
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nTop ports\n")
    end = text.find("\nPartition ports\n")
    if start < 0 or end < start:
        raise ParseError(f"{path}: no 'Top ports' table")
    rows = []
    for line in text[start:end].split("\n"):
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.strip() == "-" and rows:
            rows[-1].append("")
    if not rows or rows[0][:4] != ["port", "dir", "width", "edge"]:
        raise ParseError(f"{path}: the 'Top ports' table has no port, dir, width and edge columns")
    edges = {}
    for row in rows[1:]:
        match = re.fullmatch(r"``([a-z_0-9]+)``", row[0])
        if not match or row[3] not in ("north", "south", "east", "west"):
            raise ParseError(f"{path}: unparsed row of 'Top ports': {row}")
        edges[match.group(1)] = {"north": "N", "south": "S", "east": "E", "west": "W"}[row[3]]
    return edges


# Scan chains

def cell_kind(macro):
    names = {name for name, pin in macro.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if {"SCD", "SCE"} <= names:
        return "scan"
    if {"CLK", "D"} <= names:
        return "flop"
    inputs = [name for name in names if macro.pins[name]["direction"] == "INPUT"]
    outputs = [name for name in names if macro.pins[name]["direction"] == "OUTPUT"]
    if "D" in inputs and any(name.startswith("GATE") for name in inputs) and "Q" in outputs:
        return "latch"
    if len(inputs) == 1 and len(outputs) == 1:
        return "buffer"
    return "other"


class Connectivity:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for name, net in design.nets.items():
            for instance, pin in net["connections"]:
                self.net_of[(instance, pin)] = name

    def onward(self, instance, pin):
        """The net that a chain leaves a cell on, when it enters the cell at pin."""
        macro = self.macros[self.design.components[instance]["master"]]
        kind = cell_kind(macro)
        if kind == "scan" and pin == "SCD":
            return self.net_of.get((instance, "Q")) or self.net_of.get((instance, "Q_N")), 1
        if kind == "latch" and pin == "D":
            return self.net_of.get((instance, "Q")), 0
        if kind == "buffer" and macro.pins[pin]["direction"] == "INPUT":
            output = [name for name, p in macro.pins.items() if p["direction"] == "OUTPUT" and p["use"] not in
                      ("POWER", "GROUND")][0]
            return self.net_of.get((instance, output)), 0
        return None, 0

    def trace(self, net, goal):
        """Follow a chain from a net to the goal, a port name or an (instance, pin); the flip-flops on the way.

        A scan flip-flop's SCD on a net is taken first. Buffers and lockup latches are tried next, at most sixteen
        in a row, and a try that leads nowhere is undone. The repair's slew buffers on a reset net that the chain
        shares can stand nine deep.
        """
        flops = 0
        seen = set()
        while net is not None:
            found = self.step(net, goal, seen, 0)
            if found is None:
                return None
            if found == "goal":
                return flops
            net = found
            flops += 1
        return None

    def step(self, net, goal, seen, depth):
        """From a net to the next scan flip-flop's output net, "goal", or None."""
        if net not in self.design.nets or net in seen or depth > 16:
            return None
        seen.add(net)
        connections = self.design.nets[net]["connections"]
        if goal in connections or ("PIN", goal) in connections:
            return "goal"
        others = []
        for instance, pin in connections:
            if instance == "PIN" or instance not in self.design.components:
                continue
            master = self.macros.get(self.design.components[instance]["master"])
            if master is None or master.kind.startswith("BLOCK"):
                continue
            onward, counted = self.onward(instance, pin)
            if onward is None or onward == net:
                continue
            if counted:
                return onward
            others.append(onward)
        for onward in others:
            found = self.step(onward, goal, seen, depth + 1)
            if found is not None:
                return found
        return None

    def scan_data_sources(self):
        """Count the scan flip-flops whose SCD is fed by another cell's output."""
        fed = 0
        cells = 0
        for instance, component in self.design.components.items():
            macro = self.macros.get(component["master"])
            if macro is None or cell_kind(macro) != "scan":
                continue
            cells += 1
            net = self.net_of.get((instance, "SCD"))
            own = {self.net_of.get((instance, "Q")), self.net_of.get((instance, "Q_N"))}
            if net is not None and net not in own and not self.tied(net):
                fed += 1
        return cells, fed

    def plain_flops(self):
        """Names of the flip-flops that are not scan cells."""
        names = []
        for instance, component in self.design.components.items():
            macro = self.macros.get(component["master"])
            if macro is not None and cell_kind(macro) == "flop":
                names.append(instance)
        return sorted(names)

    def tied(self, net):
        for instance, pin in self.design.nets[net]["connections"]:
            if instance != "PIN" and instance in self.design.components and \
                    re.match(r"sg13g2_tie(hi|lo)", self.design.components[instance]["master"]):
                return True
        return False


# Checks

def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF of either level against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the partition or the top")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's cells and SRAMs")
    parser.add_argument("--interface", default=os.path.join(os.path.dirname(__file__), "..", "doc", "interface.rst"),
                        help="interface description with the top ports' edges")
    parser.add_argument("--halo", type=float, default=DEFAULT_HALO,
                        help="keep-out around macros when the settings give no MACRO_PLACE_HALO")
    parser.add_argument("--require-chains", action="store_true", help="fail while the scan chains are not stitched")
    arguments = parser.parse_args()

    report = Report()
    try:
        run(arguments, report)
    except ParseError as error:
        report.check("input", False, str(error))
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def run(arguments, report):
    # Read the inputs
    print(f"check_floorplan: reading {arguments.config}", flush=True)
    settings = read_settings(arguments.config)
    environment = dict(os.environ)
    environment["DESIGN_DIR"] = os.path.dirname(os.path.abspath(arguments.config))
    flow_home = environment.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = environment.get("PDK_ROOT", "/opt/pdk")
    platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
    environment["PLATFORM_DIR"] = platform
    sram_lefs = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

    print(f"check_floorplan: reading {arguments.def_file}", flush=True)
    design = read_def(arguments.def_file)
    level = design.name
    if level not in (PARTITION, TOP):
        raise ParseError(f"{arguments.def_file}: design {level} is neither {PARTITION} nor {TOP}")
    print(f"check_floorplan: {level}, die {design.die[2] - design.die[0]:.2f} x {design.die[3] - design.die[1]:.2f} um, "
          f"{len(design.components)} components, {len(design.pins)} pins", flush=True)

    layers = []
    sites = {}
    macros = {}
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    for master in sorted({component["master"] for component in design.components.values()}):
        if master.startswith("RM_IHPSG13_"):
            lefs.append(os.path.join(sram_lefs, master + ".lef"))
    if level == TOP and not any(os.path.basename(lef) == PARTITION + ".lef" for lef in arguments.lef):
        views = setting(settings, "PARTITION_VIEWS", environment)
        if views is None:
            raise ParseError("no partition LEF: give --lef or PARTITION_VIEWS in the settings")
        lefs.append(os.path.join(views, PARTITION + ".lef"))
    for lef in lefs + arguments.lef:
        print(f"check_floorplan: reading {lef}", flush=True)
        read_lef(lef, layers, sites, macros)
    missing = sorted({c["master"] for c in design.components.values() if c["master"] not in macros})
    if missing:
        raise ParseError(f"no LEF for {', '.join(missing)}")
    order = {layer: index for index, layer in enumerate(layers)}

    if not design.rows:
        raise ParseError(f"{arguments.def_file}: no rows")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        if site not in sites:
            raise ParseError(f"no LEF for the site {site}")
        width, height = sites[site]
        boxes.append((x, y, x + step_x * (count_x - 1) + width, y + step_y * (count_y - 1) + height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    blocks = {name: c for name, c in design.components.items() if macros[c["master"]].kind.startswith("BLOCK")}
    cells = {name: c for name, c in design.components.items() if macros[c["master"]].kind.startswith("CORE")}

    # Check the placement
    unplaced = [name for name, c in design.components.items() if c["status"] == "UNPLACED"]
    report.check("placement", not unplaced,
                 f"{len(design.components) - len(unplaced)} of {len(design.components)} components placed")

    # Check the routing layers
    wanted = ROUTING_LAYER[level]
    value = setting(settings, "MAX_ROUTING_LAYER", environment)
    report.check("routing layer setting", value == wanted, f"MAX_ROUTING_LAYER = {value}, wanted {wanted}")
    if wanted not in order:
        raise ParseError(f"the technology LEF has no layer {wanted}")
    high_pins = sorted({layer for pin in design.pins.values() for port in pin["ports"] for layer, _ in port["shapes"]
                        if pin["use"] not in ("POWER", "GROUND") and order.get(layer, 99) > order[wanted]})
    high_wires = sorted({layer for net in design.nets.values() for layer in net["layers"]
                         if order.get(layer, 99) > order[wanted]})
    report.check("signal layers", not high_pins and not high_wires,
                 f"pins and signal wires up to {wanted}" if not high_pins and not high_wires else
                 f"above {wanted}: pins on {high_pins}, wires on {high_wires}")
    supply = SUPPLY_LAYER[level]
    high_supply = sorted(layer for layer in design.special_layers if order.get(layer, 99) > order[supply])
    report.check("supply layers", not high_supply,
                 f"grid up to {supply}" if not high_supply else f"grid above {supply} on {high_supply}")

    # Check the keep-outs
    halo_setting = setting(settings, "MACRO_PLACE_HALO", environment)
    halo = float(halo_setting.split()[0]) if halo_setting else arguments.halo
    source = "MACRO_PLACE_HALO" if halo_setting else "--halo"
    for name, component in sorted(blocks.items()):
        box = placed_box(component, macros[component["master"]])
        ring = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        ring = (max(ring[0], core[0]), max(ring[1], core[1]), min(ring[2], core[2]), min(ring[3], core[3]))
        open_parts = [ring]
        cuts = list(design.blockages)
        cuts += [placed_box(other, macros[other["master"]]) for other in blocks.values()]
        if component["halo"]:
            left, bottom, right, top = component["halo"]
            cuts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
        for cut in cuts:
            open_parts = [piece for part in open_parts for piece in subtract(part, cut)]
        intruders = [cell for cell, c in cells.items() if overlaps(placed_box(c, macros[c["master"]]), ring)]
        uncovered = sum(area(part) for part in open_parts)
        report.check(f"keep-out {name}", halo > 0 and uncovered < 1.0 and not intruders,
                     f"{halo:g} um from {source}: {uncovered:.1f} um2 of the ring without a blockage, "
                     f"{len(intruders)} cells in it" + (f" such as {intruders[0]}" if intruders else ""))

    # Check the SRAM orientations
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    for name, component in sorted(blocks.items()):
        macro = macros[component["master"]]
        if not macro.name.startswith("RM_IHPSG13_"):
            continue
        edge = master_pin_edge(macro)
        if edge is None:
            report.check(f"orientation {name}", False, f"{macro.name} has signal pins on several edges")
            continue
        facing = placed_edge(edge, component["orient"])
        box = placed_box(component, macro)
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        normal = {"S": (0, -1), "N": (0, 1), "W": (-1, 0), "E": (1, 0)}[facing]
        toward = normal[0] * (centre[0] - middle[0]) + normal[1] * (centre[1] - middle[1])
        allowed = ("N", "FN") if level == PARTITION else ("N", "FN", "S", "FS")
        report.check(f"orientation {name}", toward > 0 and component["orient"] in allowed,
                     f"{component['orient']}, pins facing {facing}, "
                     f"{'toward' if toward > 0 else 'away from'} the logic at the core's centre")

    if level == PARTITION:
        check_partition(design, settings, environment, macros, core, blocks, cells, report)
    else:
        check_top(design, settings, environment, macros, core, blocks, cells, report, arguments)
    check_spares(design, settings, environment, macros, blocks, report)

    # Check the scan chains
    # The spare flip-flops, whose names begin with spare_, stay plain and outside the chains, and any other plain
    # flip-flop fails the check once the chains are stitched
    connectivity = Connectivity(design, macros)
    scan_cells, fed = connectivity.scan_data_sources()
    plain = connectivity.plain_flops()
    spare_flops = [name for name in plain if name.startswith("spare_")]
    strays = [name for name in plain if not name.startswith("spare_")]
    outside = f", {len(spare_flops)} spare flip-flops outside the chains" + \
        (f", {len(strays)} other plain flip-flops such as {strays[0]}" if strays else "")
    complete = []
    for chain in range(CHAINS_PER_LEVEL):
        start = design.pins.get(f"scan_in[{chain}]")
        if start is None or f"scan_out[{chain}]" not in design.pins:
            continue
        flops = connectivity.trace(start["net"], f"scan_out[{chain}]")
        if flops:
            complete.append(flops)
    wanted_chains = setting(settings, "SCAN_CHAINS", environment)
    if wanted_chains is not None and int(wanted_chains) != CHAINS_PER_LEVEL:
        report.check("scan chain setting", False, f"SCAN_CHAINS = {wanted_chains}, wanted {CHAINS_PER_LEVEL}")
    if not complete and fed == 0:
        detail = f"not yet stitched: {scan_cells} scan flip-flops, none fed from another cell, {len(plain)} plain ones"
        report.check("scan chains", not arguments.require_chains, detail +
                     (" (--require-chains)" if arguments.require_chains else ""))
    else:
        report.check("scan chains", len(complete) == CHAINS_PER_LEVEL and sum(complete) == scan_cells and not strays,
                     f"{len(complete)} of {CHAINS_PER_LEVEL} chains from scan_in to scan_out, "
                     f"{sum(complete)} of {scan_cells} scan flip-flops on them" + outside
                     + (f", DEF lists {design.scanchains}" if design.scanchains else ""))


# Spare cells

SPARE_CELLS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "spares.tcl")


def spare_mix(path):
    """The cells of one spare group, name to master and tied inputs, from the table that the flow's spare scripts
    share."""
    if not os.path.isfile(path):
        raise ParseError(f"missing spare cell table {path}")
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set spare_cells \{\n(.*?)^\}", text, re.M | re.S)
    if not match:
        raise ParseError(f"{path}: no spare_cells table")
    mix = {}
    for line in match.group(1).strip().split("\n"):
        row = re.fullmatch(r"\s*([a-z0-9_]+)\s+(sg13g2_[a-z0-9_]+)\s+\{([A-Z0-9_ ]*)\}\s*", line)
        if not row:
            raise ParseError(f"{path}: unparsed line of spare_cells: {line.strip()}")
        mix[row.group(1)] = (row.group(2), row.group(3).split())
    return mix


def check_spares(design, settings, environment, macros, blocks, report):
    # Count the planned groups: the grid's and one for each SPARE_BESIDE entry
    grid = setting(settings, "SPARE_GRID", environment)
    beside = setting(settings, "SPARE_BESIDE", environment) or ""
    if grid is None:
        planned = 0
    else:
        try:
            columns, rows = (int(word) for word in grid.split())
        except ValueError:
            raise ParseError(f"SPARE_GRID = {grid} is not two whole numbers")
        planned = columns * rows + len(beside.split())
    mix = spare_mix(SPARE_CELLS)

    # Sort the spare cells into their groups
    groups = {}
    strays = []
    for name, component in design.components.items():
        match = re.fullmatch(r"(spare_g\d+)_([a-z0-9_]+)", name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = component
        elif name.startswith("spare_"):
            strays.append(name)
    wanted = [f"spare_g{index:02d}" for index in range(planned)]
    report.check("spare groups", sorted(groups) == wanted and not strays,
                 f"{len(groups)} groups in the DEF, {planned} planned" +
                 (f" (SPARE_GRID {grid} and {len(beside.split())} SPARE_BESIDE entries)" if grid else
                  " (no SPARE_GRID)") + (f"; spare cells outside a group such as {strays[0]}" if strays else ""))

    # Check each group's cells against the table, the flip-flop plain and never its scan twin
    counts = {}
    wrong = []
    for group, members in sorted(groups.items()):
        for cell, component in members.items():
            counts[component["master"]] = counts.get(component["master"], 0) + 1
        for cell, (master, inputs) in mix.items():
            placed = members.get(cell, {}).get("master")
            if placed != master:
                wrong.append(f"{group}_{cell} is {placed or 'missing'}")
        wrong += [f"{group}_{cell} is not in the table" for cell in members if cell not in mix]
    report.check("spare cells", not wrong,
                 f"{sum(counts.values())} cells" + "".join(f", {count} {master}" for master, count in sorted(counts.items()))
                 + (f"; {', '.join(wrong[:3])}" if wrong else ""))

    # Check that each tied input is on one of its group's low ties, and the flip-flop's reset on the high tie
    net_of = {}
    for name, net in design.nets.items():
        for instance, pin in net["connections"]:
            net_of[(instance, pin)] = name
    tied = 0
    loose = []
    for group, members in sorted(groups.items()):
        for cell, (master, inputs) in mix.items():
            if members.get(cell, {}).get("master") != master:
                continue
            wanted = [(pin, rf"{group}_low_\d+") for pin in inputs]
            if "RESET_B" in macros[master].pins:
                wanted.append(("RESET_B", rf"{group}_high"))
            for pin, pattern in wanted:
                tied += 1
                net = net_of.get((f"{group}_{cell}", pin))
                if net is None or not re.fullmatch(pattern, net):
                    loose.append(f"{group}_{cell}/{pin} on {net or 'no net'}")
    report.check("spare ties", tied and not loose,
                 f"{tied} tied pins, {len(loose)} off their group's ties" + (f" such as {loose[0]}" if loose else ""))

    # Check that no spare lies on a blockage, a fence or a macro
    obstacles = list(design.blockages) + list(design.regions) + \
        [placed_box(component, macros[component["master"]]) for component in blocks.values()]
    covered = [f"{group}_{cell}" for group, members in groups.items() for cell, component in members.items()
               if component["status"] != "UNPLACED" and
               any(overlaps(placed_box(component, macros[component["master"]]), box) for box in obstacles)]
    report.check("spare keep-outs", not covered,
                 f"{len(covered)} spare cells on a blockage, fence or macro" + (f" such as {covered[0]}" if covered else ""))

    # Report each group's centre and the distance to its nearest neighbour
    centres = {}
    for group, members in sorted(groups.items()):
        points = [placed_box(component, macros[component["master"]]) for component in members.values()]
        centres[group] = (sum(box[0] + box[2] for box in points) / 2 / len(points),
                          sum(box[1] + box[3] for box in points) / 2 / len(points))
    nearest = {}
    for group, (x, y) in centres.items():
        others = [((x - ox) ** 2 + (y - oy) ** 2) ** 0.5 for other, (ox, oy) in centres.items() if other != group]
        nearest[group] = min(others) if others else 0.0
        print(f"check_floorplan: {group} at {x:.1f} {y:.1f}, nearest group {nearest[group]:.1f} um away", flush=True)
    if len(nearest) > 1:
        print(f"check_floorplan: spare groups {min(nearest.values()):.1f} to {max(nearest.values()):.1f} um from "
              f"their nearest neighbour", flush=True)


def check_partition(design, settings, environment, macros, core, blocks, cells, report):
    # Check the utilization setting, or the frozen outline that replaced it
    value = setting(settings, "CORE_UTILIZATION", environment)
    if value is not None:
        try:
            number = float(value)
        except ValueError:
            number = None
        report.check("utilization setting", number is not None and abs(number - PARTITION_UTILIZATION) <= 1.0,
                     f"CORE_UTILIZATION = {value}, wanted {PARTITION_UTILIZATION:g} within a point")
    else:
        outline = setting(settings, "DIE_AREA", environment)
        try:
            frozen = [float(word) for word in (outline or "").split()]
        except ValueError:
            frozen = []
        die = design.die
        report.check("frozen outline", len(frozen) == 4 and
                     all(abs(want - have) <= EDGE_TOLERANCE for want, have in zip(frozen, die)),
                     f"DIE_AREA = {outline}, DEF die {' '.join(f'{value:.3f}' for value in die)}")
    used = sum(area(placed_box(c, macros[c["master"]])) for c in list(cells.values()) + list(blocks.values()))
    placed = 100.0 * used / area(core)
    report.check("placed utilization", placed >= PARTITION_UTILIZATION - 1.0,
                 f"{placed:.1f}% of the {area(core) / 1e6:.3f} mm2 core in cells and SRAMs, "
                 f"at least the {PARTITION_UTILIZATION:g}% of the start less a point")

    # Check the pin edge
    die = design.die
    off_edge = []
    signals = 0
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        box = design_pin_box(pin)
        if box is None or abs(box[1] - die[1]) > EDGE_TOLERANCE:
            off_edge.append(name)
    report.check("pins on the pin edge", not off_edge,
                 f"{signals - len(off_edge)} of {signals} signal pins on the south edge" +
                 (f", off it: {', '.join(sorted(off_edge)[:5])}" if off_edge else ""))
    clock = design.pins.get("core_clk")
    if clock is None or design_pin_box(clock) is None:
        report.check("clock pin", False, "core_clk is missing or not placed")
    else:
        box = design_pin_box(clock)
        offset = (box[0] + box[2]) / 2 - (die[0] + die[2]) / 2
        report.check("clock pin", abs(offset) <= MIDDLE_TOLERANCE and abs(box[1] - die[1]) <= EDGE_TOLERANCE,
                     f"core_clk {offset:+.2f} um from the middle of the south edge")


def check_top(design, settings, environment, macros, core, blocks, cells, report, arguments):
    # Find the partitions
    missing = [name for name in PARTITION_INSTANCES if name not in blocks]
    if missing:
        raise ParseError(f"no partition instances {', '.join(missing)}")
    boxes = {name: placed_box(blocks[name], macros[blocks[name]["master"]]) for name in PARTITION_INSTANCES}
    north_west, north_east, south_west, south_east = (boxes[name] for name in PARTITION_INSTANCES)

    # Check the rows, orientations and channels
    orients = [blocks[name]["orient"] for name in PARTITION_INSTANCES]
    report.check("partition orientations", orients == ["N", "N", "FS", "FS"],
                 f"{', '.join(f'{n} {o}' for n, o in zip(PARTITION_INSTANCES, orients))}; wanted R0 (N) north, MX (FS) south")
    aligned = (abs(north_west[1] - north_east[1]) < EDGE_TOLERANCE and abs(south_west[1] - south_east[1]) < EDGE_TOLERANCE
               and abs(north_west[0] - south_west[0]) < EDGE_TOLERANCE and abs(north_east[0] - south_east[0]) < EDGE_TOLERANCE
               and south_west[3] < north_west[1] and north_west[2] < north_east[0])
    report.check("partition rows", aligned, "P0 and P1 north, P2 and P3 south, in columns, band between the rows")
    wanted = setting(settings, "CHANNEL_WIDTH", environment)
    for label, west, east in (("north", north_west, north_east), ("south", south_west, south_east)):
        width = east[0] - west[2]
        report.check(f"{label} channel", abs(width - CHANNEL_WIDTH) < 0.0015 and
                     (wanted is None or abs(float(wanted) - CHANNEL_WIDTH) < 0.0015),
                     f"{width:.3f} um between the partitions, wanted {CHANNEL_WIDTH:g} (CHANNEL_WIDTH = {wanted})")
        channel = (west[2], min(west[1], east[1]), east[0], max(west[3], east[3]))
        inside = [name for name, c in cells.items() if overlaps(placed_box(c, macros[c["master"]]), channel)]
        report.check(f"{label} channel cells", not inside,
                     f"{len(inside)} cells in the channel" + (f" such as {inside[0]}" if inside else ""))

    # Check the pin edges and clocks
    band = (north_west[0], south_west[3], north_east[2], north_west[1])
    band_centre = ((band[0] + band[2]) / 2, (band[1] + band[3]) / 2)
    macro = macros[blocks[PARTITION_INSTANCES[0]]["master"]]
    edge = master_pin_edge(macro)
    distances = []
    for name in PARTITION_INSTANCES:
        component = blocks[name]
        facing = placed_edge(edge, component["orient"]) if edge else None
        box = boxes[name]
        toward_band = (facing == "S" and box[1] >= band[3] - EDGE_TOLERANCE) or \
                      (facing == "N" and box[3] <= band[1] + EDGE_TOLERANCE)
        if "core_clk" not in macro.pins:
            report.check(f"clock pin {name}", False, f"{macro.name} has no core_clk pin")
            continue
        clock = pin_box(component, macro, "core_clk")
        middle = (box[0] + box[2]) / 2
        offset = (clock[0] + clock[2]) / 2 - middle
        report.check(f"pin edge {name}", toward_band and abs(offset) <= MIDDLE_TOLERANCE,
                     f"pins facing {facing}, {'toward' if toward_band else 'away from'} the band; "
                     f"core_clk {offset:+.2f} um from the middle of the edge")
        x, y = (clock[0] + clock[2]) / 2, (clock[1] + clock[3]) / 2
        distances.append(((x - band_centre[0]) ** 2 + (y - band_centre[1]) ** 2) ** 0.5)
    if distances:
        report.check("clock pins from the band centre", max(distances) - min(distances) <= 2 * MIDDLE_TOLERANCE,
                     f"{min(distances):.2f} to {max(distances):.2f} um")

    # Check the SRAM positions
    srams = {name: c for name, c in blocks.items() if name not in PARTITION_INSTANCES}
    for name, component in sorted(srams.items()):
        box = placed_box(component, macros[component["master"]])
        inside = box[1] >= band[1] and box[3] <= band[3]
        offset = (box[0] + box[2]) / 2 - band_centre[0]
        report.check(f"band centre {name}", inside and abs(offset) <= 1.0,
                     f"{'inside' if inside else 'outside'} the band, {offset:+.2f} um from its centre line")

    # Check the top pins
    edges = top_port_edges(arguments.interface)
    die = design.die
    wrong = []
    signals = 0
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        base = name.split("[")[0]
        box = design_pin_box(pin)
        want = edges.get(base)
        got = None
        if box is not None:
            if abs(box[3] - die[3]) <= EDGE_TOLERANCE:
                got = "N"
            elif abs(box[1] - die[1]) <= EDGE_TOLERANCE:
                got = "S"
            elif abs(box[0] - die[0]) <= EDGE_TOLERANCE:
                got = "W"
            elif abs(box[2] - die[2]) <= EDGE_TOLERANCE:
                got = "E"
        if want is None or got != want:
            wrong.append(f"{name} on {got} (wanted {want})")
    absent = sorted(set(edges) - {name.split("[")[0] for name in design.pins})
    report.check("top pins on their edges", not wrong and not absent,
                 f"{signals - len(wrong)} of {signals} signal pins on the edges that the interface gives" +
                 (f"; {', '.join(wrong[:4])}" if wrong else "") + (f"; missing {', '.join(absent)}" if absent else ""))

    # Check the partition chains
    connectivity = Connectivity(design, macros)
    joined = 0
    for index, name in enumerate(PARTITION_INSTANCES):
        for chain in range(CHAINS_PER_LEVEL):
            port = CHAINS_PER_LEVEL * (index + 1) + chain
            start = design.pins.get(f"scan_in[{port}]")
            into = start is not None and connectivity.trace(start["net"], (name, f"scan_in[{chain}]")) is not None
            out = connectivity.net_of.get((name, f"scan_out[{chain}]"))
            back = out is not None and connectivity.trace(out, f"scan_out[{port}]") is not None
            joined += into and back
    report.check("partition chains", joined == CHAINS_PER_LEVEL * len(PARTITION_INSTANCES),
                 f"{joined} of {CHAINS_PER_LEVEL * len(PARTITION_INSTANCES)} partition chains joined to "
                 f"scan_in[4p+4+k] and scan_out[4p+4+k]")


def design_pin_box(pin):
    """The bounding box of a top pin's placed shapes, or None while it is unplaced."""
    xs, ys = [], []
    for port in pin["ports"]:
        if port["status"] == "UNPLACED":
            return None
        for _, (x1, y1, x2, y2) in port["shapes"]:
            for x, y in ((x1, y1), (x2, y2)):
                px, py = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
                          "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}[port["orient"]]
                xs.append(port["x"] + px)
                ys.append(port["y"] + py)
    if not xs:
        return None
    return (min(xs), min(ys), max(xs), max(ys))


if __name__ == "__main__":
    sys.exit(main())
