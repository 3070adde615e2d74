# Step recovery against mu_shift

import argparse
import math
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from dataclasses import replace

import numpy as np

from model.generate_cases import (
    STEP_BLOCK, TAIL_SAMPLES, base_setup, clean_outputs, direct_events, partition_writes, recovery_start, residual_power,
    run_scenario, scenarios)
from model.partition import TAPS

BLOCK = STEP_BLOCK
BEFORE_STEP = 256

# Converge at the reset value, then hold the setting under test before the step
# Every seed steps at another point of the pilot's period, because the pilot is the same in every run and
# carrier, and its own pattern would otherwise move the residual alike in all of them.
RESET_MU_SHIFT = 4
CONVERGE_SAMPLES = 1200
HOLD_SAMPLES = 400
PILOT_PERIOD = 2047

# Reference spectra: the delay_step case's traffic, and the pilot alone at a high level
CONDITIONS = {
    "traffic": {"wanted_dbfs": (-20.0,) * 4, "pilot_level": 8},
    "pilot": {"wanted_dbfs": (-100.0,) * 4, "pilot_level": 255},
}


def observed_samples(mu_shift):
    return max(600, 200 * 2 ** max(0, mu_shift - RESET_MU_SHIFT))


def step_sample(seed, seeds):
    offsets = np.random.default_rng(seeds).choice(PILOT_PERIOD, size=seeds, replace=False)
    return CONVERGE_SAMPLES + HOLD_SAMPLES + int(offsets[seed])


def step_scenario(mu_shift, condition, seed, seeds, loop_delay, delay, command=None):
    """The delay_step case from bulk delay D = delay, with one direct command or none."""
    case = [scenario for scenario in scenarios() if scenario.name == "delay_step"][0]
    settings = CONDITIONS[condition]
    step_at = step_sample(seed, seeds)
    events = []
    if mu_shift > RESET_MU_SHIFT:
        events += [(CONVERGE_SAMPLES, 1 + carrier, 0x05, mu_shift) for carrier in range(4)]
    if command is not None:
        events += direct_events(step_at, command)
    setup = base_setup(delay) + partition_writes(0x07, settings["pilot_level"])
    setup += partition_writes(0x05, min(mu_shift, RESET_MU_SHIFT))
    return replace(case, name=f"step_{condition}_{mu_shift}", seed=seed, loop_delay=loop_delay,
                   wanted_dbfs=settings["wanted_dbfs"], setup=setup, events=sorted(events),
                   slots=step_at + observed_samples(mu_shift) + TAIL_SAMPLES, measure=None, reads=[],
                   traffic_slots=None)


def residual_of(scenario):
    top, _, wanted = run_scenario(scenario)
    samples = scenario.slots - TAIL_SAMPLES
    return residual_power(top, clean_outputs(scenario, wanted, samples), samples)


def seed_residuals(arguments):
    """Residuals of one seed: with the step, at the old delay throughout and at the new one throughout."""
    mu_shift, condition, seed, seeds, step, loop_delay, old = arguments
    stepped = residual_of(step_scenario(mu_shift, condition, seed, seeds, loop_delay, old, old + step))
    held = residual_of(step_scenario(mu_shift, condition, seed, seeds, loop_delay, old))
    moved = residual_of(step_scenario(mu_shift, condition, seed, seeds, loop_delay, old + step))

    # Align the residuals at the step
    first = step_sample(seed, seeds) - BEFORE_STEP
    return tuple(residual[first:first + BEFORE_STEP + observed_samples(mu_shift)] for residual in (stepped, held, moved))


def recovery(residual, reference, start):
    """First block after the step from which four blocks in a row are within 1 dB above the reference."""
    levels = []
    for first in range(start, len(residual) - BLOCK + 1, BLOCK):
        ratio = np.mean(residual[first:first + BLOCK]) / np.mean(reference[first:first + BLOCK])
        levels.append(10 * math.log10(ratio))
    index = recovery_start(levels)
    return None if index is None else index * BLOCK


def measure(mu_shift, condition, step=1, loop_delay=100.4, delay=None, seeds=32, workers=3):
    """Recovery of the seeds' mean residual against the levels at the new and at the old delay."""
    if delay is None:
        delay = round(loop_delay) - TAPS // 2
    jobs = [(mu_shift, condition, seed, seeds, step, loop_delay, delay) for seed in range(seeds)]
    with ProcessPoolExecutor(max_workers=workers) as pool:
        results = list(pool.map(seed_residuals, jobs))
    stepped, held, moved = (np.mean([result[part] for result in results], axis=0) for part in range(3))
    start = BEFORE_STEP
    before = 10 * math.log10(np.mean(held[:start]) / np.mean(moved[:start]))
    return {
        "new": recovery(stepped, moved, start),
        "old": recovery(stepped, held, start),
        "first": 10 * math.log10(np.mean(stepped[start:start + BLOCK]) / np.mean(moved[start:start + BLOCK])),
        "levels": before,
        "observed": len(stepped) - start,
        "delay": delay,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mu-shift", type=int, nargs="+", default=list(range(16)))
    parser.add_argument("--condition", choices=sorted(CONDITIONS), nargs="+", default=sorted(CONDITIONS))
    parser.add_argument("--step", type=int, default=1)
    parser.add_argument("--loop-delay", type=float, default=100.4)
    parser.add_argument("--delay", type=int, default=None)
    parser.add_argument("--seeds", type=int, default=32)
    parser.add_argument("--workers", type=int, default=3)
    options = parser.parse_args()
    for condition in options.condition:
        for mu_shift in options.mu_shift:
            began = time.time()
            figures = measure(mu_shift, condition, options.step, options.loop_delay, options.delay, options.seeds,
                              options.workers)
            text = {key: (f"more than {figures['observed']}" if figures[key] is None else str(figures[key]))
                    for key in ("new", "old")}
            print(f"step_recovery: {condition} mu_shift {mu_shift} step {options.step:+d} loop delay "
                  f"{options.loop_delay} from D = {figures['delay']}: {text['new']} samples against the new "
                  f"delay's level, {text['old']} against the old one; first block {figures['first']:+.2f} dB, "
                  f"old over new level {figures['levels']:+.2f} dB; {time.time() - began:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    sys.exit(main())
