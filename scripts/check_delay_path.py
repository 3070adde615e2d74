#!/usr/bin/env python3
# Register stages of the delay command

import argparse
import re
import sys

from check_floorplan import PARTITION_INSTANCES, ParseError
from layout_files import read_lefs, read_netlist

DECISION = re.compile(r"u_estimator\.u_tracker\.(delay_load|delay_value\[\d+\])\$")
PORTS = ("delay_load", "delay_value")
DEEPEST = 4


def kind_of(macro):
    pins = macro.pins
    if macro.kind.startswith("BLOCK"):
        return "block"
    if "GCLK" in pins:
        return "clock gate"
    if "CLK" in pins and "D" in pins:
        return "flip-flop"
    if "D" in pins and any(name.startswith("GATE") for name in pins):
        return "latch"
    return "logic"


def pin_of(macro, pin):
    """A pin of a master, or the first bit of a bus pin."""
    found = macro.pins.get(pin) or macro.pins.get(f"{pin}[0]")
    if found is None:
        raise ParseError(f"{macro.name} has no pin {pin}")
    return found


def drivers_of(netlist, library):
    """The driver of each net: an instance's output pin, an assignment or a top input."""
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        macro = library.macros.get(master)
        if macro is None:
            raise ParseError(f"no LEF for {master} of {name}")
        for pin, bits in pins.items():
            if pin_of(macro, pin)["direction"] == "OUTPUT":
                for bit in bits:
                    if bit is not None:
                        drivers[bit] = ("pin", name, pin)
    for left, right in netlist.assigns:
        drivers[left] = ("assign", right)
    for port, direction in netlist.ports.items():
        if direction == "input":
            for bit in ([port] if port not in netlist.widths else
                        [f"{port}[{index}]" for index in range(min(netlist.widths[port]), max(netlist.widths[port]) + 1)]):
                drivers[bit] = ("port", bit)
    return drivers


def trace(net, netlist, library, drivers):
    """Register stages back from a net to each decision register that reaches it, and the other sources met."""
    reached = set()
    others = set()
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, stages = stack.pop()
        if net is None or (net, stages) in seen:
            continue
        seen.add((net, stages))
        driver = drivers.get(net)
        if driver is None:
            others.add(f"undriven {net}")
        elif driver[0] == "assign":
            stack.append((driver[1], stages))
        elif driver[0] == "port":
            others.add(f"port {net}")
        else:
            name = driver[1]
            master, pins = netlist.instances[name]
            macro = library.macros[master]
            kind = kind_of(macro)
            if kind == "flip-flop":
                match = DECISION.match(name)
                if match:
                    reached.add((stages, match.group(1)))
                elif stages + 1 > DEEPEST:
                    others.add(f"more than {DEEPEST} stages at {name}")
                else:
                    stack += [(bit, stages + 1) for bit in pins.get("D", [])]
            elif kind == "logic":
                for pin, bits in pins.items():
                    if pin_of(macro, pin)["direction"] == "INPUT" and pin_of(macro, pin)["use"] not in ("POWER", "GROUND"):
                        stack += [(bit, stages) for bit in bits]
            else:
                others.add(f"{kind} {name}")
    return reached, others


def main():
    parser = argparse.ArgumentParser(description="Count the register stages from the estimator's decision register "
                                                 "to each partition's delay command ports.")
    parser.add_argument("--netlist", required=True, help="final netlist of the top")
    parser.add_argument("--lef", action="append", required=True, help="cell and partition LEFs")
    parser.add_argument("--stages", type=int, default=1, help="register stages that the top puts on the path")
    arguments = parser.parse_args()
    failed = False
    try:
        failed = run(arguments)
    except ParseError as error:
        print(f"check_delay_path: input: FAIL: {error}")
        failed = True
    print(f"check_delay_path: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def run(arguments):
    library = read_lefs(arguments.lef)
    netlist = read_netlist(arguments.netlist)
    drivers = drivers_of(netlist, library)
    decisions = sorted(name for name in netlist.instances if DECISION.match(name))
    print(f"check_delay_path: {netlist.name}: {len(netlist.instances)} instances, decision register of "
          f"{len(decisions)} flip-flops", flush=True)
    if not decisions:
        raise ParseError("no flip-flop of the decision register u_estimator.u_tracker.delay_load and delay_value")

    # Trace each port bit of each partition
    failed = False
    depths = {}
    for partition in PARTITION_INSTANCES:
        if partition not in netlist.instances:
            raise ParseError(f"no instance {partition}")
        pins = netlist.instances[partition][1]
        found = {}
        wrong = []
        sources = set()
        for port in PORTS:
            if port not in pins:
                raise ParseError(f"{partition} has no {port} connection")
            bits = pins[port]
            for index, bit in enumerate(bits):
                label = port if len(bits) == 1 else f"{port}[{len(bits) - 1 - index}]"
                reached, others = trace(bit, netlist, library, drivers)
                sources |= others
                found[label] = sorted(stages for stages, _ in reached)
                if not reached or any(source != label for _, source in reached):
                    wrong.append(f"{label} from {sorted(source for _, source in reached) or 'no decision bit'}")
        counts = sorted({stages for values in found.values() for stages in values})
        depths[partition] = counts
        off = [f"{label} {'+'.join(str(value) for value in values)}" for label, values in found.items()
               if values and values != [arguments.stages]]
        ok = not wrong and counts == [arguments.stages]
        print(f"check_delay_path: {partition}: {'PASS' if ok else 'FAIL'}: {len(found)} port bits, register stages "
              f"from the decision register {counts}, wanted [{arguments.stages}]" +
              (f"; {', '.join(off[:4])}" if off else "") + (f"; {', '.join(wrong[:3])}" if wrong else "") +
              (f"; also fed from {len(sources)} other sources such as {sorted(sources)[0]}" if sources else ""),
              flush=True)
        failed |= not ok
    same = len({tuple(counts) for counts in depths.values()}) == 1
    print(f"check_delay_path: same depth: {'PASS' if same else 'FAIL'}: "
          f"{', '.join(f'{name} {depths[name]}' for name in PARTITION_INSTANCES)}")
    return failed or not same


if __name__ == "__main__":
    sys.exit(main())
