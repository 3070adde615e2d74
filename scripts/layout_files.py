# LEF and DEF readers for the layout scripts

import os
import re

from check_floorplan import Macro, ParseError, Words, read_macro, transform


# LEF

class Library:
    def __init__(self):
        self.layers = []
        self.kinds = {}
        self.current_density = {}
        self.cut_width = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}
        self.temperatures = []


def read_lefs(paths):
    """Layers with their kind and average DC current limit, vias by layer, and macros with their pins."""
    library = Library()
    for path in paths:
        print(f"layout_files: reading {path}", flush=True)
        read_lef(path, library)
    return library


def read_lef(path, library):
    words = Words(path, "LEF")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if re.search(r"TEMPERATURE|deg(ree)?s?\s*C\b|°C", line, re.IGNORECASE):
                library.temperatures.append(f"{os.path.basename(path)}:{number}: {line.strip()}")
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
            if keyword == "LAYER":
                read_layer(path, library, name, body)
            elif keyword == "VIA":
                library.vias[name] = via_from_rects(path, name, body)
            elif keyword == "SITE" and "SIZE" in body:
                at = body.index("SIZE")
                library.sites[name] = (float(body[at + 1]), float(body[at + 3]))
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            words.skip_to_end(keyword)
        elif keyword == "MACRO":
            macro = Macro(words.take())
            read_macro(words, macro)
            library.macros[macro.name] = macro
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                         "CLEARANCEMEASURE", "USEMINSPACING", "NOWIREEXTENSIONATPIN", "FIXEDMASK"):
            words.statement()
        else:
            raise ParseError(f"{path}:{line}: unparsed line at {keyword}")
    raise ParseError(f"{path}: no END LIBRARY")


def read_layer(path, library, name, body):
    upper = [word.upper() for word in body]
    if "TYPE" not in upper:
        raise ParseError(f"{path}: layer {name} has no TYPE")
    kind = upper[upper.index("TYPE") + 1]
    if name not in library.kinds:
        library.layers.append(name)
    library.kinds[name] = kind
    if kind == "CUT" and "WIDTH" in upper:
        library.cut_width[name] = float(body[upper.index("WIDTH") + 1])
    for index, word in enumerate(upper):
        if word == "DCCURRENTDENSITY" and index + 2 < len(upper) and upper[index + 1] == "AVERAGE":
            try:
                library.current_density[name] = float(body[index + 2])
            except ValueError:
                raise ParseError(f"{path}: layer {name} gives its DC current limit as a table, not a value")


def via_from_rects(path, name, body):
    """Cut count and metal rectangles of a via made of LAYER and RECT statements."""
    via = {"layers": [], "cuts": None, "rects": {}}
    layer = None
    index = 0
    while index < len(body):
        word = body[index].upper()
        if word == "LAYER":
            layer = body[index + 1]
            via["layers"].append(layer)
            index += 2
        elif word == "RECT":
            numbers = [value for value in body[index + 1:index + 8] if value not in ("(", ")", ";")]
            if numbers and numbers[0].upper() == "MASK":
                numbers = numbers[2:]
            via["rects"].setdefault(layer, []).append(tuple(float(value) for value in numbers[:4]))
            index += 1
        else:
            index += 1
    return via


# DEF

class Layout:
    def __init__(self):
        self.name = ""
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.sections = {}


