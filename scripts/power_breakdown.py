#!/usr/bin/env python3
# Power breakdown of the sign-off

import argparse
import collections
import json
import os
import re
import sys

import numpy

LEVELS = (("partition", "carrier_canceller"), ("top", "echo_canceller"))
SCRIPT = "scripts/power_breakdown.py"

# Units of each level, first match wins
UNITS = {
    "carrier_canceller": (
        (r"u_mixer\b", "mixer"),
        (r"u_decimator\.u_stage_first\b", "decimator, first stage"),
        (r"u_decimator\.u_stage_second\b", "decimator, second stage"),
        (r"u_decimator\.u_stage_third\b", "decimator, third stage"),
        (r"u_decimator\b", "decimator, output"),
        (r"u_channel_filter\b", "channel filter"),
        (r"u_core\.lanes\[\d+\]\.u_lane\.u_multiplier\b", "lane multipliers (8)"),
        (r"u_core\.lanes\[\d+\]\.u_lane\b", "lanes, taps and samples (8)"),
        (r"u_core\.u_buffer\b", "reference buffer"),
        (r"u_core\.u_step_multiplier\b", "step multiplier"),
        (r"u_core\b", "core, error, norm and step"),
        (r"u_registers\b|u_cfg_gate\b", "registers"),
        (r"u_reset_synchronizer\b", "reset synchronizer"),
        (r"", "partition ports and slot logic"),
    ),
    "echo_canceller": (
        (r"u_partition\d\b", "partitions (macros)"),
        (r"u_estimator\.u_correlator\b", "estimator correlator"),
        (r"u_estimator\.u_peak\b", "estimator peak tracker"),
        (r"u_estimator\.u_tracker\b", "estimator delay tracker"),
        (r"u_estimator\.u_pilot\b", "estimator pilot delay line"),
        (r"u_estimator\.u_sample\b", "estimator sample capture"),
        (r"u_estimator\.u_sequencer\b", "estimator search sequencer"),
        (r"u_estimator\b", "estimator, other"),
        (r"u_framer_interleave\b", "framer interleave and FIFOs"),
        (r"g_received\[\d\]", "received sample capture"),
        (r"u_register_bridge\b", "register bridge"),
        (r"u_ring_node\b|u_ring_reset\b", "ring node"),
        (r"u_converter_input\b", "converter input"),
        (r"u_slot_timer\b", "slot timer"),
        (r"u_top_registers\b", "top registers"),
        (r"u_core_reset\b", "reset synchronizers"),
        (r"", "top ports and glue"),
    ),
}

CLASSES = ("clock tree", "clock gates", "flip-flops", "combinational", "SRAM", "tie and antenna")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
GATE_CELL = re.compile(r"^sg13g2_l?s?lgcp_\d+$|^sg13g2_slgcp_\d+$")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna|tie|tielo|tiehi)")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
ACTIVITY_LINE = re.compile(rf'^set "::so::activity\((.+)\)" \{{({NUMBER}) ({NUMBER})\}}$')
LOOKUP_LINE = re.compile(r"^(foreach|    foreach|        set name|        if \{\[info exists|    \}|\})")
HIERARCHY = re.compile(r"\.(?![^\[]*\])")

# Cycles of one carrier sample
SAMPLE_CYCLES = 16

# A flip-flop that takes new data in fewer than one cycle in this many is called rare
RARE_FRACTION = 1.0 / 16


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def megawatt(watts):
    return f"{watts * 1e3:.3f}"


def path_of(instance):
    parts = HIERARCHY.split(instance)
    return ".".join(parts[:-1])


# Liberty pins: direction and clock flag
def read_liberty(path, cells):
    stack = []
    depth = 0
    cell = None
    group = re.compile(r'^\s*(cell|pin|bus|pg_pin)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
    with open(path) as file:
        for line in file:
            found = group.match(line)
            if found:
                kind, name = found.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, {})
                    stack = [("cell", name, depth)]
                else:
                    stack.append((kind, re.sub(r"\[.*$", "", name), depth))
            elif cell is not None and stack and stack[-1][0] in ("pin", "bus"):
                direction = re.match(r'^\s*direction\s*:\s*"?(\w+)"?\s*;', line)
                clock = re.match(r'^\s*clock\s*:\s*"?true"?\s*;', line)
                name = stack[-1][1]
                if direction:
                    cell.setdefault(name, {})["direction"] = direction.group(1)
                if clock:
                    cell.setdefault(name, {})["clock"] = True
            depth += line.count("{") - line.count("}")
            while stack and depth <= stack[-1][2]:
                stack.pop()


