#!/usr/bin/env python3
# Boundary timing, views against flat

import argparse
import csv
import os
import re
import sys

KINDS = ("views", "flat")
DIRECTIONS = ("in", "out")
CHECKS = ("setup", "hold")
TOP_REGISTER = {"in": "start", "out": "end"}

PREFIX = "boundary_timing.tcl: "
LABEL = r"(?P<corner>\w+) (?P<mode>\w+) (?P<kind>\w+): "
PATTERNS = {
    "register": re.compile(LABEL + r"(?P<instance>\S+) (?P<direction>in|out) (?P<check>setup|hold): register "
                           r"(?P<register>\S+) slack (?P<slack>-?\d+\.\d+) ns, port (?P<port>\S+), inside (?P<inside>\S+)$"),
    "worst": re.compile(LABEL + r"(?P<instance>\S+) (?P<direction>in|out) (?P<check>setup|hold) worst: slack "
                        r"(?P<slack>-?\d+\.\d+) ns, (?P<role>setup|hold|recovery|removal) check, register (?P<register>\S+), "
                        r"port (?P<port>\S+), inside (?P<inside>\S+), clock (?P<clock>\S+) at (?P<clock_arrival>-?\d+\.\d+) ns$"),
    "ports": re.compile(LABEL + r"(?P<instance>\S+) (?P<direction>in|out): (?P<registers>\d+) top registers on "
                        r"(?P<ports>\d+) ports$"),
    "pass": re.compile(LABEL + r"PASS$"),
    "progress": re.compile(LABEL + r"(reading \d+ libraries and the top's netlist|\d+ leaf cells linked|every driver has "
                           r"its wires but \d+ partition outputs that the top leaves open|\d+ registers in the top)$"),
}


class InputError(Exception):
    pass


