#!/usr/bin/env python3
# Worst setup and hold paths of the sign-off

import argparse
import json
import os
import re
import sys

LEVELS = (("partition", "carrier_canceller"), ("top", "echo_canceller"))
MODES = ("func", "shift")
CORNERS = (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C"), ("typical", "typ_1p20V_25C"))
CHECKS = (("setup", "max"), ("hold", "min"))

# Recovery and removal are the sign-off's own figures, kept apart from setup and hold
SKIPPED_GROUPS = ("asynchronous",)

NUMBER = r"-?\d+\.\d+"
CELL_ROW = re.compile(rf"^\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+) \((\S+)\)$")
PIN_ROW = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+) \((\S+)\)$")
LABEL_ROW = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})(?: [v^])?\s+(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                       r"input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|"
                       r"library (?:setup|hold|recovery|removal) time|max_delay|min_delay)$")
TOTAL_ROW = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.+)\))?$")
POINT_KIND = re.compile(r"^\s+\((.+)\)$")
SKIPPED_LINE = re.compile(r"^(\s*|-+|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description)$")
WARNING = re.compile(r"^\[WARNING STA-\d+\] No common period was found between clocks \S+ and \S+\.$")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
SRAM_OUTPUT = re.compile(r"/A_DOUT\[\d+\]$")
SRAM_PIN = re.compile(r"/A_(DIN|DOUT)\[\d+\]$")
VIEW = re.compile(r"^u_partition\d+$")

# Rounding of four digits on every row
ROW_TOLERANCE = 0.00025
TOTAL_TOLERANCE = 0.002
FIGURE_TOLERANCE = 0.0001


class ReportError(Exception):
    pass