# Clock pin internal power of an SRAM, by the state of its enables
def read_sram_clock_power(path):
    text = open(path).read()
    found = re.search(r"pin\s*\(\s*A_CLK\s*\)\s*\{", text)
    if not found:
        fail(f"{path}: no A_CLK pin")
    body = text[found.end():]
    end = body.find("bus(")
    body = body[:end if end > 0 else len(body)]
    energy = {}
    for when, rise in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values\s*\(([\d.]+)\)', body):
        state = tuple(not re.search(r"!\s*" + pin, when) for pin in ("A_MEN", "A_WEN", "A_REN"))
        energy[state] = float(rise) * 1e-12
    if len(energy) != 8:
        fail(f"{path}: {len(energy)} of the 8 enable states of A_CLK read")
    return energy


def read_libraries(power_tcl):
    text = open(power_tcl).read()
    found = re.search(r"set ::so::libs \[list ((?:\"[^\"]+\" ?)+)\]", text)
    if not found:
        fail(f"{power_tcl}: no library list")
    return re.findall(r'"([^"]+)"', found.group(1))


def read_instances(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: parts do not add up to the total")
            power[fields[0]] = (fields[1], internal, switching, leakage, total)
    return power


def read_groups(path):
    sequential, clock, roots = set(), set(), {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if words[:2] == ["GROUP", "sequential"] and len(words) == 3:
                sequential.add(words[2])
            elif words[:2] == ["GROUP", "clock"] and len(words) == 3:
                clock.add(words[2])
            elif words[:1] == ["CLOCK"] and len(words) == 4:
                roots[words[1]] = float(words[2])
            elif line.strip() in ("SCRIPT FINISHED", ""):
                continue
            else:
                fail(f"{path}:{number}: unread line {line.strip()!r}")
    return sequential, clock, roots


def read_activity(path):
    activity = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            found = ACTIVITY_LINE.match(line)
            if found:
                name = re.sub(r"\\(.)", r"\1", found.group(1))
                activity[name] = (float(found.group(2)), float(found.group(3)))
            elif not LOOKUP_LINE.match(line):
                fail(f"{path}:{number}: unread line {line!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


# Flat netlist: instance -> (cell, {pin: net})
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    instances = {}
    ports = {}
    assigns = []
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    statement_pattern = re.compile(rf"^\s*({identifier})\s+({identifier})\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    module = text.find("module ")
    body = text[text.find(";", module) + 1:text.rfind("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            direction, bus, high, low, name = found.groups()
            if bus:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
            continue
        if head == "wire":
            continue
        if head == "assign":
            found = re.match(rf"assign\s+({identifier}(?:\s*\[\d+\])?)\s*=\s*({identifier}(?:\s*\[\d+\])?)$", statement)
            if not found:
                fail(f"{path}: unread assign {statement[:80]!r}")
            assigns.append((net_name(found.group(1)), net_name(found.group(2))))
            continue
        found = statement_pattern.match(statement)
        if not found:
            fail(f"{path}: unread statement {statement[:80]!r}")
        cell, name, connections = found.groups()
        pins = {}
        for pin, expression in connection.findall(connections):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net_name(bit)
            elif expression:
                pins[pin] = net_name(expression)
        instances[net_name(name)] = (cell, pins)
    return instances, ports, assigns


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.match(r"^\d+'[bh]", text):
        return None
    return re.sub(r"\s+", "", text)


class Level:
    def __init__(self, label, design, folder):
        self.label = label
        self.design = design
        self.folder = folder
        need = ["power/instances.tsv", "power/clocks.log", "power/power.tcl", "activity/activity.tcl",
                "layout/final.v", "report.json"]
        for name in need:
            if not os.path.isfile(os.path.join(folder, name)):
                fail(f"{folder}: {name} is missing")
        print(f"{label}: reading {folder}", flush=True)
        self.report = json.load(open(os.path.join(folder, "report.json")))
        self.figures = self.report["figures"]
        self.power = read_instances(os.path.join(folder, "power/instances.tsv"))
        self.sequential, self.clocked, self.roots = read_groups(os.path.join(folder, "power/clocks.log"))
        self.activity = read_activity(os.path.join(folder, "activity/activity.tcl"))
        self.cells = {}
        self.sram_energy = {}
        for library in read_libraries(os.path.join(folder, "power/power.tcl")):
            read_liberty(library, self.cells)
        self.instances, self.ports, assigns = read_netlist(os.path.join(folder, "layout/final.v"))
        self.check_netlist()
        print(f"{label}: {len(self.power)} instances with power besides fillers, {len(self.instances)} in the "
              f"netlist, {len(self.activity)} pins with activity", flush=True)
        self.connect(assigns)
        self.classify()

    def check_netlist(self):
        # Fillers are left out of the netlist and draw nothing
        fillers = [name for name, entry in self.power.items() if name not in self.instances
                   and re.match(r"^sg13g2_(fill|decap)", entry[0]) and entry[4] == 0]
        for name in fillers:
            del self.power[name]
        missing = [name for name in self.power if name not in self.instances]
        if missing:
            fail(f"{self.label}: {len(missing)} instances with power are not in the netlist, e.g. {missing[0]}")
        for name, (cell, pins) in self.instances.items():
            if cell not in self.cells:
                fail(f"{self.label}: no Liberty cell {cell} for {name}")

    def direction(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        entry = self.cells[cell].get(base)
        if entry is None or "direction" not in entry:
            fail(f"{self.label}: no direction of {cell}/{pin}")
        return entry["direction"]

    def connect(self, assigns):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name].append(net)
        # An assign joins an output port to an internal net
        for target, source in assigns:
            self.loads[source].extend(self.loads.pop(target, []))

    def classify(self):
        self.kind = {}
        for name, (cell, pins) in self.instances.items():
            if SRAM_CELL.match(cell):
                kind = "SRAM"
            elif cell in ("carrier_canceller",):
                kind = "macro"
            elif GATE_CELL.match(cell):
                kind = "clock gates"
            elif name in self.sequential:
                kind = "flip-flops"
            elif name in self.clocked:
                kind = "clock tree"
            elif PHYSICAL_CELL.match(cell):
                kind = "tie and antenna"
            else:
                kind = "combinational"
            self.kind[name] = kind
        rules = [(re.compile(pattern), unit) for pattern, unit in UNITS[self.design]]
        self.rules = rules
        self.unit = {}
        self.share = {}
        for name, kind in self.kind.items():
            if path_of(name) or kind in ("flip-flops", "clock gates", "SRAM", "macro"):
                self.unit[name] = self.unit_of_path(path_of(name) or name)
        self.attribute()

    def unit_of_path(self, path):
        for pattern, unit in self.rules:
            if pattern.match(path):
                return unit
        fail(f"no unit for {path}")

    # Cells without a hierarchical name go to the units that their output cone reaches, else their input cone
    def attribute(self):
        forward = {}
        backward = {}

        def spread(start, memo, neighbours):
            stack = [(start, False)]
            on_path = set()
            while stack:
                name, done = stack.pop()
                if name in memo:
                    continue
                if not done:
                    on_path.add(name)
                    stack.append((name, True))
                    for other in neighbours(name):
                        if other[0] == "inst" and other[1] not in memo and other[1] not in self.unit \
                                and other[1] not in on_path:
                            stack.append((other[1], False))
                    continue
                on_path.discard(name)
                total = collections.Counter()
                count = 0
                for other in neighbours(name):
                    if other[0] == "port":
                        total["(ports)"] += 1
                    elif other[1] in self.unit:
                        total[self.unit[other[1]]] += 1
                    elif other[1] in memo:
                        for unit, weight in memo[other[1]].items():
                            total[unit] += weight
                    else:
                        continue
                    count += 1
                memo[name] = {unit: weight / count for unit, weight in total.items()} if count else {}

        def fanout(name):
            for net in self.outputs[name]:
                for load, pin in self.loads.get(net, []):
                    yield ("port", load) if load == "port" else ("inst", load)

        def fanin(name):
            for net in self.inputs[name]:
                source = self.driver.get(net)
                if source is None:
                    continue
                yield ("port", source[1]) if source[0] == "port" else ("inst", source[0])

        for name in self.instances:
            if name in self.unit:
                continue
            spread(name, forward, fanout)
            share = {unit: weight for unit, weight in forward[name].items() if unit != "(ports)"}
            if not share:
                spread(name, backward, fanin)
                share = {unit: weight for unit, weight in backward[name].items() if unit != "(ports)"}
            if not share:
                share = {self.rules[-1][1]: 1.0}
            total = sum(share.values())
            self.share[name] = {unit: weight / total for unit, weight in share.items()}

    def shares(self, name):
        if name in self.unit:
            return {self.unit[name]: 1.0}
        return self.share[name]

    # Table of power by unit and class
    def breakdown(self):
        table = collections.defaultdict(lambda: collections.Counter())
        for name, (cell, internal, switching, leakage, total) in self.power.items():
            kind = self.kind[name]
            if kind == "macro":
                continue
            for unit, weight in self.shares(name).items():
                table[unit][kind] += total * weight
        return table

    def check_totals(self, table):
        classes = collections.Counter()
        for row in table.values():
            classes.update(row)
        total = sum(classes.values())
        macros = sum(1 for kind in self.kind.values() if kind == "macro")
        if macros:
            if self.partition_total is None:
                fail(f"{self.label}: {macros} partitions but no partition figure")
            total += macros * self.partition_total
        recorded = self.figures["power_mw"] * 1e-3
        if abs(total - recorded) > 1e-6:
            fail(f"{self.label}: instances add up to {total * 1e3:.4f} mW, the sign-off recorded {recorded * 1e3:.4f}")
        pairs = (("clock_power_mw", classes["clock tree"] + classes["clock gates"]),
                 ("sequential_power_mw", classes["flip-flops"]),
                 ("macro_power_mw", classes["SRAM"]),
                 ("combinational_power_mw", classes["combinational"] + classes["tie and antenna"]))
        for figure, value in pairs:
            if self.design == "echo_canceller" and figure == "macro_power_mw":
                value += macros * self.partition_total
            if abs(value - self.figures[figure] * 1e-3) > 2e-6:
                fail(f"{self.label}: {figure} is {self.figures[figure]:.4f} mW, the classes give {value * 1e3:.4f}")
        print(f"{self.label}: classes match the sign-off's figures to 2 uW, total {total * 1e3:.3f} mW with "
              f"{macros} partitions", flush=True)

    # Clock frequency of each root port
    def frequency(self, port):
        if port not in self.activity:
            fail(f"{self.label}: no activity on clock port {port}")
        return self.activity[port][0] / 2

    def pin_activity(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            fail(f"{self.label}: no activity on {key}")
        return self.activity[key]

    def clock_pin(self, name):
        cell = self.instances[name][0]
        pins = [pin for pin, entry in self.cells[cell].items() if entry.get("clock")]
        if cell.startswith("sg13g2_dllrq"):
            pins = ["GATE_N"]
        if len(pins) != 1:
            fail(f"{self.label}: {cell} has clock pins {pins}")
        return pins[0]

    # Walk from a clock pin back to a gate or a root port
    def clock_source(self, name):
        net = self.instances[name][1][self.clock_pin(name)]
        buffers = []
        while True:
            source = self.driver.get(net)
            if source is None:
                fail(f"{self.label}: clock net {net} of {name} has no driver")
            if source[0] == "port":
                return ("root", source[1]), buffers
            driver = source[0]
            kind = self.kind[driver]
            if kind == "clock gates":
                return ("gate", driver), buffers
            cell, pins = self.instances[driver]
            inputs = [pin for pin in pins if self.direction(cell, pin) == "input" and pins[pin] is not None]
            if len(inputs) != 1:
                return ("logic", driver), buffers
            buffers.append(driver)
            net = pins[inputs[0]]

    def clocking(self):
        self.flop_source = {}
        self.gate_flops = collections.defaultdict(list)
        self.gate_buffers = collections.defaultdict(set)
        self.tied_spares = []
        for name, kind in self.kind.items():
            if kind != "flip-flops":
                continue
            source, buffers = self.clock_source(name)

            # Leave out the spare flip-flops, whose clock pins are tied until a change connects them
            if source[0] == "logic" and name.startswith("spare_") and \
                    self.instances[source[1]][0].startswith("sg13g2_tie"):
                self.tied_spares.append(name)
                continue
            self.flop_source[name] = source
            if source[0] == "gate":
                self.gate_flops[source[1]].append(name)
                self.gate_buffers[source[1]].update(buffers)
        print(f"{self.label}: {len(self.tied_spares)} spare flip-flops with tied clocks left out of the clock tables",
              flush=True)

    # Clock tree buffers by where their clock comes from and what their leaves are
    def clock_tree(self):
        leaves = {}

        def leaf_share(buffer):
            if buffer in leaves:
                return leaves[buffer]
            total = collections.Counter()
            count = 0
            for net in self.outputs[buffer]:
                for load, pin in self.loads.get(net, []):
                    count += 1
                    kind = "port" if load == "port" else self.kind[load]
                    if kind == "clock tree":
                        for leaf, weight in leaf_share(load).items():
                            total[leaf] += weight
                    else:
                        total[kind] += 1
            leaves[buffer] = {leaf: weight / count for leaf, weight in total.items()} if count else {}
            return leaves[buffer]

        table = collections.defaultdict(collections.Counter)
        for name, kind in self.kind.items():
            if kind != "clock tree":
                continue
            source, _ = self.clock_source_of_buffer(name)
            side = "below a gate" if source[0] == "gate" else f"from {source[1]}"
            table[side]["buffers"] += 1
            for leaf, weight in leaf_share(name).items():
                table[side][leaf] += weight * self.power[name][4]
            table[side]["power"] += self.power[name][4]
        return table

    def clock_source_of_buffer(self, name):
        cell, pins = self.instances[name]
        inputs = [pin for pin in pins if self.direction(cell, pin) == "input"]
        if len(inputs) != 1:
            fail(f"{self.label}: clock buffer {name} has {len(inputs)} inputs")
        net = pins[inputs[0]]
        while True:
            source = self.driver.get(net)
            if source is None:
                fail(f"{self.label}: clock net {net} has no driver")
            if source[0] == "port":
                return ("root", source[1]), None
            if self.kind[source[0]] == "clock gates":
                return ("gate", source[0]), None
            cell, pins = self.instances[source[0]]
            inputs = [pin for pin in pins if self.direction(cell, pin) == "input"]
            if len(inputs) != 1:
                return ("logic", source[0]), None
            net = pins[inputs[0]]


def list_table(rows, header, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")
    return lines


def unit_table(level, table):
    order = [unit for _, unit in UNITS[level.design]]
    rows = []
    totals = collections.Counter()
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        row = table[unit]
        totals.update(row)
        rows.append([unit] + [megawatt(row[kind]) for kind in CLASSES] + [megawatt(sum(row.values()))])
    rows.append(["total"] + [megawatt(totals[kind]) for kind in CLASSES] + [megawatt(sum(totals.values()))])
    for unit in table:
        if unit not in order:
            fail(f"unit {unit} is not listed")
    return list_table(rows, ["unit"] + [f"{kind}, mW" for kind in CLASSES] + ["total, mW"])


def gate_table(level):
    rows = []
    for gate in sorted(level.gate_flops.keys() | {n for n, k in level.kind.items() if k == "clock gates"}):
        rate, duty = level.pin_activity(gate, "GATE")
        clock_rate = level.pin_activity(gate, "CLK")[0]
        gated_rate = level.pin_activity(gate, "GCLK")[0]
        flops = level.gate_flops.get(gate, [])
        flop_power = sum(level.power[flop][4] for flop in flops)
        tree = sum(level.power[buffer][4] for buffer in level.gate_buffers.get(gate, ()))
        own = level.power[gate][4]
        rows.append([re.sub(r"\.u_gate$", "", gate), level.unit[gate], f"{duty:.4f}",
                     f"{gated_rate / clock_rate:.4f}" if clock_rate else "-", len(flops), megawatt(flop_power),
                     megawatt(own + tree)])
    return rows


def ungated(level, clock_energy, tree_share):
    per_unit = collections.defaultdict(lambda: collections.Counter())
    for flop, source in level.flop_source.items():
        if source[0] == "gate":
            continue
        if source[0] != "root":
            fail(f"{level.label}: {flop} is clocked from logic {source[1]}")
        frequency = level.frequency(source[1])
        rate = level.pin_activity(flop, "Q")[0] / frequency
        entry = per_unit[level.unit[flop]]
        entry["flops"] += 1
        entry["power"] += level.power[flop][4]
        entry["rate"] += rate
        if rate < RARE_FRACTION:
            entry["rare"] += 1
            entry["rare power"] += level.power[flop][4]
            entry["saving"] += clock_energy * frequency * (1 - rate) + tree_share[source[1]]
        if rate == 0:
            entry["still"] += 1
    return per_unit


def ungated_table(level, per_unit):
    rows = []
    totals = collections.Counter()
    for unit in sorted(per_unit, key=lambda unit: -per_unit[unit]["power"]):
        entry = per_unit[unit]
        totals.update(entry)
        rows.append([unit, entry["flops"], megawatt(entry["power"]), f"{entry['rate'] / entry['flops']:.4f}",
                     entry["rare"], megawatt(entry["rare power"]), megawatt(entry["saving"]), entry["still"]])
    rows.append(["total", totals["flops"], megawatt(totals["power"]),
                 f"{totals['rate'] / max(totals['flops'], 1):.4f}", totals["rare"], megawatt(totals["rare power"]),
                 megawatt(totals["saving"]), totals["still"]])
    return rows


# Flip-flop power against the rates of its clock pin and output
def flop_model(level):
    samples = []
    for flop, kind in level.kind.items():
        if kind != "flip-flops" or not level.instances[flop][0].startswith("sg13g2_sdfrbpq_1"):
            continue
        clock_rate = level.pin_activity(flop, level.clock_pin(flop))[0] / 2
        output_rate = level.pin_activity(flop, "Q")[0]
        samples.append((clock_rate, output_rate, level.power[flop][1], level.power[flop][4]))
    data = numpy.array(samples)
    matrix = numpy.column_stack([data[:, 0], data[:, 1], numpy.ones(len(data))])
    solution, residual, _, _ = numpy.linalg.lstsq(matrix, data[:, 3], rcond=None)
    predicted = matrix @ solution
    spread = float(numpy.sqrt(numpy.mean((predicted - data[:, 3]) ** 2)))
    return solution, spread, len(samples)


def sram_rows(level, slots):
    rows = []
    seconds = level.figures_time
    frequency = level.frequency("core_clk")
    cycles = frequency * seconds
    for name, kind in sorted(level.kind.items()):
        if kind != "SRAM":
            continue
        cell = level.instances[name][0]
        energy = level.sram_energy[cell]
        enable = level.pin_activity(name, "A_MEN")[1]
        read = level.pin_activity(name, "A_REN")[1]
        write = level.pin_activity(name, "A_WEN")[1]
        # The sign-off takes the enables as independent; the RTL drives REN = MEN & ~WEN
        independent = 0.0
        for state, value in energy.items():
            chance = 1.0
            for on, duty in zip(state, (enable, write, read)):
                chance *= duty if on else 1 - duty
            independent += chance * value
        joint = read * energy[(True, False, True)] + write * energy[(True, True, False)] \
            + (1 - enable) * energy[(False, False, False)]
        rows.append([name, f"{enable:.4f}", f"{read:.4f}", f"{write:.4f}",
                     f"{read * SAMPLE_CYCLES:.2f}", f"{write * SAMPLE_CYCLES:.2f}",
                     f"{read * cycles / slots:.2f}", f"{write * cycles / slots:.2f}",
                     f"{energy[(True, False, True)] * 1e12:.2f}", f"{energy[(True, True, False)] * 1e12:.2f}",
                     megawatt(level.power[name][1]), megawatt(independent * frequency), megawatt(joint * frequency)])
    return rows


def write_report(levels, out, run):
    title = f"Power breakdown of run {run}"
    lines = [f".. Generated by make power-breakdown ({SCRIPT}) from the sign-off of run {run}. Do not edit.", "",
             title, "=" * len(title), "",
             f"These tables are generated by ``make power-breakdown SIGNOFF_BUILD=DIR RUN={run}``, which reads the "
             f"sign-off of run {run} at both levels in the build folder DIR and writes this file again. The run "
             f"records cite them.", ""]
    for level in levels:
        title = f"{level.label.capitalize()} ({level.design})"
        lines += [title, "-" * len(title), ""]
        lines += [f"Power by unit and class at the typical corner on the workload, total "
                  f"{level.figures['power_mw']:.2f} mW as recorded.", ""]
        if level.design == "echo_canceller":
            lines += ["The partitions' own power is counted once for each of the four, with the partition's figure, "
                      "and is not in this table.", ""]
        lines += unit_table(level, level.table)

        tree = level.clock_tree()
        leaves = ("clock gates", "flip-flops", "SRAM", "macro")
        rows = []
        for side in sorted(tree):
            entry = tree[side]
            rows.append([side, int(entry["buffers"]), megawatt(entry["power"])]
                        + [megawatt(entry[leaf]) for leaf in leaves])
        lines += ["Clock tree buffers by the source of their clock, with their power split by the kind of leaf "
                  "that they drive.", ""]
        lines += list_table(rows, ["clock", "buffers", "power, mW"] + [f"to {leaf}, mW" for leaf in leaves])

        lines += ["Clock gates: GATE pin duty, the gated clock's edges per clock edge, the flip-flops behind each "
                  "gate and their power, and the gate with the tree buffers below it.", ""]
        lines += list_table(gate_table(level), ["gate", "unit", "GATE duty", "GCLK / CLK", "flip-flops",
                                                "flip-flops, mW", "gate and tree below, mW"])

        solution, spread, count = flop_model(level)
        ungated_flops = collections.Counter(source[1] for source in level.flop_source.values() if source[0] == "root")
        tree_share = {root: tree[f"from {root}"]["flip-flops"] / ungated_flops[root] for root in ungated_flops}
        per_unit = ungated(level, solution[0], tree_share)
        lines += [f"Fit of the power of {count} sg13g2_sdfrbpq_1: {solution[0] * 1e12:.4f} pJ per clock cycle at "
                  f"the clock pin, {solution[1] * 1e12:.4f} pJ per output toggle, {solution[2] * 1e9:.3f} nW "
                  f"constant, root mean square error {spread * 1e9:.2f} nW.", ""]
        lines += [f"Flip-flops without a gate, by unit: data rate is Q toggles per clock cycle, rare is under "
                  f"{RARE_FRACTION:.4f} (one cycle in 16), still never toggles. The gating estimate is, for each "
                  f"rare flip-flop, the fitted clock pin energy in the cycles without new data and its share of the "
                  f"tree buffers that drive ungated flip-flops from its root, without the cost of the gates.", ""]
        lines += list_table(ungated_table(level, per_unit), ["unit", "flip-flops", "power, mW", "mean data rate",
                                                             "rare", "rare, mW", "gating estimate, mW", "still"])

        lines += ["SRAMs: enable duties, reads and writes per 16 cycles over the whole run and per slot while the "
                  "slots run, Liberty energy of one read and one write at A_CLK, the sign-off's internal power, "
                  "and A_CLK power with the enables taken as independent (as the sign-off does) and as driven "
                  "(REN = MEN and not WEN).", ""]
        lines += list_table(sram_rows(level, level.slots),
                            ["SRAM", "MEN duty", "REN duty", "WEN duty", "reads / 16 cycles", "writes / 16 cycles",
                             "reads / slot", "writes / slot", "read, pJ", "write, pJ", "internal, mW",
                             "A_CLK independent, mW", "A_CLK as driven, mW"])
    with open(out, "w") as file:
        file.write("\n".join(lines))
    print(f"wrote {out}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Power by unit and class, clock gates, ungated flip-flops and SRAM "
                                                 "accesses from a sign-off build")
    parser.add_argument("build", help="build folder with carrier_canceller/signoff and echo_canceller/signoff")
    parser.add_argument("--run", required=True, help="name of the run whose sign-off the build holds")
    parser.add_argument("--out", required=True, help="reStructuredText tables to write")
    arguments = parser.parse_args()
    try:
        levels = []
        partition_total = None
        for label, design in LEVELS:
            level = Level(label, design, os.path.join(arguments.build, design, "signoff"))
            level.partition_total = partition_total
            level.table = level.breakdown()
            level.check_totals(level.table)
            if design == "carrier_canceller":
                partition_total = level.figures["power_mw"] * 1e-3
            level.clocking()
            level.figures_time = level.report["checks"]["power"]["figures"]["workload_ns"]["value"] * 1e-9
            slot_pin = "slot_start" if design == "carrier_canceller" else "u_partition0.slot_start"
            if slot_pin not in level.activity:
                fail(f"{label}: no activity on {slot_pin}")
            level.slots = level.activity[slot_pin][0] / 2 * level.figures_time
            libraries = read_libraries(os.path.join(level.folder, "power/power.tcl"))
            for cell in sorted({level.instances[name][0] for name, kind in level.kind.items() if kind == "SRAM"}):
                holders = [path for path in libraries if re.search(rf'cell\s*\(\s*"?{cell}"?\s*\)', open(path).read())]
                if len(holders) != 1:
                    fail(f"{label}: {len(holders)} libraries hold {cell}")
                level.sram_energy[cell] = read_sram_clock_power(holders[0])
            levels.append(level)
        write_report(levels, arguments.out, arguments.run)
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