def read_log(path, corner, mode, kind):
    """Worst paths and per-register slacks of one session's log."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    worst = {}
    registers = {}
    passed = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith(PREFIX):
                continue
            text = line[len(PREFIX):]
            if text.startswith("FAIL"):
                raise InputError(f"{path}:{number}: the session failed: {text}")
            for name, pattern in PATTERNS.items():
                match = pattern.match(text)
                if match:
                    break
            else:
                raise InputError(f"{path}:{number}: cannot read '{line}'")
            fields = match.groupdict()
            if (fields["corner"], fields["mode"], fields["kind"]) != (corner, mode, kind):
                raise InputError(f"{path}:{number}: the line is of {fields['corner']} {fields['mode']} {fields['kind']}")
            if name == "pass":
                passed = True
            elif name in ("register", "worst"):
                fields["slack"] = float(fields["slack"])
                key = (fields["instance"], fields["direction"], fields["check"])
                if name == "worst":
                    if key in worst:
                        raise InputError(f"{path}:{number}: a second worst path for {' '.join(key)}")
                    worst[key] = fields
                else:
                    slacks = registers.setdefault(key, {})
                    if fields["register"] in slacks:
                        raise InputError(f"{path}:{number}: {fields['register']} is listed twice for {' '.join(key)}")
                    slacks[fields["register"]] = fields
    if not passed:
        raise InputError(f"{path} has no PASS line: the session did not finish")
    if not worst:
        raise InputError(f"{path} has no worst path")
    for key, path_fields in worst.items():
        slacks = registers.get(key, {})
        lowest = min((fields["slack"] for fields in slacks.values()), default=None)
        if lowest is None or abs(lowest - path_fields["slack"]) > 0.0005:
            raise InputError(f"{path}: the worst {' '.join(key)} path is not the lowest of its registers")
    return worst, registers


def difference(flat, views):
    return None if flat is None or views is None else flat - views


def number(value):
    return "" if value is None else f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder of CORNER_MODE_KIND.log")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--rst", required=True, help="table of the worst paths")
    parser.add_argument("--csv", required=True, help="every top register's slack in both kinds")
    args = parser.parse_args()

    # Read every session
    sessions = {}
    try:
        for corner in args.corners:
            for mode in args.modes:
                for kind in KINDS:
                    path = os.path.join(args.logs, f"{corner}_{mode}_{kind}.log")
                    sessions[corner, mode, kind] = read_log(path, corner, mode, kind)
                    print(f"boundary_summary: read {path}")
        for corner in args.corners:
            for mode in args.modes:
                views, flat = (set(sessions[corner, mode, kind][0]) for kind in KINDS)
                if views != flat:
                    raise InputError(f"{corner} {mode}: the views and flat timing give worst paths of other instances")
    except InputError as error:
        print(f"boundary_summary: FAIL: {error}")
        sys.exit(1)

    # Match each worst path with the same top register in the other kind
    rows = []
    spreads = []
    register_rows = []
    singles = []
    for corner in args.corners:
        for mode in args.modes:
            views_worst, views_registers = sessions[corner, mode, "views"]
            flat_worst, flat_registers = sessions[corner, mode, "flat"]
            for key in sorted(views_worst):
                instance, direction, check = key
                views_path = views_worst[key]
                flat_path = flat_worst[key]
                register = views_path["register"]
                flat_same = flat_registers.get(key, {}).get(register)
                flat_slack = flat_same["slack"] if flat_same else None
                rows.append({
                    "corner": corner, "mode": mode, "instance": instance, "direction": direction, "check": check,
                    "register": register, "port": views_path["port"], "views": views_path["slack"],
                    "views_role": views_path["role"], "flat": flat_slack,
                    "flat_role": flat_path["role"] if flat_path["register"] == register else "",
                    "difference": difference(flat_slack, views_path["slack"]),
                    "flat_worst": "" if flat_path["register"] == register else
                    f"{flat_path['register']} {flat_path['slack']:+.3f}",
                })

                # Compare every register that both kinds time
                both = sorted(set(views_registers.get(key, {})) & set(flat_registers.get(key, {})))
                alone = set(views_registers.get(key, {})) ^ set(flat_registers.get(key, {}))
                for kind, slacks in (("views", views_registers.get(key, {})), ("flat", flat_registers.get(key, {}))):
                    for name in sorted(alone & set(slacks)):
                        singles.append([corner, mode, instance, direction, check, f"``{name}``",
                                        f"``{slacks[name]['port']}``", kind, f"{slacks[name]['slack']:+.3f}"])
                differences = []
                for name in both:
                    views_slack = views_registers[key][name]["slack"]
                    flat_slack = flat_registers[key][name]["slack"]
                    differences.append((flat_slack - views_slack, name))
                    register_rows.append([corner, mode, instance, direction, check, name,
                                          views_registers[key][name]["port"], f"{views_slack:.3f}",
                                          flat_registers[key][name]["port"], f"{flat_slack:.3f}",
                                          f"{flat_slack - views_slack:+.3f}"])
                spreads.append((corner, mode, instance, direction, check, len(both), len(alone),
                                min(differences, default=(None, "")), max(differences, default=(None, ""))))

    # Write every register's slacks
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "mode", "instance", "direction", "check", "register", "views_port",
                         "views_slack_ns", "flat_port", "flat_slack_ns", "flat_minus_views_ns"])
        writer.writerows(register_rows)

    # Write the table of the worst paths and the spread of each group
    lines = [
        "Boundary timing, views against flat",
        "===================================",
        "",
        f"Written by scripts/boundary_summary.py from the logs in {args.logs}. Each row is an instance's worst path",
        "in the views, and the flat slack is that of the same top register (its start for an input, its end for an",
        "output). The difference is flat minus views, in ns.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["corner", "mode", "instance", "direction", "check", "top register", "port", "views, ns",
              "flat, ns", "difference", "flat's own worst, if another register"]
    body = [[row["corner"], row["mode"], row["instance"], row["direction"],
             row["check"] if row["views_role"] == row["check"] else f"{row['check']} ({row['views_role']})",
             f"``{row['register']}``", f"``{row['port']}``", number(row["views"]),
             number(row["flat"]) if row["flat_role"] in ("", row["check"]) else f"{number(row['flat'])} ({row['flat_role']})",
             number(row["difference"]), row["flat_worst"]] for row in rows]
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines += [
        "",
        "Every top register that both kinds time, and the range of its difference:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["corner", "mode", "instance", "direction", "check", "registers", "in one kind only",
              "lowest difference", "highest difference"]
    for cells in [header] + [[corner, mode, instance, direction, check, str(count), str(alone),
                              f"{number(low[0])} ``{low[1]}``" if low[0] is not None else "",
                              f"{number(high[0])} ``{high[1]}``" if high[0] is not None else ""]
                             for corner, mode, instance, direction, check, count, alone, low, high in spreads]:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines += ["", "Top registers that one kind alone times:", ""]
    if singles:
        lines += [".. list-table::", "   :header-rows: 1", ""]
        header = ["corner", "mode", "instance", "direction", "check", "top register", "port", "timed in", "slack, ns"]
        for cells in [header] + singles:
            lines.append(f"   * - {cells[0]}")
            lines += [f"     - {cell}" for cell in cells[1:]]
    else:
        lines.append("None.")
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Print the worst instance of each group
    print(f"{'corner':7}{'mode':6}{'dir':4}{'check':6}{'instance':14}{'views':>8}{'flat':>8}{'diff':>8}  register")
    for corner in args.corners:
        for mode in args.modes:
            for direction in DIRECTIONS:
                for check in CHECKS:
                    group = [row for row in rows if (row["corner"], row["mode"], row["direction"], row["check"]) ==
                             (corner, mode, direction, check)]
                    row = min(group, key=lambda row: row["views"])
                    print(f"{corner:7}{mode:6}{direction:4}{check:6}{row['instance']:14}{row['views']:8.3f}"
                          f"{number(row['flat']):>8}{number(row['difference']):>8}  {row['register']}")
    largest = max(((abs(value[0]), value[1], spread) for spread in spreads for value in spread[7:9]
                   if value[0] is not None), key=lambda item: item[0])
    print(f"boundary_summary: {len(register_rows)} register slacks in both kinds, the largest difference "
          f"{largest[0]:.3f} ns at {largest[1]} ({' '.join(largest[2][:5])})")
    for cells in singles:
        print(f"boundary_summary: {' '.join(cells[:5])}: {cells[5].strip('`')} through {cells[6].strip('`')} "
              f"is timed in the {cells[7]} alone, slack {cells[8]} ns")
    print(f"boundary_summary: wrote {args.rst} and {args.csv}")


if __name__ == "__main__":
    main()
