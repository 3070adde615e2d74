# Echo suppression survey

import math
import os
import sys
import time
from dataclasses import replace
from multiprocessing import Pool

import numpy as np

from model.generate_cases import (
    DECIMATOR_DELAY, LOOP_LIMIT_BASE_LAG, LOOP_LIMIT_DELAY, REFERENCE_SHIFT, SUPPRESSION_SAMPLES,
    SUPPRESSION_SETTLING, TAIL_SAMPLES, carrier_power, clean_outputs, complex_noise, echo_power,
    interpolation_kernel, last_delay_change, loop_scenario, residual_power, run_scenario, scenarios,
    settled_suppression)
from model.partition import CHANNEL_FILTER, HALF_BAND_STAGES, SLOT_SAMPLES, TAPS

LEAD = TAPS // 2
SEEDS = 8

# Fraction of the loop delay that puts the peak on tap 4.31, about the most energy outside the window
WORST_FRACTION = 0.3125


# Echo of one carrier sample at d[n], without rounding
def echo_response(loop_delay):
    delay = SLOT_SAMPLES * loop_delay - DECIMATOR_DELAY
    wideband = np.arange(int(delay) + 400)
    samples = interpolation_kernel((wideband - delay) / SLOT_SAMPLES)
    for response, shift in HALF_BAND_STAGES:
        samples = np.convolve(samples, np.array(response) / 2**shift)[1:len(samples):2]
    response, shift = CHANNEL_FILTER
    return np.convolve(samples, np.array(response) / 2**shift)[:len(samples)]


def white_bound(loop_delay):
    response = echo_response(loop_delay)
    delay = math.floor(loop_delay + 0.5) - LEAD
    energy = np.sum(response**2)
    outside = energy - np.sum(response[delay:delay + TAPS] ** 2)
    peak = int(np.argmax(np.abs(response)))
    spread = np.nonzero(response**2 > 1e-3 * energy)[0] - peak
    return loop_delay - delay, outside / energy, 10 * math.log10(energy / outside), spread.min(), spread.max()


# Least-squares fit of 8 taps at the stream's last D to its echo over the last window
def fit_suppression(top, clean, samples):
    rows = np.arange(samples - SUPPRESSION_SAMPLES, samples)
    echo_total = 0.0
    left_total = 0.0
    for partition, ideal in zip(top.partitions, clean):
        received = np.array(partition.received[:samples], dtype=float) - np.array(ideal[1][:samples], dtype=float)
        echo = received[:, 0] + 1j * received[:, 1]
        output = np.array(partition.cleaned[:samples], dtype=float)
        output = output[:, 0] + 1j * output[:, 1]
        window = np.stack([output[rows - partition.canceller.delay - k] for k in range(TAPS)], axis=1)
        taps = np.linalg.lstsq(window, echo[rows], rcond=None)[0]
        echo_total += np.sum(np.abs(echo[rows]) ** 2)
        left_total += np.sum(np.abs(echo[rows] - window @ taps) ** 2)
    return 10 * math.log10(echo_total / left_total)


# Settled suppression of one stream: the last window and the least window of the specification
def measure(job):
    label, scenario, samples = job
    top, _, wanted = run_scenario(scenario)
    clean = clean_outputs(scenario, wanted, samples)
    echo = echo_power(top, clean, samples)
    residual = residual_power(top, clean, samples)
    first = last_delay_change(top, samples) + SUPPRESSION_SETTLING

    # Sum every window that starts from the first allowed sample on
    echo_sums = np.convolve(echo[first:], np.ones(SUPPRESSION_SAMPLES), "valid")
    residual_sums = np.convolve(residual[first:], np.ones(SUPPRESSION_SAMPLES), "valid")
    least = 10 * math.log10(np.min(echo_sums / residual_sums))
    return (label, scenario.seed, top.command_log[-1], settled_suppression(top, clean, samples), least,
            fit_suppression(top, clean, samples))


