#!/usr/bin/env python3
# Floorplan figures of both levels

import argparse
import sys

from check_floorplan import CHANNEL_WIDTH, PARTITION, PARTITION_INSTANCES, PARTITION_UTILIZATION, ParseError
from check_floorplan import read_settings, setting
from layout_files import components, core_of, placed_size, read_def, read_lefs, read_netlist

DIE_TOLERANCE = 0.0005
UTILIZATION_TOLERANCE = 1.0
CHANNEL_TOLERANCE = 0.0015


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"measure_floorplan: {name}: {'PASS' if ok else 'FAIL'}: {detail}", flush=True)
        self.failed += not ok

    def figure(self, name, detail):
        print(f"measure_floorplan: {name}: {detail}", flush=True)


def boxes_of(layout, library):
    """Placed box, master and class of every component."""
    boxes = {}
    for name, (master, x, y, orient) in components(layout).items():
        macro = library.macros.get(master)
        if macro is None:
            raise ParseError(f"no LEF for {master}")
        width, height = placed_size(macro, orient)
        boxes[name] = ((x, y, x + width, y + height), master, macro.kind)
    return boxes


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def gap(a, b):
    """Clear distance between two boxes along x and along y; negative where they overlap."""
    return max(a[0], b[0]) - min(a[2], b[2]), max(a[1], b[1]) - min(a[3], b[3])


def measure_partition(arguments, library, report):
    # Size the partition's start from the synthesized netlist
    layout = read_def(arguments.partition_def, ["COMPONENTS"])
    if layout.name != PARTITION:
        raise ParseError(f"{arguments.partition_def} holds {layout.name}, not {PARTITION}")
    netlist = read_netlist(arguments.netlist)
    cells = 0.0
    spares = 0
    spare_area = 0.0
    for name, (master, _) in netlist.instances.items():
        macro = library.macros.get(master)
        if macro is None:
            raise ParseError(f"no LEF for {master} of the netlist")
        if not macro.kind.startswith("BLOCK"):
            cells += macro.width * macro.height
        if name.startswith("spare_"):
            spares += 1
            spare_area += macro.width * macro.height
    core = core_of(layout, library)
    boxes = boxes_of(layout, library)
    macros = sum(area(box) for box, _, kind in boxes.values() if kind.startswith("BLOCK"))
    placed = sum(area(box) for box, _, kind in boxes.values() if kind.startswith("CORE") and "SPACER" not in kind)

    # Report the utilization
    core_area = area(core)
    start = 100.0 * (cells + macros) / core_area
    report.check("partition utilization", abs(start - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{start:.2f}% = ({cells:.0f} um2 of synthesized cells + {macros:.0f} um2 of SRAMs) / "
                 f"{core_area:.0f} um2 of core ({core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um), "
                 f"wanted {PARTITION_UTILIZATION:g}% within {UTILIZATION_TOLERANCE:g} point")
    report.figure("partition spare cells", f"{spares} cells, {spare_area:.0f} um2 of the {cells:.0f} um2 of synthesized cells")
    report.figure("partition cells in the free core",
                  f"{100.0 * cells / (core_area - macros):.2f}% = {cells:.0f} um2 of synthesized cells / "
                  f"{core_area - macros:.0f} um2 of core less the SRAMs")
    report.figure("partition cells as routed",
                  f"{100.0 * placed / (core_area - macros):.2f}% = {placed:.0f} um2 of cells without fill / "
                  f"{core_area - macros:.0f} um2 of core less the SRAMs")

    # Check the outline against the frozen one in the flow settings
    outline = setting(read_settings(arguments.config), "DIE_AREA", {})
    try:
        frozen = [float(word) for word in outline.split()]
    except (AttributeError, ValueError):
        frozen = []
    if len(frozen) != 4:
        raise ParseError(f"{arguments.config}: no frozen DIE_AREA of four numbers")
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.check("partition die", all(abs(want - have) <= DIE_TOLERANCE for want, have in zip(frozen, die)),
                 f"{width:.3f} x {height:.3f} um, wanted the frozen {frozen[2] - frozen[0]:.3f} x "
                 f"{frozen[3] - frozen[1]:.3f} um")


def measure_top(arguments, library, report):
    # Find the partitions and the SRAMs
    layout = read_def(arguments.top_def, ["COMPONENTS"])
    boxes = boxes_of(layout, library)
    missing = [name for name in PARTITION_INSTANCES if name not in boxes]
    if missing:
        raise ParseError(f"{arguments.top_def}: no partition instances {', '.join(missing)}")
    partitions = {name: boxes[name][0] for name in PARTITION_INSTANCES}
    srams = {name: box for name, (box, _, kind) in boxes.items() if kind.startswith("BLOCK") and name not in partitions}
    cells = {name: box for name, (box, _, kind) in boxes.items() if kind.startswith("CORE") and "SPACER" not in kind}
    die = layout.die
    report.figure("top die", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(srams)} SRAMs")

    # Measure the gaps between partitions
    names = PARTITION_INSTANCES
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            across_x, across_y = gap(partitions[first], partitions[second])
            if across_y < 0 < across_x:
                low, high = sorted((partitions[first], partitions[second]), key=lambda box: box[0])
                channel = (low[2], max(low[1], high[1]), high[0], min(low[3], high[3]))
                inside = [name for name, box in cells.items() if gap(box, channel)[0] < 0 and gap(box, channel)[1] < 0]
                report.check(f"channel {first} {second}", across_x <= CHANNEL_WIDTH + CHANNEL_TOLERANCE and not inside,
                             f"{across_x:.3f} um wide, at most {CHANNEL_WIDTH:g}; {len(inside)} cells other than "
                             f"fill in it" + (f" such as {inside[0]}" if inside else ""))
            elif across_x < 0 < across_y:
                report.figure(f"band {first} {second}", f"{across_y:.3f} um between the rows, which holds the top's "
                              f"logic and SRAMs and is no channel")

    # Measure the gaps to the SRAMs and the die edge
    for sram, box in sorted(srams.items()):
        distance, nearest = min((max(gap(box, partitions[name])), name) for name in names)
        other = partitions[nearest]
        low, high = (other, box) if other[3] <= box[1] else (box, other)
        strip = (max(box[0], other[0]), low[3], min(box[2], other[2]), high[1])
        inside = [name for name, cell in cells.items() if gap(cell, strip)[0] < 0 and gap(cell, strip)[1] < 0]
        report.figure(f"SRAM {sram}", f"{distance:.3f} um to {nearest}, a strip of the band with {len(inside)} cells")
    for name in names:
        box = partitions[name]
        edges = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
        near = sorted(edges, key=edges.get)[:2]
        report.figure(f"die edge {name}", " and ".join(f"{edges[side]:.3f} um to the {side} edge" for side in near))


def main():
    parser = argparse.ArgumentParser(description="Measure the partition's starting utilization and outline and the "
                                                 "top's channels from the final DEFs.")
    parser.add_argument("--partition-def", required=True, help="final DEF of the partition")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the partition, which the floorplan sizes")
    parser.add_argument("--top-def", required=True, help="final DEF of the top")
    parser.add_argument("--config", required=True, help="the partition's flow settings, which hold the frozen outline")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, SRAM and partition LEFs")
    arguments = parser.parse_args()
    report = Report()
    try:
        library = read_lefs(arguments.lef)
        measure_partition(arguments, library, report)
        measure_top(arguments, library, report)
    except ParseError as error:
        report.check("input", False, str(error))
    print(f"measure_floorplan: {'FAIL' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
