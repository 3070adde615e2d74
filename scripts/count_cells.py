#!/usr/bin/env python3
"""Cells of a routed DEF by kind"""

import argparse
import re
import sys
from collections import Counter

KINDS = [
    ("spare", None),
    ("scan flip-flop", r"sg13g2_sdf"),
    ("plain flip-flop", r"sg13g2_df"),
    ("latch", r"sg13g2_dl[lh]"),
    ("clock gate", r"sg13g2_s?lgcp"),
    ("clock buffer", None),
    ("delay cell", r"sg13g2_dlygate"),
    ("buffer", r"sg13g2_buf"),
    ("inverter", r"sg13g2_inv"),
    ("tie", r"sg13g2_tie"),
    ("antenna diode", r"sg13g2_antenna"),
    ("filler and tap", r"sg13g2_(fill|decap|tap)"),
    ("SRAM", r"RM_IHPSG13"),
    ("partition", r"carrier_canceller"),
    ("logic", r"sg13g2_"),
]


def kind(name, master, clock_buffers):
    if name.startswith("spare_"):
        return "spare"
    if name in clock_buffers:
        return "clock buffer"
    for label, pattern in KINDS:
        if pattern and re.match(pattern, master):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    arguments = parser.parse_args()

    # Read the components and the clock nets' drivers
    components = {}
    clock_buffers = set()
    with open(arguments.def_file) as handle:
        text = handle.read()
    components_text = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets_text = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components_text or not nets_text:
        sys.exit(f"count_cells: {arguments.def_file} has no COMPONENTS or NETS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components_text.group(1), re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    for net in re.split(r"^\s*-\s+", nets_text.group(1), flags=re.M):
        if not net.strip():
            continue
        if "USE CLOCK" not in net:
            continue
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net):
            instance = instance.replace("\\", "")
            if pin == "X" and components.get(instance, "").startswith("sg13g2_buf"):
                clock_buffers.add(instance)

    # Count by kind, and the spares by master
    counts = Counter()
    spares = Counter()
    for name, master in components.items():
        label = kind(name, master, clock_buffers)
        if label is None:
            sys.exit(f"count_cells: no kind for {name} ({master})")
        counts[label] += 1
        if label == "spare":
            spares[master] += 1
    for label, _ in KINDS:
        print(f"{label},{counts[label]}")
    print(f"all,{sum(counts.values())}")
    for master in sorted(spares):
        print(f"spare {master},{spares[master]}")


if __name__ == "__main__":
    main()