# Stretch of a stream that is shorter than the window, for information
def measure_stretch(job):
    label, scenario, first, last = job
    top, _, wanted = run_scenario(scenario)
    clean = clean_outputs(scenario, wanted, last)
    echo = echo_power(top, clean, last)[first:last]
    residual = residual_power(top, clean, last)[first:last]
    command = [entry for entry in top.command_log if entry[0] < last][-1]
    return label, scenario.seed, command, 10 * math.log10(np.sum(echo) / np.sum(residual)), None, None


def jobs():
    cases = {scenario.name: scenario for scenario in scenarios()}
    loop_jobs = []
    for offset in (0.0, LOOP_LIMIT_DELAY % 1 - WORST_FRACTION):
        for shift in (0, REFERENCE_SHIFT):
            delay = LOOP_LIMIT_DELAY - shift - offset
            for seed in range(cases["loop_limit"].seed, cases["loop_limit"].seed + SEEDS):
                scenario = replace(loop_scenario(delay, LOOP_LIMIT_BASE_LAG - shift), seed=seed)
                loop_jobs.append((f"pilot, L = {delay}", scenario, scenario.slots - TAIL_SAMPLES))
    workload = cases["workload"]
    traffic_jobs = [("traffic, workload", replace(workload, seed=seed), workload.slots - TAIL_SAMPLES)
                    for seed in range(workload.seed, workload.seed + SEEDS)]
    step = cases["delay_step"]
    first_step = min(slot for slot, block, address, data in step.events if address == 0x0D)
    stretch_jobs = [("traffic, delay_step before its first step", replace(step, seed=seed),
                     first_step - 200, first_step) for seed in range(step.seed, step.seed + SEEDS)]
    return loop_jobs + traffic_jobs, stretch_jobs


def main():
    start = time.time()
    threads = int(os.environ.get("THREADS", "3"))

    # Report the bound of a white output for each peak position
    print("white output, 8 taps with lead 4: peak tap, energy outside the window, bound")
    for sixteenth in range(8, 24):
        tap, outside, bound, before, after = white_bound(120 + sixteenth / 16)
        print(f"  tap {tap:.4f}: {100 * outside:.2f}%, {bound:.2f} dB, lags {before} to {after} from the peak")
    tap, outside, bound, before, after = white_bound(LOOP_LIMIT_DELAY)
    print(f"  135 us, L = {LOOP_LIMIT_DELAY}: tap {tap:.4f}, {100 * outside:.2f}%, {bound:.2f} dB")

    # Report the converter noise of the streams in d, which counts as echo
    limit = [scenario for scenario in scenarios() if scenario.name == "loop_limit"][0]
    noise = complex_noise(np.random.default_rng(limit.seed), limit.slots * SLOT_SAMPLES, limit.noise_dbfs)
    powers = [10 * math.log10(carrier_power(noise, carrier)) for carrier in range(4)]
    print(f"converter noise at {limit.noise_dbfs:.0f} dBFS in d: {', '.join(f'{power:.2f}' for power in powers)} dB "
          f"of squared LSBs")

    # Measure the streams in parallel
    window_jobs, stretch_jobs = jobs()
    print(f"{len(window_jobs)} streams with {SUPPRESSION_SAMPLES}-sample windows from {SUPPRESSION_SETTLING} samples "
          f"after the last delay command, {len(stretch_jobs)} shorter stretches, {threads} processes", flush=True)
    least = {}
    with Pool(threads) as pool:
        results = list(pool.imap(measure, window_jobs)) + list(pool.imap(measure_stretch, stretch_jobs))
    for label, seed, command, last, lowest, fit in results:
        text = f"{label}, seed {seed}, D = {command[1]} from sample {command[0]}: {last:.2f} dB"
        if lowest is not None:
            text += f", least window {lowest:.2f} dB, 8-tap fit {fit:.2f} dB"
        print(f"  {text}", flush=True)
        least[label] = min(least.get(label, math.inf), last if lowest is None else lowest)
    print("least per stream setup:")
    for label, value in least.items():
        print(f"  {label}: {value:.2f} dB")
    print(f"survey done in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
