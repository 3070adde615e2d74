#!/usr/bin/env python3
# Broken copy of a DEF's pins

import argparse
import re
import sys


def number_pairs(line):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]


def move_pin(lines, name, die, shift):
    """Place an N-oriented pin so that its shape ends SHIFT units inside the die's east edge."""
    shape = [line for line in lines if line.strip().startswith("+ LAYER")]
    place = [number for number, line in enumerate(lines) if re.search(r"\+ (PLACED|FIXED)", line)]
    if len(shape) != 1 or len(place) != 1 or not lines[place[0]].rstrip().rstrip(";").strip().endswith(" N"):
        raise SystemExit(f"break_pins.py: {name} is not a single N-oriented shape, so it is left as it is")
    right = max(x for x, _ in number_pairs(shape[0]))
    (x, y), = number_pairs(lines[place[0]])
    lines[place[0]] = lines[place[0]].replace(f"( {x} {y} )", f"( {die[2] - right - shift} {y} )")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF's pins with three pins broken.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF to copy")
    parser.add_argument("--out", required=True, help="broken copy, up to the end of its pins")
    parser.add_argument("--wrong-edge", required=True, help="west pin to move onto the east edge")
    parser.add_argument("--off-edge", required=True, help="east pin to move 5 um inside the die")
    parser.add_argument("--no-shape", required=True, help="pin whose shape to remove")
    arguments = parser.parse_args()

    # Copy the header and sort the pin statements
    header = []
    statements = []
    die = None
    units = None
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                die = [value for pair in number_pairs(line) for value in pair]
            if not statements and not line.startswith("PINS"):
                header.append(line)
                continue
            if line.startswith("END PINS"):
                break
            if line.startswith("PINS") or line.lstrip().startswith("- "):
                statements.append([line])
            else:
                statements[-1].append(line)
    if die is None or units is None or len(statements) < 2:
        raise SystemExit(f"break_pins.py: {arguments.def_file} has no units, die area or pins")

    # Break the three pins
    broken = set()
    for lines in statements[1:]:
        name = lines[0].split()[1]
        if name == arguments.wrong_edge:
            move_pin(lines, name, die, 0)
            print(f"break_pins.py: moved {name} onto the east edge")
        elif name == arguments.off_edge:
            move_pin(lines, name, die, 5 * units)
            print(f"break_pins.py: moved {name} 5 um inside the east edge")
        elif name == arguments.no_shape:
            lines[:] = [line for line in lines if not line.strip().startswith("+ LAYER")]
            print(f"break_pins.py: removed the shape of {name}")
        else:
            continue
        broken.add(name)
    missing = {arguments.wrong_edge, arguments.off_edge, arguments.no_shape} - broken
    if missing:
        raise SystemExit(f"break_pins.py: no pin named {' '.join(sorted(missing))}")

    # Write the copy
    with open(arguments.out, "w") as handle:
        handle.writelines(header)
        for lines in statements:
            handle.writelines(lines)
        handle.write("END PINS\nEND DESIGN\n")
    print(f"break_pins.py: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
