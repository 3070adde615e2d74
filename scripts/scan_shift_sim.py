#!/usr/bin/env python3
# Scan shift simulation check

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TOP_CHAINS = 4
PARTITIONS = 4
CHAINS_PER_PARTITION = 4
CHAINS = TOP_CHAINS + PARTITIONS * CHAINS_PER_PARTITION
CHECKS = CHAINS + 1 + PARTITIONS
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+\S", re.MULTILINE)
PLAIN_FLOP = re.compile(r"^\s*sg13g2_df\w+\s+(\S+)", re.MULTILINE)
LATCH = re.compile(r"^\s*sg13g2_dl[lh]\w*\s+\S", re.MULTILINE)
SPARE_PREFIX = "spare_"


def chain_name(chain):
    if chain < TOP_CHAINS:
        return f"top chain {chain}"
    partition, index = divmod(chain - TOP_CHAINS, CHAINS_PER_PARTITION)
    return f"u_partition{partition} chain {index}"


def finish(passed, failed):
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def read_trace(path, total):
    """Rows of (scan_in, scan_out) strings, chain 0 first; None if the trace is short or malformed."""
    rows = []
    with open(path) as trace:
        for line in trace:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or int(fields[0]) != len(rows):
                return None
            if len(fields[1]) != CHAINS or len(fields[2]) != CHAINS:
                return None
            rows.append((fields[1][::-1], fields[2][::-1]))
    return rows if len(rows) == total else None


def check_chain(rows, chain, zeros):
    """Length of the chain and a list of faults; the length is None when no one comes out."""
    inputs = [row[0][chain] for row in rows]
    outputs = [row[1][chain] for row in rows]

    # Measure the length from the first one out
    first_one = next((cycle for cycle in range(zeros, len(rows)) if outputs[cycle] == "1"), None)
    if first_one is None:
        unknown = sum(1 for value in outputs[zeros:] if value not in "01")
        return None, [f"no one came out ({unknown} of {len(rows) - zeros} samples X or Z)"]
    length = first_one - zeros

    # Compare every later output with the input one length earlier
    faults = []
    unknown = 0
    mismatches = 0
    for cycle in range(length, len(rows)):
        if outputs[cycle] not in "01":
            unknown += 1
            if len(faults) < 3:
                faults.append(f"cycle {cycle}: {outputs[cycle]} out")
        elif outputs[cycle] != inputs[cycle - length]:
            mismatches += 1
            if len(faults) < 3:
                faults.append(f"cycle {cycle}: {outputs[cycle]} out, {inputs[cycle - length]} in at cycle {cycle - length}")
    if unknown or mismatches:
        faults.append(f"{mismatches} mismatches and {unknown} X or Z in {len(rows) - length} compared cycles")
    return length, faults


def count_cells(path, unscanned=()):
    """Scan flip-flops, plain ones other than the spares and the named ones, spare ones, and latches of a netlist.

    The spare flip-flops, whose names begin with spare_, are plain and outside the chains by design.
    """
    text = open(path).read()
    names = [plain_name(match) for match in PLAIN_FLOP.finditer(text)]
    spares = [name for name in names if name.startswith(SPARE_PREFIX)]
    plain = [name for name in names if not name.startswith(SPARE_PREFIX) and name not in unscanned]
    return len(SCAN_FLOP.findall(text)), len(plain), len(spares), len(LATCH.findall(text))


