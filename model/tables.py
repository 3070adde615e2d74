# Sine and reciprocal tables

import math

import numpy as np

QUARTER_SINE = np.array(
    [round(32767 * math.sin(math.pi / 2 * (i + 0.5) / 256)) for i in range(256)], dtype=np.int64)

RECIPROCAL = np.array([(2**24 - 1) // m for m in range(256, 512)], dtype=np.int64)


def sine_cosine(phase):
    phase = np.asarray(phase, dtype=np.int64)
    quadrant = (phase >> 30) & 3
    index = (phase >> 22) & 0xFF
    low = QUARTER_SINE[index]
    high = QUARTER_SINE[255 - index]

    # Select the quadrant's signs
    sine = np.choose(quadrant, [low, high, -low, -high])
    cosine = np.choose(quadrant, [high, -low, -high, low])
    return sine, cosine


def reciprocal(mantissa):
    return int(RECIPROCAL[mantissa - 256])
