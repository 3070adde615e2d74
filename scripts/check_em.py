#!/usr/bin/env python3
# Power grid electromigration check

import argparse
import csv
import os
import sys
from collections import defaultdict

from check_floorplan import ParseError
from layout_files import components, def_vias, placed_rect, read_def, read_lefs

BUCKET = 5.0
TOLERANCE = 0.003
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
COLUMNS = ["Node0 Layer", "Node0 X", "Node0 Y", "Node1 Layer", "Node1 X", "Node1 Y", "Current"]


class Shapes:
    """Rectangles by layer, found by the points that they contain."""

    def __init__(self):
        self.buckets = defaultdict(list)
        self.count = defaultdict(int)

    def add(self, layer, rect, kind):
        self.count[kind] += 1
        for i in range(int(rect[0] // BUCKET), int(rect[2] // BUCKET) + 1):
            for j in range(int(rect[1] // BUCKET), int(rect[3] // BUCKET) + 1):
                self.buckets[(layer, i, j)].append(rect)

    def at(self, layer, x, y):
        found = []
        for rect in self.buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), ()):
            if inside(rect, x, y):
                found.append(rect)
        return found


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def inside(rect, x, y):
    return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE


def across(rect):
    """The width of a shape for any segment on it: its shorter side."""
    return min(rect[2] - rect[0], rect[3] - rect[1])


# Special wiring

def read_wiring(layout, library, nets):
    """Shapes and via placements of the supply nets, and the pin names that tie them to instances."""
    units = layout.units
    vias = def_vias(layout)
    shapes = Shapes()
    placements = defaultdict(list)
    pin_names = set()
    found = set()
    for words in layout.sections["SPECIALNETS"]:
        net = words[1]
        if net not in nets:
            continue
        found.add(net)
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 1] == "*":
                pin_names.add(words[index + 2])
            index = words.index(")", index) + 1
        while index < len(words):
            word = words[index]
            if word == "NEW":
                index = read_wire(words, index + 1, units, vias, library, shapes, placements)
            elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index = read_wire(words, index + 2, units, vias, library, shapes, placements)
            elif word == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                values = [float(value) / units for value in words[index + 3:index + 11] if value not in ("(", ")")]
                shapes.add(layer, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3])), "special wiring")
                index += 11
            elif word == "+" and words[index + 1] in ("POLYGON", "VIA", "SHIELD"):
                raise ParseError(f"net {net}: unparsed special wiring + {words[index + 1]}")
            elif word == "+":
                index += 2
                while index < len(words) and words[index] not in ("+", "NEW"):
                    index += 1
            else:
                raise ParseError(f"net {net}: unparsed special wiring at {word}")
    missing = sorted(set(nets) - found)
    if missing:
        raise ParseError(f"no special wiring of {', '.join(missing)}")
    return shapes, placements, pin_names


def read_wire(words, index, units, vias, library, shapes, placements):
    """One wire: its path segments and the vias on it, up to the next NEW or option."""
    layer = words[index]
    width = float(words[index + 1]) / units
    index += 2
    previous = None
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
        elif word in ("NEW", "+"):
            break
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = previous[0] if values[0] == "*" else float(values[0]) / units
            y = previous[1] if values[1] == "*" else float(values[1]) / units
            extension = float(values[2]) / units if len(values) > 2 else 0.0
            if previous is not None:
                add_segment(shapes, layer, width, previous, (x, y), extension)
            previous = (x, y)
            index = close + 1
        elif word == "MASK":
            index += 2
        else:
            if previous is None:
                raise ParseError(f"via {word} without a point")
            if word not in vias and word not in library.vias:
                raise ParseError(f"no definition of via {word}")
            via = vias.get(word) or library.vias[word]
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                if words[index] != "N":
                    raise ParseError(f"via {word} placed turned {words[index]}")
                index += 1
            if index < len(words) and words[index] == "DO":
                raise ParseError(f"via array of {word}")
            add_via(shapes, placements, library, word, via, previous)
    return index


def add_segment(shapes, layer, width, start, end, extension):
    (x0, y0), (x1, y1) = start, end
    half = width / 2
    if y0 == y1:
        rect = (min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half)
    elif x0 == x1:
        rect = (x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension)
    else:
        raise ParseError(f"diagonal wire on {layer} from {start} to {end}")
    shapes.add(layer, rect, "special wiring")