def read_paths(path):
    """Every path of one report, as header fields and rows."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    paths = []
    current = None
    expect_kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"

            # Header lines
            match = POINT.match(line)
            if match:
                if match.group(1) == "Startpoint":
                    if current is not None:
                        raise ReportError(f"{where}: a path starts before the last one's slack")
                    current = {"where": where, "rows": [], "totals": {}}
                    paths.append(current)
                elif current is None:
                    raise ReportError(f"{where}: an endpoint outside a path")
                role = "start" if match.group(1) == "Startpoint" else "end"
                current[role] = match.group(2)
                current[role + "_kind"] = match.group(3)
                expect_kind = None if match.group(3) else role
                continue
            match = POINT_KIND.match(line)
            if match and expect_kind:
                current[expect_kind + "_kind"] = match.group(1)
                expect_kind = None
                continue
            if line.startswith("Path Group: ") and current is not None:
                current["group"] = line[len("Path Group: "):]
                continue
            if line.startswith("Path Type: ") and current is not None:
                current["type"] = line[len("Path Type: "):]
                continue
            if SKIPPED_LINE.match(line):
                continue
            if WARNING.match(line) and current is None:
                print(f"worst_paths: note {where}: {line}")
                continue
            if current is None:
                raise ReportError(f"{where}: cannot read '{line}' outside a path")

            # Path rows
            match = CELL_ROW.match(line)
            if match:
                current["rows"].append({"kind": "cell", "delay": float(match.group(4)), "time": float(match.group(5)),
                                        "pin": match.group(7), "cell": match.group(8), "line": line})
                continue
            match = PIN_ROW.match(line)
            if match:
                current["rows"].append({"kind": "pin", "delay": float(match.group(2)), "time": float(match.group(3)),
                                        "pin": match.group(5), "cell": match.group(6), "line": line})
                continue
            match = LABEL_ROW.match(line)
            if match:
                current["rows"].append({"kind": "label", "delay": float(match.group(1)), "time": float(match.group(2)),
                                        "label": match.group(3), "line": line})
                continue
            match = TOTAL_ROW.match(line)
            if match:
                name = match.group(2).split(" (")[0]
                if name == "data arrival time" and "arrival" not in current:
                    current["arrival"] = len(current["rows"])
                current["totals"].setdefault(name, float(match.group(1)))
                if name == "slack":
                    current["met"] = "MET" in match.group(2)
                    current = None
                continue
            raise ReportError(f"{where}: cannot read '{line}'")
    if current is not None:
        raise ReportError(f"{path}: the last path has no slack")
    if not paths:
        raise ReportError(f"{path}: no path")
    for item in paths:
        for field in ("start", "end", "group", "type", "arrival"):
            if field not in item:
                raise ReportError(f"{item['where']}: the path has no {field}")
        for field in ("data arrival time", "data required time", "slack"):
            if field not in item["totals"]:
                raise ReportError(f"{item['where']}: the path has no {field}")
    return paths


def check_times(item, rows, start_time):
    """Each row's time must be the last one's plus its delay."""
    time = start_time
    for row in rows:
        if row["kind"] == "label" and (row["label"].startswith("clock ") and row["label"].endswith("edge)")
                                       or row["label"] in ("max_delay", "min_delay")):
            time = row["time"]
            continue
        if abs(time + row["delay"] - row["time"]) > ROW_TOLERANCE:
            raise ReportError(f"{item['where']}: '{row['line'].strip()}' does not add up to {time + row['delay']:.4f}")
        time = row["time"]
    return time


def split_path(item, check):
    """Break one path into launch and capture clock, port budget, data arcs and the end's check."""
    rows = item["rows"]
    arrival_rows = rows[:item["arrival"]]
    required_rows = rows[item["arrival"]:]
    terms = {"launch": 0.0, "capture": 0.0, "port": 0.0, "cells": 0.0, "wire": 0.0, "sram": 0.0, "view": 0.0,
             "uncertainty": 0.0, "library": 0.0, "edges": 0.0, "exception": None, "sram_arc": None,
             "arcs": 0}

    # Find where the data starts: the port's external delay or the start's own output
    data_index = None
    for index, row in enumerate(arrival_rows):
        if row["kind"] == "label" and row["label"] == "input external delay":
            data_index = index
            break
        if row["kind"] == "cell" and row["pin"].rsplit("/", 1)[0] == item["start"]:
            data_index = index
            break
    if data_index is None:
        raise ReportError(f"{item['where']}: cannot find where the data leaves {item['start']}")

    # Launch clock
    launch_edge = 0.0
    launch_time = 0.0
    for row in arrival_rows[:data_index]:
        if row["kind"] == "label" and row["label"].startswith("clock ") and row["label"].endswith("edge)"):
            launch_edge = row["time"]
        elif row["kind"] == "label" and row["label"] != "clock source latency":
            raise ReportError(f"{item['where']}: '{row['label']}' inside the launch clock")
        launch_time = row["time"]
    terms["launch"] = launch_time - launch_edge

    # Data arcs
    for row in arrival_rows[data_index:]:
        if row["kind"] == "label":
            if row["label"] != "input external delay":
                raise ReportError(f"{item['where']}: '{row['label']}' inside the data path")
            terms["port"] += row["delay"]
        elif row["kind"] == "pin":
            terms["wire"] += row["delay"]
        elif SRAM_CELL.match(row["cell"]):
            terms["sram"] += row["delay"]
            terms["sram_arc"] = row["pin"]
        elif row["cell"] == "carrier_canceller":
            terms["view"] += row["delay"]
        else:
            terms["cells"] += row["delay"]
            terms["arcs"] += 1
    arrival = check_times(item, arrival_rows, 0.0)
    if abs(arrival - item["totals"]["data arrival time"]) > ROW_TOLERANCE:
        raise ReportError(f"{item['where']}: the rows reach {arrival:.4f}, not the arrival time")

    # Capture clock and the end's check
    capture_edge = None
    capture_time = None
    for row in required_rows:
        if row["kind"] == "label":
            label = row["label"]
            if label.startswith("clock ") and label.endswith("edge)"):
                capture_edge = row["time"]
                capture_time = row["time"]
            elif label in ("max_delay", "min_delay"):
                capture_edge = row["time"]
                capture_time = row["time"]
                terms["exception"] = f"{label} {row['delay']:.2f}"
            elif label == "clock source latency":
                capture_time = row["time"]
            elif label in ("clock uncertainty", "clock reconvergence pessimism"):
                terms["uncertainty"] += row["delay"]
            elif label.startswith("library "):
                terms["library"] += row["delay"]
            elif label == "output external delay":
                terms["port"] -= row["delay"]
            else:
                raise ReportError(f"{item['where']}: '{label}' in the required time")
        else:
            if capture_edge is None:
                raise ReportError(f"{item['where']}: a capture clock row before its edge")
            capture_time = row["time"]
    if capture_edge is None:
        raise ReportError(f"{item['where']}: no capture edge or path delay")
    terms["capture"] = capture_time - capture_edge
    terms["edges"] = capture_edge - launch_edge
    required = check_times(item, required_rows, 0.0)
    if abs(required - item["totals"]["data required time"]) > ROW_TOLERANCE:
        raise ReportError(f"{item['where']}: the rows reach {required:.4f}, not the required time")

    # Budget: what each term takes from the setup margin, or from the hold margin
    data = terms["cells"] + terms["wire"] + terms["sram"] + terms["view"]
    if check == "setup":
        slack = (terms["edges"] - terms["launch"] - terms["port"] - data + terms["capture"]
                 + terms["uncertainty"] + terms["library"])
        budget = {"cells": terms["cells"], "wire": terms["wire"], "SRAM CLK->DOUT": terms["sram"],
                  "partition view": terms["view"], "port budget": terms["port"],
                  "launch clock late": terms["launch"] - terms["capture"], "uncertainty less CRPR": -terms["uncertainty"],
                  "setup time": -terms["library"]}
    else:
        slack = (terms["launch"] + terms["port"] + data - terms["capture"] - terms["edges"]
                 - terms["uncertainty"] - terms["library"])
        budget = {"capture clock late": terms["capture"] - terms["launch"], "uncertainty less CRPR": terms["uncertainty"],
                  "hold time": terms["library"], "port budget": -terms["port"]}
    if abs(slack - item["totals"]["slack"]) > TOTAL_TOLERANCE:
        raise ReportError(f"{item['where']}: the terms give {slack:.4f} ns, the report {item['totals']['slack']:.4f} ns")
    terms["data"] = data
    terms["budget"] = budget
    terms["dominant"] = max(budget, key=lambda name: budget[name])
    return terms


