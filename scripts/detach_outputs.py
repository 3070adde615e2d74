#!/usr/bin/env python3
"""Detach outputs from a flat Verilog netlist."""

import argparse
import re
import sys


def detach(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError("not a port of the module: " + " ".join(missing))

    # Drop the ports from the header and make their declarations wires
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            raise ValueError(f"found {count} output declarations of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        text = source.read()
    try:
        text = detach(text, arguments.ports)
    except ValueError as error:
        print(f"detach_outputs: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"detach_outputs: {arguments.output} without {' '.join(arguments.ports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