def add_via(shapes, placements, library, name, via, point):
    cut_layers = [layer for layer in via["layers"] if library.kinds.get(layer) == "CUT"]
    metals = [layer for layer in via["layers"] if library.kinds.get(layer) == "ROUTING"]
    if len(cut_layers) != 1 or len(metals) != 2:
        raise ParseError(f"via {name} has layers {via['layers']}, not two metals and a cut")
    cut = cut_layers[0]
    cuts = via["cuts"] if via["cuts"] is not None else len(via["rects"].get(cut, []))
    cut_area = via.get("cut_area") or area(via["rects"][cut][0])
    bottom, top = sorted(metals, key=library.layers.index)
    placed = {}
    for layer in metals:
        boxes = [(point[0] + r[0], point[1] + r[1], point[0] + r[2], point[1] + r[3]) for r in via["rects"][layer]]
        placed[layer] = boxes
        for box in boxes:
            shapes.add(layer, box, "via metal")
    placement = {"name": name, "point": point, "cut": cut, "cuts": cuts, "cut_area": cut_area, "bottom": placed[bottom],
                 "top": placed[top], "segments": 0}
    for box in placed[bottom] + placed[top]:
        for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                bucket = placements[(bottom, top, i, j)]
                if not bucket or bucket[-1] is not placement:
                    bucket.append(placement)


def add_pins(shapes, layout, library, pin_names):
    """Supply pin shapes of every placed instance whose master has a LEF."""
    instances = 0
    unknown = set()
    for name, (master, x, y, orient) in components(layout).items():
        macro = library.macros.get(master)
        if macro is None:
            unknown.add(master)
            continue
        pins = [pin for pin_name, pin in macro.pins.items() if pin_name in pin_names]
        if pins:
            instances += 1
        for pin in pins:
            for layer, rect in pin["shapes"]:
                shapes.add(layer, placed_rect(macro, orient, x, y, rect), "instance pins")
    if unknown:
        raise ParseError(f"no LEF for {', '.join(sorted(unknown)[:5])}")
    return instances


# Segments