def read_def(path, wanted):
    """The header of a DEF and the statements of the wanted sections, each a list of words."""
    if not os.path.isfile(path):
        raise ParseError(f"missing DEF file {path}")
    print(f"layout_files: reading {path}", flush=True)
    with open(path) as handle:
        text = re.sub(r"(?m)^[ \t]*#[^\n]*", "", handle.read())
    layout = Layout()
    first = min([at for at in (text.find("\n" + section + " ") for section in
                              ("COMPONENTS", "VIAS", "PINS", "SPECIALNETS", "NETS")) if at >= 0] or [len(text)])
    header = text[:first]
    match = re.search(r"^DESIGN\s+(\S+)\s*;", header, re.MULTILINE)
    if not match:
        raise ParseError(f"{path}: no DESIGN")
    layout.name = match.group(1)
    match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", header, re.MULTILINE)
    if not match:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    layout.units = float(match.group(1))
    match = re.search(r"^DIEAREA\s+(.*?);", header, re.MULTILINE)
    if not match:
        raise ParseError(f"{path}: no DIEAREA")
    points = [float(value) / layout.units for value in re.findall(r"-?\d+", match.group(1))]
    if len(points) < 4:
        raise ParseError(f"{path}: unparsed DIEAREA")
    layout.die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)(.*?);", header, re.MULTILINE):
        rest = match.group(6).split()
        repeat = [1, 1, 0.0, 0.0]
        if "DO" in rest:
            at = rest.index("DO")
            repeat[:2] = int(rest[at + 1]), int(rest[at + 3])
        if "STEP" in rest:
            at = rest.index("STEP")
            repeat[2:] = float(rest[at + 1]) / layout.units, float(rest[at + 2]) / layout.units
        layout.rows.append((match.group(2), float(match.group(3)) / layout.units,
                            float(match.group(4)) / layout.units, *repeat))

    # Split each wanted section into its statements
    for section in wanted:
        start = text.find("\n" + section + " ")
        if start < 0:
            raise ParseError(f"{path}: no {section} section")
        end = text.find("\nEND " + section, start)
        if end < 0:
            raise ParseError(f"{path}: {section} has no END")
        head, _, body = text[start + 1:end].partition(";")
        count = int(head.split()[1])
        statements = [part.split() for part in body.split(";")]
        statements = [words for words in statements if words]
        if len(statements) != count or any(words[0] != "-" for words in statements):
            raise ParseError(f"{path}: {section} announces {count} items and holds {len(statements)}")
        layout.sections[section] = statements
    return layout


def def_vias(layout):
    """Cut count and metal rectangles of each via of the DEF's VIAS section."""
    units = layout.units
    vias = {}
    for words in layout.sections.get("VIAS", []):
        name = words[1]
        groups = {}
        rects = []
        current = None
        for word in words[2:]:
            if word == "+":
                current = None
                continue
            if current is None:
                current = word
                if current in ("RECT", "POLYGON"):
                    rects.append([current])
                    current = "SHAPE"
                else:
                    groups[current] = []
                continue
            if current == "SHAPE":
                rects[-1].append(word)
            else:
                groups[current].append(word)
        if "PATTERN" in groups:
            raise ParseError(f"via {name} leaves cuts out by a PATTERN")
        if "VIARULE" in groups:
            vias[name] = generated_via(name, groups, units)
        else:
            via = {"layers": [], "cuts": None, "rects": {}}
            for shape in rects:
                if shape[0] != "RECT":
                    raise ParseError(f"via {name} has a polygon")
                values = [value for value in shape[2:] if value not in ("(", ")")]
                if values and values[0] == "MASK":
                    values = values[2:]
                if shape[1] not in via["layers"]:
                    via["layers"].append(shape[1])
                via["rects"].setdefault(shape[1], []).append(tuple(float(value) / units for value in values[:4]))
            vias[name] = via
    return vias


def generated_via(name, groups, units):
    try:
        bottom, cut, top = groups["LAYERS"]
        cut_width, cut_height = (float(value) / units for value in groups["CUTSIZE"])
        space_x, space_y = (float(value) / units for value in groups["CUTSPACING"])
        enclosure = [float(value) / units for value in groups["ENCLOSURE"]]
        rows, columns = (int(value) for value in groups.get("ROWCOL", ["1", "1"]))
        origin = [float(value) / units for value in groups.get("ORIGIN", ["0", "0"])]
        offset = [float(value) / units for value in groups.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError):
        raise ParseError(f"via {name}: unparsed VIARULE parameters {groups}")
    half_x = (columns * cut_width + (columns - 1) * space_x) / 2
    half_y = (rows * cut_height + (rows - 1) * space_y) / 2
    rects = {
        cut: [(origin[0] - half_x, origin[1] - half_y, origin[0] + half_x, origin[1] + half_y)],
        bottom: [(origin[0] + offset[0] - half_x - enclosure[0], origin[1] + offset[1] - half_y - enclosure[1],
                  origin[0] + offset[0] + half_x + enclosure[0], origin[1] + offset[1] + half_y + enclosure[1])],
        top: [(origin[0] + offset[2] - half_x - enclosure[2], origin[1] + offset[3] - half_y - enclosure[3],
               origin[0] + offset[2] + half_x + enclosure[2], origin[1] + offset[3] + half_y + enclosure[3])],
    }
    return {"layers": [bottom, cut, top], "cuts": rows * columns, "cut_area": cut_width * cut_height, "rects": rects}


