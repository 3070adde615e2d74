#!/usr/bin/env python3
# Estimator lockstep against release 1.2

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

ESTIMATOR_FILES = ["clock_gate.sv", "sram_256x48.sv", "search_sequencer.sv", "sample_capture.sv",
                   "pilot_delay_line.sv", "peak_tracker.sv", "delay_tracker.sv", "correlator.sv",
                   "delay_estimator.sv"]
PREFIX = "release_1_2_"
DECLARATION = re.compile(r"^(\s*module\s+)(\w+)\b", re.MULTILINE)


def finish(passed, failed):
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def release_sources(commit):
    """Text of each estimator file at the commit, or None with the reason printed."""
    sources = {}
    for name in ESTIMATOR_FILES:
        result = subprocess.run(["git", "show", f"{commit}:rtl/{name}"], capture_output=True, text=True)
        if result.returncode != 0:
            print(f"estimator_lockstep: cannot read rtl/{name} at {commit}: {result.stderr.strip()}")
            return None
        sources[name] = result.stdout
    return sources


def rename_modules(sources):
    """Sources with every module that they declare, and each instance of one, renamed with PREFIX."""
    modules = [match.group(2) for text in sources.values() for match in DECLARATION.finditer(text)]
    expected = [name[:-3] for name in ESTIMATOR_FILES]
    if sorted(modules) != sorted(expected):
        print(f"estimator_lockstep: the release declares {sorted(modules)}, not {sorted(expected)}")
        return None
    names = "|".join(modules)
    instance = re.compile(rf"^(\s*)({names})(\s+(?:#\s*\(|\w+\s*\())", re.MULTILINE)
    renamed = {}
    instances = 0
    for name, text in sources.items():
        text = DECLARATION.sub(lambda match: match.group(1) + PREFIX + match.group(2), text)
        text, count = instance.subn(lambda match: match.group(1) + PREFIX + match.group(2) + match.group(3), text)
        instances += count
        renamed[name] = text
    print(f"estimator_lockstep: renamed {len(modules)} modules and {instances} instances with {PREFIX}")
    return renamed


def main():
    parser = argparse.ArgumentParser(description="Run the estimator beside release 1.2's on the same random stimulus.")
    parser.add_argument("--release", required=True, help="commit of release 1.2")
    parser.add_argument("--rtl", default="rtl", help="folder of the estimator under test")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--file-list", required=True, help="list of sources that the simulator command reads")
    parser.add_argument("--simulate", required=True, help="simulator command line; the bench's plusargs are appended")
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=400000, help="cycles of random events after the directed searches")
    parser.add_argument("--jobs", type=int, default=1, help="seeds simulated at once")
    arguments = parser.parse_args()

    # Take release 1.2's estimator from its commit
    seeds = list(range(arguments.first_seed, arguments.first_seed + arguments.seeds))
    sources = release_sources(arguments.release)
    renamed = rename_modules(sources) if sources else None
    if renamed is None:
        finish(0, len(seeds))
    release_folder = os.path.join(arguments.build, "release_1_2")
    os.makedirs(release_folder, exist_ok=True)
    for name, text in renamed.items():
        with open(os.path.join(release_folder, name), "w") as output:
            output.write(text)

    # Check the inputs and write the source list
    current = [os.path.join(arguments.rtl, name) for name in ESTIMATOR_FILES]
    release = [os.path.join(release_folder, name) for name in ESTIMATOR_FILES]
    files = current + release + arguments.models + [arguments.bench]
    missing = [path for path in files if not os.path.isfile(path)]
    for path in missing:
        print(f"estimator_lockstep: missing {path}")
    if missing:
        finish(0, len(seeds))
    with open(arguments.file_list, "w") as listing:
        listing.write("\n".join(files) + "\n")
    print(f"estimator_lockstep: {arguments.rtl} against release 1.2 ({arguments.release}), seeds {seeds[0]} to {seeds[-1]}, "
          f"{arguments.cycles} random cycles each after the directed searches, {arguments.jobs} at a time")

    # Run the seeds, printing the bench's progress as it comes
    start = time.monotonic()
    waiting = list(seeds)
    running = {}
    offsets = {}
    results = {}
    while waiting or running:
        while waiting and len(running) < arguments.jobs:
            seed = waiting.pop(0)
            log_name = os.path.join(arguments.build, f"seed_{seed}.log")
            log = open(log_name, "w")
            command = shlex.split(arguments.simulate) + [f"+seed={seed}", f"+cycles={arguments.cycles}"]
            running[seed] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, log_name, time.monotonic())
            offsets[seed] = 0
            print(f"estimator_lockstep: seed {seed} started, log in {log_name}", flush=True)
        time.sleep(2)
        for seed in list(running):
            process, log, log_name, seed_start = running[seed]
            ended = process.poll() is not None
            with open(log_name) as reading:
                reading.seek(offsets[seed])
                text = reading.read()
                complete = text if ended else text[:text.rfind("\n") + 1]
                offsets[seed] += len(complete)
            for line in complete.splitlines():
                if line.startswith("LOCKSTEP"):
                    print(line, flush=True)
            if ended:
                log.close()
                del running[seed]
                results[seed] = (process.returncode, log_name, time.monotonic() - seed_start)

    # Judge each seed by its exit and its closing line
    passed = 0
    failed = 0
    for seed in seeds:
        status, log_name, elapsed = results[seed]
        text = open(log_name).read()
        verdict = status == 0 and f"LOCKSTEP PASS seed {seed}\n" in text and "LOCKSTEP FAIL" not in text
        if verdict:
            passed += 1
        else:
            failed += 1
            if "LOCKSTEP FAIL" not in text:
                print(text[-3000:])
        print(f"estimator_lockstep: seed {seed} {'PASS' if verdict else 'FAIL'}, exit {status}, {elapsed:.0f} s")
    print(f"estimator_lockstep: {len(seeds)} seeds in {time.monotonic() - start:.0f} s")
    finish(passed, failed)


if __name__ == "__main__":
    main()
