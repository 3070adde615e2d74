#!/usr/bin/env python3
"""Design the carrier's channel filter and write rtl/channel_coefficients.sv, its coefficient table."""

import os
import pathlib
import sys

# Keep the small solves on one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.partition import HALF_BAND_STAGES  # noqa: E402

WIDEBAND_MHZ = 59.0
CARRIER_MHZ = WIDEBAND_MHZ / 8
PASSBAND_MHZ = 2.25
STOPBAND_MHZ = 2.75
NEIGHBOUR_EDGE_MHZ = 7.25

# Required figures of the whole chain, and the margins that the design keeps on them
RIPPLE_LIMIT_DB = 0.5
REJECTION_LIMIT_DB = 40.0
WIDTH = 16
RIPPLE_TARGET_DB = 0.4
REJECTION_TARGET_DB = 46.0
QUANTIZATION_LOSS_DB = 1.0

TAP_COUNTS = range(21, 42, 2)
STOPBAND_WEIGHTS = np.arange(1.0, 16.5, 0.5)
SHIFTS = range(8, 17)
ITERATIONS = 150
GRID_POINTS = 400


def stage_gain(response, shift, rate, frequencies):
    taps = np.arange(len(response))
    phases = np.exp(-2j * np.pi * np.outer(frequencies, taps) / rate)
    return np.abs(phases @ np.asarray(response, dtype=float)) / 2**shift


def fold(frequencies, rate):
    return (frequencies + rate / 2) % rate - rate / 2


def half_band_chain(frequencies):
    """Gain of stages 1 to 3 for tones at the decimator input, and where each lands at 7.375 Msps."""
    gain = np.ones(len(frequencies))
    landed = np.asarray(frequencies, dtype=float)
    rate = WIDEBAND_MHZ
    for response, shift in HALF_BAND_STAGES:
        gain *= stage_gain(response, shift, rate, landed)
        rate /= 2
        landed = fold(landed, rate)
    return gain, landed


def chain_figures(coefficients, shift, step_mhz=0.001):
    """Passband ripple and adjacent-carrier rejection of the whole chain, in dB."""
    frequencies = np.arange(0.0, NEIGHBOUR_EDGE_MHZ + step_mhz / 2, step_mhz)
    gain, landed = half_band_chain(frequencies)
    gain *= stage_gain(coefficients, shift, CARRIER_MHZ, landed)
    passband = gain[frequencies <= PASSBAND_MHZ + 1e-9]
    stopband = gain[frequencies >= STOPBAND_MHZ - 1e-9]
    ripple = 20 * np.log10(passband.max() / passband.min())
    rejection = 20 * np.log10(passband.max() / stopband.max())
    return ripple, rejection


def cosine_basis(frequencies, half):
    basis = np.cos(2 * np.pi * np.outer(frequencies, np.arange(half + 1)) / CARRIER_MHZ)
    basis[:, 1:] *= 2
    return basis


def weighted_design(taps, stopband_weight):
    """Near-equiripple symmetric filter by iteratively reweighted least squares, with droop correction."""
    half = (taps - 1) // 2
    passband = np.linspace(0.0, PASSBAND_MHZ, GRID_POINTS)
    stopband = np.linspace(STOPBAND_MHZ, CARRIER_MHZ / 2, GRID_POINTS)
    droop, _ = half_band_chain(passband)
    basis = np.vstack([cosine_basis(passband, half), cosine_basis(stopband, half)])
    target = np.concatenate([1 / droop, np.zeros(GRID_POINTS)])
    importance = np.concatenate([np.ones(GRID_POINTS), np.full(GRID_POINTS, stopband_weight)])
    weights = importance.copy()
    for _ in range(ITERATIONS):
        scale = np.sqrt(weights)
        cosines, *_ = np.linalg.lstsq(basis * scale[:, None], target * scale, rcond=None)
        error = importance * np.abs(basis @ cosines - target)
        weights = weights * error
        weights /= weights.sum()
    return np.concatenate([cosines[:0:-1], cosines])


def quantize(response, shift):
    """Integer response with a gain of exactly 2^shift at zero frequency."""
    values = np.round(response / response.sum() * 2**shift).astype(np.int64)
    values[len(values) // 2] += 2**shift - values.sum()
    return values


def design():
    """Shortest filter that meets both targets, its best stopband weight, then its smallest shift."""
    for taps in TAP_COUNTS:
        best = None
        for weight in STOPBAND_WEIGHTS:
            response = weighted_design(taps, weight)
            ripple, rejection = chain_figures(response, 0, step_mhz=0.005)
            if ripple <= RIPPLE_TARGET_DB and (best is None or rejection > best[1]):
                best = (response, rejection)
        if best is None or best[1] < REJECTION_TARGET_DB + QUANTIZATION_LOSS_DB:
            print(f"{taps} taps: no design meets {RIPPLE_TARGET_DB} dB ripple and "
                  f"{REJECTION_TARGET_DB + QUANTIZATION_LOSS_DB} dB rejection before quantization", flush=True)
            continue
        response, exact_rejection = best
        for shift in SHIFTS:
            coefficients = quantize(response, shift)
            ripple, rejection = chain_figures(coefficients, shift, step_mhz=0.005)
            if ripple <= RIPPLE_TARGET_DB and rejection >= exact_rejection - QUANTIZATION_LOSS_DB:
                return coefficients, shift
        print(f"{taps} taps: no shift up to {SHIFTS[-1]} keeps the rejection within {QUANTIZATION_LOSS_DB} dB",
              flush=True)
    sys.exit("no tap count meets the targets")


def render(distinct, width):
    lines = [
        "// Channel filter coefficients",
        "// Generated by scripts/generate_channel_filter.py. Edit the script and run it again instead of this file.",
        "",
        "module channel_coefficients (",
        "    input  logic [3:0]  index,",
        f"    output logic [{width - 1}:0] value",
        ");",
        "",
        "    always_comb begin",
        "        case (index)",
    ]
    for index, value in enumerate(distinct):
        literal = f"-{width}'sd{-value}" if value < 0 else f"{width}'sd{value}"
        lines.append(f"            4'd{index}: value = {literal};")
    lines += [
        "        endcase",
        "    end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    print("Designing the channel filter", flush=True)
    coefficients, shift = design()
    taps = len(coefficients)
    ripple, rejection = chain_figures(coefficients, shift)
    print(f"{taps} taps, shift {shift}, whole chain: ripple {ripple:.3f} dB peak to peak over +-{PASSBAND_MHZ} MHz, "
          f"rejection {rejection:.2f} dB over {STOPBAND_MHZ} to {NEIGHBOUR_EDGE_MHZ} MHz")
    if ripple > RIPPLE_LIMIT_DB or rejection < REJECTION_LIMIT_DB:
        sys.exit("the quantized filter misses the requirement")
    if taps != 31:
        sys.exit(f"the table module holds 16 distinct coefficients, the design has {(taps + 1) // 2}")
    distinct = [int(value) for value in coefficients[:(taps + 1) // 2]]
    print(f"coefficients h[0..{len(distinct) - 1}] = {', '.join(str(value) for value in distinct)}")
    target = ROOT / "rtl" / "channel_coefficients.sv"
    print(f"Writing {target.relative_to(ROOT)}")
    if max(abs(value) for value in distinct) >= 2 ** (WIDTH - 1):
        sys.exit("a coefficient does not fit the table width")
    target.write_text(render(distinct, WIDTH))
    print("Done")


if __name__ == "__main__":
    main()