def worst_path(path, check, path_type):
    """The least slack of a report outside the recovery and removal group."""
    paths = read_paths(path)
    for item in paths:
        if item["type"] != path_type:
            raise ReportError(f"{item['where']}: a {item['type']} path in a {check} report")
    for item in paths:
        item["terms"] = split_path(item, check)
    timed = [item for item in paths if item["group"] not in SKIPPED_GROUPS]
    if not timed:
        raise ReportError(f"{path}: no {check} path outside {', '.join(SKIPPED_GROUPS)}")
    worst = min(timed, key=lambda item: item["totals"]["slack"])
    registers = [item for item in timed if "port" not in (item["start_kind"] or "") and "port" not in
                 (item["end_kind"] or "") and item["group"] != "path delay" and not VIEW.match(item["start"])
                 and not VIEW.match(item["end"])]
    worst["register"] = min(registers, key=lambda item: item["totals"]["slack"]) if registers else None
    worst["groups"] = {}
    for item in timed:
        group = item["group"]
        if group not in worst["groups"] or item["totals"]["slack"] < worst["groups"][group]["totals"]["slack"]:
            worst["groups"][group] = item
    return worst


def read_figures(level_dir):
    """The sign-off's verdict and slack figures of a level."""
    report = os.path.join(level_dir, "signoff", "report.json")
    if not os.path.isfile(report):
        raise ReportError(f"{report} is missing")
    with open(report) as handle:
        data = json.load(handle)
    if not data.get("verdict"):
        raise ReportError(f"{report} has no verdict")
    return data


def sram_slacks(tsv, check):
    """Worst setup slack of a read out of an SRAM, or worst hold slack into one, from the sign-off's endpoint list."""
    if not os.path.isfile(tsv):
        raise ReportError(f"{tsv} is missing")
    with open(tsv) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]

    # Find the SRAMs by their data pins
    srams = set()
    for fields in rows:
        if fields[0] == "macro_pin":
            if len(fields) != 2:
                raise ReportError(f"{tsv}: cannot read macro pin row {fields}")
            if SRAM_PIN.search(fields[1]):
                srams.add(fields[1].rsplit("/", 1)[0])
    if not srams:
        raise ReportError(f"{tsv}: no SRAM among the macro pins")

    worst = None
    for fields in rows:
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ReportError(f"{tsv}: cannot read slack row {fields}")
        if fields[2] != check:
            continue
        slack, end, start = float(fields[4]), fields[5], fields[6]
        if check == "setup" and not (SRAM_OUTPUT.search(start) and start.rsplit("/", 1)[0] in srams):
            continue
        if check == "hold" and end.rsplit("/", 1)[0] not in srams:
            continue
        if worst is None or slack < worst[0]:
            worst = (slack, start, end)
    if worst is None:
        raise ReportError(f"{tsv}: no {check} slack with an SRAM at its {'start' if check == 'setup' else 'end'}")
    return worst


def short_name(name):
    return name.replace("$_DFF_PP0_", "").replace("$_DFF_PN0_", "").replace("$_DFF_P_", "").replace("$_DFFE_PP0P_", "")