def plain_name(match):
    """Instance name of a plain flip-flop, without the escape of Verilog."""
    name = match.group(1)
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every chain of the assembled top netlist.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--file-list", required=True, help="list of sources that the simulator command reads")
    parser.add_argument("--trace", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command line; the bench's plusargs are appended")
    parser.add_argument("--zeros", type=int, default=2000)
    parser.add_argument("--ones", type=int, default=2000)
    parser.add_argument("--random", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--unscanned", action="append", default=[],
                        help="plain flip-flop of the top that stays outside the chains by design")
    arguments = parser.parse_args()

    # Check the inputs
    sources = [arguments.bench, arguments.top_netlist, arguments.partition_netlist] + arguments.models
    missing = [path for path in sources if not os.path.isfile(path)]
    for path in missing:
        print(f"scan_shift_sim: missing {path}")
    if missing:
        finish(0, CHECKS)

    # Write the source list and run the bench
    for path in (arguments.file_list, arguments.trace, arguments.log):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(arguments.file_list, "w") as listing:
        listing.write("\n".join(sources) + "\n")
    if os.path.exists(arguments.trace):
        os.remove(arguments.trace)
    total = arguments.zeros + arguments.ones + arguments.random
    command = shlex.split(arguments.simulate) + [
        f"+zeros={arguments.zeros}", f"+ones={arguments.ones}", f"+random={arguments.random}",
        f"+seed={arguments.seed}", f"+trace={arguments.trace}"]
    print(f"scan_shift_sim: shifting {arguments.zeros} zeros, {arguments.ones} ones and {arguments.random} random bits "
          f"through {CHAINS} chains, log in {arguments.log}")
    start = time.monotonic()
    with open(arguments.log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.monotonic() - start
    print(f"scan_shift_sim: simulation exited {result.returncode} after {elapsed:.1f} s")
    if result.returncode != 0:
        print(open(arguments.log).read()[-3000:])
        finish(0, CHECKS)
    if not os.path.isfile(arguments.trace):
        print(f"scan_shift_sim: no trace {arguments.trace}")
        finish(0, CHECKS)
    rows = read_trace(arguments.trace, total)
    if rows is None:
        print(f"scan_shift_sim: {arguments.trace} is not a full trace of {total} cycles")
        finish(0, CHECKS)

    # Check each chain
    passed = 0
    failed = 0
    lengths = {}
    for chain in range(CHAINS):
        length, faults = check_chain(rows, chain, arguments.zeros)
        lengths[chain] = length
        shown = "unknown" if length is None else str(length)
        if faults:
            failed += 1
            print(f"scan_out[{chain}] ({chain_name(chain)}): length {shown}, FAIL")
            for fault in faults:
                print(f"    {fault}")
        else:
            passed += 1
            print(f"scan_out[{chain}] ({chain_name(chain)}): length {shown}, returns scan_in[{chain}]")

    # Check that the chains of each level hold all its scan flip-flops
    top_flops, top_plain, top_spares, top_latches = count_cells(arguments.top_netlist, arguments.unscanned)
    top_all_plain = count_cells(arguments.top_netlist)[1]
    if top_all_plain - top_plain != len(arguments.unscanned):
        failed += 1
        print(f"unscanned flip-flops: {top_all_plain - top_plain} of {len(arguments.unscanned)} named ones found, FAIL")
    elif arguments.unscanned:
        passed += 1
        print(f"unscanned flip-flops: {', '.join(arguments.unscanned)}, outside the chains by design")
    partition_flops, partition_plain, partition_spares, partition_latches = count_cells(arguments.partition_netlist)
    print(f"scan_shift_sim: netlists hold {top_flops} scan flip-flops, {top_plain} plain ones and {top_latches} latches "
          f"in the top, {partition_flops}, {partition_plain} and {partition_latches} in the partition")
    print(f"scan_shift_sim: {top_spares} spare flip-flops ({SPARE_PREFIX}*) in the top and {partition_spares} in the "
          f"partition stay outside the chains by design")
    top_lengths = [lengths[chain] for chain in range(TOP_CHAINS)]
    top_sum = None if None in top_lengths else sum(top_lengths)
    added = None if top_sum is None else top_sum - top_flops
    if added is not None and 0 <= added <= top_latches and top_plain == 0:
        passed += 1
        print(f"top chains: {top_sum} cycles for {top_flops} scan flip-flops, so the lockup latches add {added}")
    else:
        failed += 1
        print(f"top chains: {'unknown' if top_sum is None else top_sum} cycles for {top_flops} scan flip-flops, "
              f"{top_plain} plain ones and {top_latches} latches, FAIL")
    for partition in range(PARTITIONS):
        first = TOP_CHAINS + partition * CHAINS_PER_PARTITION
        partition_lengths = [lengths[chain] for chain in range(first, first + CHAINS_PER_PARTITION)]
        partition_sum = None if None in partition_lengths else sum(partition_lengths)
        if partition_sum == partition_flops and partition_plain == 0:
            passed += 1
            print(f"u_partition{partition} chains: {partition_sum} cycles for {partition_flops} scan flip-flops")
        else:
            failed += 1
            print(f"u_partition{partition} chains: {'unknown' if partition_sum is None else partition_sum} cycles for "
                  f"{partition_flops} scan flip-flops and {partition_plain} plain ones, FAIL")
    finish(passed, failed)


if __name__ == "__main__":
    main()
