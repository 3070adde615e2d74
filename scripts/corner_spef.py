#!/usr/bin/env python3
# Corner extractions of a routed layout

# The kit has one set of extraction rules. Its max-RC and min-RC corners are taken as the nominal extraction with
# every capacitance 12% higher or lower, as the sign-off's timing extracts them, and wire resistance unchanged. The
# scale goes into the SPEF's capacitance unit, so that each corner file holds the nominal figures.

import argparse
import sys

SCALES = {"slow": 1.12, "typical": 1.0, "fast": 0.88}
NOMINAL_UNIT = "*C_UNIT 1 PF"
HEADER_LINES = 40


def fail(message):
    print(f"corner_spef: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--nominal", required=True, help="SPEF of the nominal extraction")
    parser.add_argument("--out", required=True, help="folder for CORNER.spef")
    parser.add_argument("--corners", nargs="+", default=list(SCALES), choices=list(SCALES))
    args = parser.parse_args()

    # Read the nominal extraction and find its capacitance unit
    try:
        with open(args.nominal) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {args.nominal}: {error}")
    head = text.split("\n", HEADER_LINES)[:HEADER_LINES]
    units = [line for line in head if line.startswith("*C_UNIT")]
    if units != [NOMINAL_UNIT]:
        fail(f"{args.nominal} has {units or 'no *C_UNIT line'} in its header, not '{NOMINAL_UNIT}'")
    nets = text.count("\n*D_NET ")
    if nets == 0:
        fail(f"{args.nominal} has no *D_NET section")
    print(f"corner_spef: {args.nominal}: {nets} nets")

    # Write each corner with its capacitance unit
    for corner in args.corners:
        unit = f"*C_UNIT {SCALES[corner]:g} PF"
        path = f"{args.out}/{corner}.spef"
        with open(path, "w") as handle:
            handle.write(text.replace(NOMINAL_UNIT, unit, 1))
        print(f"corner_spef: wrote {path} with '{unit}'")


if __name__ == "__main__":
    main()
