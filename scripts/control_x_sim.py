#!/usr/bin/env python3
# Control output check from X

import argparse
import os
import shlex
import subprocess
import sys
import time

CORE_PERIOD_NS = 8.47
RING_PERIOD_NS = 40.0
MINIMUM_RESET_NS = 160
CONTROLS = [("framer_valid", "core", 0), ("framer_index", "core", 1), ("ring_out_frame", "ring", 0)]


def finish(passed, failed):
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def read_trace(path):
    """Samples of each domain as (time, values), the release time and the header; None if malformed."""
    samples = {"core": [], "ring": []}
    release = None
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "release" and len(fields) == 2:
                release = float(fields[1])
            elif fields[0] == "core" and len(fields) == 4:
                samples["core"].append((float(fields[1]), fields[2:]))
            elif fields[0] == "ring" and len(fields) == 3:
                samples["ring"].append((float(fields[1]), fields[2:]))
            else:
                return None, None
    return samples, release


def main():
    parser = argparse.ArgumentParser(description="Run the assembled top netlist from X through reset and check its controls.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--file-list", required=True, help="list of sources that the simulator command reads")
    parser.add_argument("--trace", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command line; the bench's plusargs are appended")
    parser.add_argument("--reset-ns", type=int, default=200)
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    # Check the inputs
    sources = [arguments.bench, arguments.top_netlist, arguments.partition_netlist] + arguments.models
    missing = [path for path in sources if not os.path.isfile(path)]
    for path in missing:
        print(f"control_x_sim: missing {path}")
    if arguments.reset_ns < MINIMUM_RESET_NS:
        print(f"control_x_sim: a reset of {arguments.reset_ns} ns is shorter than {MINIMUM_RESET_NS} ns")
    if missing or arguments.reset_ns < MINIMUM_RESET_NS:
        finish(0, len(CONTROLS))

    # Write the source list and run the bench
    for path in (arguments.file_list, arguments.trace, arguments.log):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(arguments.file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")
    if os.path.exists(arguments.trace):
        os.remove(arguments.trace)
    command = shlex.split(arguments.simulate) + [
        f"+reset_ns={arguments.reset_ns}", f"+cycles={arguments.cycles}", f"+seed={arguments.seed}",
        f"+trace={arguments.trace}"]
    print(f"control_x_sim: both resets low for {arguments.reset_ns} ns, then {arguments.cycles} core cycles in func mode, "
          f"log in {arguments.log}")
    start = time.monotonic()
    with open(arguments.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.monotonic() - start
    print(f"control_x_sim: simulation exited {result.returncode} after {elapsed:.1f} s")
    if result.returncode != 0:
        print(open(arguments.log).read()[-3000:])
        finish(0, len(CONTROLS))
    if not os.path.isfile(arguments.trace):
        print(f"control_x_sim: no trace {arguments.trace}")
        finish(0, len(CONTROLS))
    samples, release = read_trace(arguments.trace)
    if samples is None or release is None:
        print(f"control_x_sim: {arguments.trace} is malformed or has no release")
        finish(0, len(CONTROLS))

    # Expect a sample in every cycle of each domain after the release
    run_ns = arguments.cycles * CORE_PERIOD_NS
    expected = {"core": arguments.cycles, "ring": int(run_ns // RING_PERIOD_NS) - 1}
    print(f"control_x_sim: released at {release:.3f} ns, {len(samples['core'])} core and {len(samples['ring'])} ring samples")

    # Check each control for X and Z
    passed = 0
    failed = 0
    for name, domain, field in CONTROLS:
        values = [(moment, fields[field]) for moment, fields in samples[domain] if moment >= release]
        unknown = [(moment, value) for moment, value in values if any(bit not in "01" for bit in value)]
        changes = len({value for _, value in values})
        if len(values) < expected[domain]:
            failed += 1
            print(f"{name}: {len(values)} samples, fewer than {expected[domain]}, FAIL")
        elif unknown:
            failed += 1
            moment, value = unknown[0]
            print(f"{name}: {len(unknown)} of {len(values)} samples X or Z, first {value} at {moment:.3f} ns, FAIL")
        else:
            passed += 1
            print(f"{name}: {len(values)} samples, none X or Z, {changes} distinct values")
    finish(passed, failed)


if __name__ == "__main__":
    main()