def find_via(placements, bottom, top, start, end):
    """The via that a via segment belongs to: one whose metal holds a node, or whose centre lies between them.

    The analysis puts its nodes on a grid of its own, so a via's nodes may both lie just outside its metal.
    Where several vias qualify, the one nearest the segment's middle is taken.
    """
    low = (min(start[0], end[0]) - TOLERANCE, min(start[1], end[1]) - TOLERANCE)
    high = (max(start[0], end[0]) + TOLERANCE, max(start[1], end[1]) + TOLERANCE)
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    best = None
    for i in range(int(low[0] // BUCKET), int(high[0] // BUCKET) + 1):
        for j in range(int(low[1] // BUCKET), int(high[1] // BUCKET) + 1):
            for placement in placements.get((bottom, top, i, j), ()):
                x, y = placement["point"]
                boxes = placement["bottom"] + placement["top"]
                between = low[0] <= x <= high[0] and low[1] <= y <= high[1]
                if between or any(inside(box, *start) or inside(box, *end) for box in boxes):
                    distance = (x - middle[0]) ** 2 + (y - middle[1]) ** 2
                    if best is None or distance < best[0]:
                        best = (distance, id(placement), placement)
    return best[2] if best else None


def read_segments(path, net, library, shapes, placements):
    """Each segment of a current file with its layer, its current in mA and its width or via."""
    if not os.path.isfile(path):
        raise ParseError(f"missing current file {path}")
    print(f"check_em: reading {path}", flush=True)
    order = {layer: index for index, layer in enumerate(library.layers)}
    segments = []
    unmatched = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != len(COLUMNS) or \
                any(not name.startswith(column) for name, column in zip(header, COLUMNS)):
            raise ParseError(f"{path}: header {header} is not {', '.join(COLUMNS)}")
        for number, row in enumerate(rows, 2):
            try:
                layer0, layer1 = row[0], row[3]
                start = (float(row[1]), float(row[2]))
                end = (float(row[4]), float(row[5]))
                current = abs(float(row[6])) * 1000.0
            except (IndexError, ValueError):
                raise ParseError(f"{path}:{number}: unparsed row {row}")
            for layer in (layer0, layer1):
                if library.kinds.get(layer) != "ROUTING":
                    raise ParseError(f"{path}:{number}: {layer} is not a routing layer of the LEF")
            if layer0 == layer1:
                width = segment_width(shapes, layer0, start, end)
                if width is None:
                    unmatched.append(f"{layer0} ({start[0]:.3f}, {start[1]:.3f}) to ({end[0]:.3f}, {end[1]:.3f})")
                    continue
                segments.append((layer0, current, width, None, start, end))
            else:
                bottom, top = sorted((layer0, layer1), key=order.get)
                between = library.layers[order[bottom] + 1:order[top]]
                cuts = [layer for layer in between if library.kinds.get(layer) == "CUT"]
                if len(cuts) != 1 or any(library.kinds.get(layer) == "ROUTING" for layer in between):
                    raise ParseError(f"{path}:{number}: {layer0} and {layer1} are not neighbouring metals")
                placement = find_via(placements, bottom, top, start, end)
                if placement is not None:
                    placement["segments"] += 1
                segments.append((cuts[0], current, None, placement, start, end))
    print(f"check_em: {net}: {len(segments) + len(unmatched)} segments, {len(unmatched)} on no shape", flush=True)
    return segments, unmatched


def segment_width(shapes, layer, start, end):
    """The widest shape that holds the whole segment, or else the narrower end of a segment across two shapes."""
    first = shapes.at(layer, *start)
    whole = [across(rect) for rect in first if inside(rect, *end)]
    if whole:
        return max(whole)
    second = shapes.at(layer, *end)
    if first and second:
        return min(max(across(rect) for rect in first), max(across(rect) for rect in second))
    return None


# Report

def main():
    parser = argparse.ArgumentParser(description="Check the supply grid's segment currents against the LEF's DC limits.")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv of the static IR analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()
    try:
        failed = run(arguments)
    except ParseError as error:
        print(f"check_em: input: FAIL: {error}")
        failed = True
    print(f"check_em: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def run(arguments):
    # Read the layouts
    library = read_lefs(arguments.lef)
    if not library.current_density:
        raise ParseError("no layer of the LEFs gives DCCURRENTDENSITY AVERAGE")
    if library.temperatures:
        for line in library.temperatures:
            print(f"check_em: temperature in the LEF: {line}")
    else:
        print("check_em: the LEFs name no temperature for their DC current limits")
    layout = read_def(arguments.def_file, ["VIAS", "COMPONENTS", "SPECIALNETS"])
    shapes, placements, pin_names = read_wiring(layout, library, arguments.nets)
    instances = add_pins(shapes, layout, library, pin_names)
    print(f"check_em: {layout.name}: {shapes.count['special wiring']} wires, {shapes.count['via metal']} via metals, "
          f"{shapes.count['instance pins']} pin shapes of {instances} instances ({', '.join(sorted(pin_names))})",
          flush=True)

    # Read the currents
    segments = []
    unmatched = []
    for net in arguments.nets:
        found, missing = read_segments(os.path.join(arguments.ir, f"{net}.current.csv"), net, library, shapes,
                                       placements)
        segments += [(net,) + segment for segment in found]
        unmatched += [f"{net} {text}" for text in missing]
    if not segments:
        raise ParseError("no segments in the current files")
    if max(segment[2] for segment in segments) == 0.0:
        raise ParseError("every segment carries 0 A, so the analysis fed no load")

    # Rate each segment
    worst = {}
    over = defaultdict(int)
    count = defaultdict(int)
    single = {}
    by_area = {}
    assumed = defaultdict(int)
    for net, layer, current, width, placement, start, end in segments:
        if layer not in library.current_density:
            raise ParseError(f"the LEF gives no DC current limit for {layer}")
        limit = library.current_density[layer]
        if width is not None:
            ratio = current / (limit * width)
            detail = f"{current:.4f} mA on {width:.3f} um, limit {limit:g} mA/um"
        else:
            if placement is None:
                cuts = 1.0
                cut_area = library.cut_width.get(layer, 0.0) ** 2
                assumed[layer] += 1
            else:
                cuts = placement["cuts"] / placement["segments"]
                cut_area = placement["cut_area"]
            ratio = current / (limit * cuts)
            detail = f"{current:.4f} mA on {cuts:.3g} cuts, limit {limit:g} mA per cut"
            if current / limit > single.get(layer, 0.0):
                single[layer] = current / limit
            if cut_area and ratio / cut_area > by_area.get(layer, 0.0):
                by_area[layer] = ratio / cut_area
        count[layer] += 1
        if ratio > 1.0:
            over[layer] += 1
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, net, start, end, detail)

    # Report by layer
    failed = False
    for layer in [name for name in library.layers if name in count]:
        ratio, net, start, end, detail = worst[layer]
        line = (f"check_em: {layer}: {'FAIL' if over[layer] else 'PASS'}: {count[layer]} segments, worst {ratio:.3f} "
                f"of the limit ({net} at {start[0]:.3f} {start[1]:.3f}, {detail}), {over[layer]} over")
        if layer in single:
            line += (f"; {single[layer]:.3f} if every via segment had one cut, "
                     f"{by_area.get(layer, 0.0):.3f} if the limit were per um2 of cut")
        if assumed[layer]:
            line += f"; {assumed[layer]} segments on no via of the DEF taken as one cut"
        print(line)
        failed |= over[layer] > 0
    if unmatched:
        print(f"check_em: shapes: FAIL: {len(unmatched)} segments lie on no wire, via or pin shape, "
              f"such as {'; '.join(unmatched[:3])}")
        failed = True
    top = max(worst, key=lambda layer: worst[layer][0])
    print(f"check_em: worst {worst[top][0]:.3f} of the limit on {top}, "
          f"{sum(over.values())} of {sum(count.values())} segments over")
    return failed


if __name__ == "__main__":
    sys.exit(main())