def components(layout):
    """Placed components: name to (master, x, y, orientation)."""
    placed = {}
    units = layout.units
    for words in layout.sections.get("COMPONENTS", []):
        name, master = words[1], words[2]
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                at = words.index(key)
                placed[name] = (master, float(words[at + 2]) / units, float(words[at + 3]) / units, words[at + 5])
                break
    return placed


def placed_rect(macro, orient, x, y, rect):
    """A rectangle of a master at its placed position."""
    corners = [transform(orient, macro.width, macro.height, px, py) for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def placed_size(macro, orient):
    if orient in ("W", "E", "FW", "FE"):
        return macro.height, macro.width
    return macro.width, macro.height


def core_of(layout, library):
    """The union of the rows, which is the core."""
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        width, height = site_size(library, site)
        boxes.append((x, y, x + step_x * (count_x - 1) + width, y + step_y * (count_y - 1) + height))
    if not boxes:
        raise ParseError(f"{layout.name}: no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def site_size(library, site):
    if site not in library.sites:
        raise ParseError(f"no LEF for the site {site}")
    return library.sites[site]


# Structural Verilog

class Netlist:
    def __init__(self):
        self.name = ""
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path):
    """One flat module: its ports and their directions, and each instance's master and pin connections by bit."""
    if not os.path.isfile(path):
        raise ParseError(f"missing netlist {path}")
    print(f"layout_files: reading {path}", flush=True)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    netlist = Netlist()
    modules = re.findall(r"(?:^|\s)module\s", text)
    if len(modules) != 1:
        raise ParseError(f"{path}: {len(modules)} modules, the readers take one flat module")
    for statement in split_statements(text):
        words = statement.split(None, 1)
        keyword = words[0]
        rest = words[1] if len(words) > 1 else ""
        if keyword == "endmodule":
            continue
        if keyword == "module":
            netlist.name = rest.split("(")[0].strip()
        elif keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            read_declaration(netlist, keyword, rest)
        elif keyword == "assign":
            left, _, right = rest.partition("=")
            netlist.assigns += list(zip(bits_of(netlist, left), bits_of(netlist, right)))
        else:
            read_instance(path, netlist, keyword, rest)
    return netlist


def split_statements(text):
    statements = []
    for part in text.split(";"):
        part = part.strip()
        while part.startswith("endmodule"):
            part = part[len("endmodule"):].strip()
        if part:
            statements.append(part)
    return statements


def read_declaration(netlist, keyword, rest):
    match = re.match(r"\s*(?:wire\s+|reg\s+)?(?:signed\s+)?(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)", rest, re.DOTALL)
    names = [name.strip() for name in match.group(4).split(",") if name.strip()]
    for name in names:
        if match.group(1):
            netlist.widths[name] = (int(match.group(2)), int(match.group(3)))
        if keyword in ("input", "output", "inout"):
            netlist.ports[name] = keyword


def bits_of(netlist, expression):
    """The bits of a connection, most significant first; constants as None."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ParseError(f"unparsed concatenation {expression}")
        bits = []
        for term in split_top(expression[1:-1]):
            bits += bits_of(netlist, term)
        return bits
    if not expression:
        return []
    if re.fullmatch(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+", expression):
        match = re.fullmatch(r"(\d*)'[bBhHdDoO].*", expression)
        return [None] * (int(match.group(1)) if match and match.group(1) else 1)
    if expression.startswith("\\"):
        return [expression.split()[0]]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", expression)
    if not match:
        raise ParseError(f"unparsed connection {expression}")
    name, high, low = match.groups()
    if high is not None and low is None:
        return [f"{name}[{high}]"]
    if high is None:
        if name not in netlist.widths:
            return [name]
        high, low = netlist.widths[name]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def read_instance(path, netlist, master, rest):
    match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", rest, re.DOTALL)
    if not match:
        raise ParseError(f"{path}: unparsed statement {master} {rest[:60]}")
    name = match.group(1).lstrip("\\")
    pins = {}
    for connection in split_top(match.group(2)):
        found = re.fullmatch(r"\.\s*(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", connection, re.DOTALL)
        if not found:
            raise ParseError(f"{path}: instance {name}: unparsed connection {connection}")
        pins[found.group(1)] = [bit.lstrip("\\") if bit else bit for bit in bits_of(netlist, found.group(2))]
    netlist.instances[name] = (master, pins)
