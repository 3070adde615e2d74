#!/usr/bin/env python3
# Pin map of a routed block

import argparse
import csv
import os
import re
import sys

EDGES = ("west", "north", "east", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SUPPLY_USES = ("POWER", "GROUND")


class InputError(Exception):
    pass


# Port rules of the interface description

def read_table(lines, title):
    """Rows of the first list-table after the section TITLE, each a list of cell texts."""
    for number, line in enumerate(lines[:-1]):
        if line.strip() == title and re.fullmatch(r"-{3,}", lines[number + 1].strip()):
            break
    else:
        raise InputError(f"no section '{title}'")
    rows = []
    for line in lines[number + 2:]:
        row = re.match(r"\s*\* - ?(.*)", line)
        cell = re.match(r"\s+- ?(.*)", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif rows and line.strip() and not line.startswith(" "):
            break
        elif rows and line.strip():
            rows[-1][-1] += " " + line.strip()
    if len(rows) < 2:
        raise InputError(f"no table under '{title}'")
    return rows


def read_rules(path, title):
    """{port: (direction, width, edge)} from the port table of the interface description."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    rows = read_table(lines, title)
    header = [cell.lower() for cell in rows[0]]
    for column in ("port", "dir", "width", "edge"):
        if column not in header:
            raise InputError(f"{path}: the table under '{title}' has no column '{column}'")
    rules = {}
    for row in rows[1:]:
        cells = dict(zip(header, row))
        names = re.findall(r"``(\w+)``", cells["port"])
        edge = cells["edge"].strip()
        if not names or edge not in EDGES or not cells["width"].isdigit():
            raise InputError(f"{path}: cannot read the row {row}")
        for name in names:
            rules[name] = (cells["dir"].strip(), int(cells["width"]), edge)
    return rules


# Pins of the DEF

def orient(x, y, orientation):
    """A shape point turned as the pin's orientation turns it."""
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        raise InputError(f"unknown orientation {orientation}")
    return turns[orientation]


def points(tokens, start, count):
    """The coordinates of the next COUNT bracketed points from START, flat."""
    numbers = []
    cursor = tokens.index("(", start)
    for _ in range(count):
        if tokens[cursor] != "(" or tokens[cursor + 3] != ")":
            raise InputError(f"cannot read a point in {' '.join(tokens[:2])}")
        numbers += [int(tokens[cursor + 1]), int(tokens[cursor + 2])]
        cursor += 4
    return numbers


def parse_pin(tokens):
    """Name, direction, use and the placed shapes [(layer, x1, y1, x2, y2)] of one pin statement."""
    pin = {"name": tokens[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "shapes": [], "unplaced": False}
    ports = []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word != "+":
            index += 1
            continue
        keyword = tokens[index + 1]
        if keyword == "DIRECTION":
            pin["direction"] = tokens[index + 2]
        elif keyword == "USE":
            pin["use"] = tokens[index + 2]
        elif keyword == "PORT":
            ports.append({"rects": [], "place": None})
        elif keyword == "LAYER":
            if not ports:
                ports.append({"rects": [], "place": None})
            ports[-1]["rects"].append((tokens[index + 2], *points(tokens, index + 3, 2)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"rects": [], "place": None})
            x, y = points(tokens, index + 2, 1)
            ports[-1]["place"] = (x, y, tokens[tokens.index(")", index) + 1])
        index += 2
    for port in ports:
        if port["place"] is None:
            pin["unplaced"] = bool(port["rects"])
            continue
        px, py, orientation = port["place"]
        for layer, x1, y1, x2, y2 in port["rects"]:
            ax, ay = orient(x1, y1, orientation)
            bx, by = orient(x2, y2, orientation)
            pin["shapes"].append((layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))
    return pin


def read_def(path):
    """Design name, database units per micron, die box and pins of a DEF, read up to the end of its pins."""
    design = None
    units = None
    die = None
    statements = []
    with open(path) as handle:
        in_pins = False
        text = []
        for line in handle:
            words = line.split()
            if not in_pins:
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    if len(numbers) != 4:
                        raise InputError(f"{path}: the die area is not a rectangle")
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            text.append(line)
        else:
            raise InputError(f"{path}: no complete PINS section")
    if design is None or units is None or die is None:
        raise InputError(f"{path}: no design name, units or die area ahead of the pins")
    for statement in " ".join(text).replace("(", " ( ").replace(")", " ) ").split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            statements.append(parse_pin(tokens))
    return design, units, die, statements


# Checks and map

def split_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edges_touched(box, die):
    x1, y1, x2, y2 = box
    touched = []
    if x1 == die[0]:
        touched.append("west")
    if y2 == die[3]:
        touched.append("north")
    if x2 == die[2]:
        touched.append("east")
    if y1 == die[1]:
        touched.append("south")
    return touched


def build_map(units, die, pins, rules):
    """Rows of the map and the list of faults found."""
    faults = []
    rows = []
    bits = {}
    for pin in pins:
        name = pin["name"]
        base, index = split_name(name)
        bits.setdefault(base, []).append(index)
        direction = DIRECTIONS.get(pin["direction"], pin["direction"].lower())
        if base not in rules:
            faults.append(f"{name} is not a port of the interface description")
            continue
        rule_direction, _, rule_edge = rules[base]
        if direction != rule_direction:
            faults.append(f"{name} has direction {direction}; the interface gives {rule_direction}")
        if pin["unplaced"]:
            faults.append(f"{name} has a pin shape but no placement")
            continue
        if not pin["shapes"]:
            faults.append(f"{name} has no pin shape")
            continue
        box = (min(shape[1] for shape in pin["shapes"]), min(shape[2] for shape in pin["shapes"]),
               max(shape[3] for shape in pin["shapes"]), max(shape[4] for shape in pin["shapes"]))
        x = (box[0] + box[2]) / 2 / units
        y = (box[1] + box[3]) / 2 / units
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append(f"{name} at ({x:.3f}, {y:.3f}) um reaches outside the die")
            continue
        touched = edges_touched(box, die)
        if not touched:
            faults.append(f"{name} at ({x:.3f}, {y:.3f}) um touches no die edge")
            continue
        if len(touched) > 1:
            faults.append(f"{name} at ({x:.3f}, {y:.3f}) um sits in a corner, on the {' and '.join(touched)} edges")
            continue
        if touched[0] != rule_edge:
            faults.append(f"{name} is on the {touched[0]} edge; the interface gives {rule_edge}")
        layers = " ".join(sorted({shape[0] for shape in pin["shapes"]}))
        rows.append({"port": base, "direction": direction, "index": "" if index is None else index,
                     "edge": touched[0], "layer": layers, "x_um": f"{x:.3f}", "y_um": f"{y:.3f}"})

    # Compare each port's bits with its width
    for base, (_, width, _) in sorted(rules.items()):
        found = bits.get(base)
        if found is None:
            faults.append(f"{base} has no pin")
        elif width == 1 and found != [None]:
            faults.append(f"{base} has bits {sorted(found, key=str)}; the interface gives a single bit")
        elif width > 1 and sorted(found, key=str) != sorted(range(width), key=str):
            extra = sorted(set(found) - set(range(width)), key=str)
            absent = sorted(set(range(width)) - set(found))
            faults.append(f"{base} has bits {extra} beyond the interface's {width} and lacks bits {absent}")
    return rows, faults


def sort_key(row):
    along = float(row["y_um"]) if row["edge"] in ("west", "east") else float(row["x_um"])
    return EDGES.index(row["edge"]), along


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["port", "direction", "index", "edge", "layer", "x_um", "y_um"])
        writer.writeheader()
        writer.writerows(rows)


def write_rst(path, rows, design, source, die, units):
    title = f"Pin map of {design}"
    lines = [
        f".. Generated by scripts/pin_map.py from {source}; do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        f"The die is {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um. Each pin is given by the centre",
        "of its shape, in um from the die's lower left corner. The pins run edge by edge, west, north, east",
        "and south, and along each edge from its lower or left end.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for cells in [["port", "direction", "bit", "edge", "layer", "x (um)", "y (um)"]] + \
            [[f"``{row['port']}``", row["direction"], str(row["index"]), row["edge"], row["layer"], row["x_um"],
              row["y_um"]] for row in rows]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the pin map of a routed block and check its pins' edges.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--ports", required=True, help="interface description with the port table")
    parser.add_argument("--table", default="Top ports", help="section title of the port table")
    parser.add_argument("--csv", required=True, help="pin map to write as CSV")
    parser.add_argument("--rst", required=True, help="pin map to write as a reStructuredText table")
    arguments = parser.parse_args()

    try:
        rules = read_rules(arguments.ports, arguments.table)
        print(f"pin_map.py: {len(rules)} ports in the table '{arguments.table}' of {arguments.ports}")
        design, units, die, pins = read_def(arguments.def_file)
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"pin_map.py: FAIL: {error}")
        return 1
    signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    print(f"pin_map.py: {len(signals)} signal pins and {len(pins) - len(signals)} supply pins in "
          f"{arguments.def_file}, die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um")

    # Check the pins
    rows, faults = build_map(units, die, signals, rules)
    for fault in faults:
        print(f"pin_map.py: FAIL: {fault}")
    counts = {edge: sum(1 for row in rows if row["edge"] == edge) for edge in EDGES}
    print("pin_map.py: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES))
    if faults:
        print(f"pin_map.py: {len(faults)} faults, no map written")
        return 1

    # Write the map
    rows.sort(key=sort_key)
    write_csv(arguments.csv, rows)
    write_rst(arguments.rst, rows, design, os.path.basename(arguments.def_file), die, units)
    print(f"pin_map.py: wrote {arguments.csv} and {arguments.rst}, {len(rows)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