def describe(terms, check):
    """The main terms of a path in a few words."""
    parts = []
    for name, value in sorted(terms["budget"].items(), key=lambda pair: -abs(pair[1])):
        if abs(value) >= 0.0005:
            parts.append(f"{name} {value:+.3f}")
    if check == "hold":
        parts.insert(0, f"data {terms['data']:.3f}")
    else:
        parts[0:0] = [f"{terms['arcs']} cell arcs"]
    if terms["exception"]:
        parts.append(terms["exception"].replace("_", " "))
    return ", ".join(parts)


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold paths of the sign-off's timing reports")
    parser.add_argument("build", help="build folder with LEVEL/signoff/timing/MODE/CORNER/{setup,hold}.rpt")
    parser.add_argument("--out", help="write the tables here as well as to the standard output")
    args = parser.parse_args()

    text = []
    try:
        for level, design in LEVELS:
            level_dir = os.path.join(args.build, design)
            figures = read_figures(level_dir)
            print(f"worst_paths: {level} ({design}): sign-off verdict {figures['verdict']}")
            rows = [["mode", "corner", "check", "start", "end", "slack, ns", "terms, ns", "dominant"]]
            typical = []
            groups = []
            for mode in MODES:
                for corner, corner_dir in CORNERS:
                    for check, path_type in CHECKS:
                        report = os.path.join(level_dir, "signoff", "timing", mode, corner_dir, f"{check}.rpt")
                        print(f"worst_paths: reading {report}")
                        worst = worst_path(report, check, path_type)
                        slack = worst["totals"]["slack"]

                        # Hold the report's worst to the sign-off's figure
                        key = f"{check}_slack_{mode}_{corner_dir}_ns"
                        if key not in figures["figures"]:
                            raise ReportError(f"{design}: report.json has no {key}")
                        if abs(figures["figures"][key] - slack) > FIGURE_TOLERANCE:
                            raise ReportError(f"{report}: worst {slack:.4f} ns, the sign-off's {key} "
                                              f"{figures['figures'][key]:.6f} ns")
                        terms = worst["terms"]
                        print(f"worst_paths: {level} {mode} {corner} {check}: {slack:+.4f} ns, {worst['start']} to "
                              f"{worst['end']}, {terms['dominant']}")
                        if corner == "typical":
                            typical.append(f"{mode} {check} {slack:+.4f} ns ``{short_name(worst['start'])}`` to "
                                           f"``{short_name(worst['end'])}``")
                        else:
                            rows.append([mode, corner, check, f"``{short_name(worst['start'])}``",
                                         f"``{short_name(worst['end'])}``", f"{slack:+.4f}", describe(terms, check),
                                         terms["dominant"]])
                        if mode == "func" and corner == "slow":
                            for group, item in sorted(worst["groups"].items()):
                                groups.append(f"{check} {group}: {item['totals']['slack']:+.4f} ns "
                                              f"``{short_name(item['start'])}`` to ``{short_name(item['end'])}``, "
                                              f"{describe(item['terms'], check)}")
                            register = worst["register"]
                            if register is None:
                                groups.append(f"{check} between registers: not among the reported paths")
                            else:
                                groups.append(f"{check} between registers: {register['totals']['slack']:+.4f} ns "
                                              f"``{short_name(register['start'])}`` to ``{short_name(register['end'])}``, "
                                              f"{describe(register['terms'], check)}")

            # SRAM reads and writes at the slow corner in func mode
            tsv = os.path.join(level_dir, "signoff", "timing", "func", "slow_1p08V_125C", "sta.tsv")
            read = sram_slacks(tsv, "setup")
            write = sram_slacks(tsv, "hold")
            print(f"worst_paths: {level} func slow SRAM read {read[0]:+.4f} ns {read[1]} to {read[2]}")
            print(f"worst_paths: {level} func slow SRAM hold {write[0]:+.4f} ns {write[1]} to {write[2]}")

            text.append(f"{level.capitalize()} ({design}), sign-off verdict {figures['verdict']}\n")
            text.append(table(rows) + "\n")
            text.append("Typical corner: " + "; ".join(typical) + ".\n")
            text.append("Worst of each path group, func, slow:\n\n" + "\n".join(f"- {line}" for line in groups) + "\n")
            text.append(f"SRAM, func, slow: worst read {read[0]:+.3f} ns ``{short_name(read[1])}`` to "
                        f"``{short_name(read[2])}``; worst hold into an SRAM {write[0]:+.3f} ns "
                        f"``{short_name(write[1])}`` to ``{short_name(write[2])}``.\n")
    except (ReportError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"worst_paths: FAIL {error}")
        return 1

    output = "\n".join(text)
    print(output)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    print("worst_paths: PASS, every report read")
    return 0


if __name__ == "__main__":
    sys.exit(main())
