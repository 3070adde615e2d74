# Carrier partition

import numpy as np

from model.tables import reciprocal, sine_cosine

TAPS = 8
BUFFER_SAMPLES = 1024
DELAY_RESET = 2
DELAY_MIN = 2
DELAY_MAX = BUFFER_SAMPLES - TAPS
SLOT_SAMPLES = 8

HALF_BAND_STAGES = (
    ((-1, 0, 9, 16, 9, 0, -1), 5),
    ((3, 0, -28, 0, 153, 256, 153, 0, -28, 0, 3), 9),
    ((-14, 0, 122, 0, -434, 0, 1151, 0, -2826, 0, 10193, 16384, 10193, 0,
      -2826, 0, 1151, 0, -434, 0, 122, 0, -14), 15),
)

CHANNEL_HALF = (-121, -157, 147, -5, -212, 266, 2, -409, 502, 7, -811, 1049, 13, -2248, 4588, 11162)
CHANNEL_FILTER = (CHANNEL_HALF + CHANNEL_HALF[-2::-1], 14)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -high - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def signed16(word):
    return ((np.asarray(word, dtype=np.int64) & 0xFFFF) ^ 0x8000) - 0x8000


def pilot_value(symbol, level):
    amplitude = 16 * level
    return (-amplitude if symbol & 2 else amplitude, -amplitude if symbol & 1 else amplitude)


# Mixer

def mix(samples_i, samples_q, phase, increment):
    count = len(samples_i)
    phases = (phase + increment * np.arange(count, dtype=np.int64)) & 0xFFFFFFFF
    sine, cosine = sine_cosine(phases)
    mixed_re = saturate((samples_i * cosine + samples_q * sine + (1 << 14)) >> 15, 16)
    mixed_im = saturate((samples_q * cosine - samples_i * sine + (1 << 14)) >> 15, 16)
    return mixed_re, mixed_im, (phase + increment * count) & 0xFFFFFFFF


# Decimator

class HalfBandStage:
    def __init__(self, response, shift):
        self.response = np.array(response, dtype=np.int64)
        self.shift = shift
        self.history = np.zeros((2, len(response) - 1), dtype=np.int64)

    def decimate(self, samples):
        extended = np.concatenate([self.history, samples], axis=1)
        self.history = extended[:, extended.shape[1] - len(self.response) + 1:]

        # Keep the outputs that end on an odd input, 2i + 1
        sums = np.stack([np.convolve(part, self.response, "valid")[1::2] for part in extended])
        return saturate((sums + (1 << (self.shift - 1))) >> self.shift, 16)


class Decimator:
    def __init__(self):
        self.stages = [HalfBandStage(response, shift) for response, shift in HALF_BAND_STAGES]

    def decimate(self, samples):
        for stage in self.stages:
            samples = stage.decimate(samples)
        return samples


class ChannelFilter:
    def __init__(self, response=CHANNEL_FILTER[0], shift=CHANNEL_FILTER[1]):
        self.response = np.array(response, dtype=np.int64)
        self.shift = shift
        self.history = np.zeros((2, len(response) - 1), dtype=np.int64)

    def filter(self, samples):
        extended = np.concatenate([self.history, samples], axis=1)
        self.history = extended[:, extended.shape[1] - len(self.response) + 1:]
        sums = np.stack([np.convolve(part, self.response, "valid") for part in extended])
        return saturate((sums + (1 << (self.shift - 1))) >> self.shift, 16)


# Reference buffer

class ReferenceBuffer:
    def __init__(self):
        self.samples = np.zeros((2, BUFFER_SAMPLES), dtype=np.int64)
        self.written = 0
        self.fill = 0

    def write(self, sample):
        self.samples[:, self.written % BUFFER_SAMPLES] = sample
        self.written += 1
        self.fill = min(self.fill + 1, BUFFER_SAMPLES)

    def window(self, sample, delay):
        indices = sample - delay - np.arange(TAPS)
        ages = self.written - 1 - indices
        window = self.samples[:, indices % BUFFER_SAMPLES]
        return np.where(ages < self.fill, window, 0)


# Canceller steps

def shift_lanes(values, step):
    shifted = np.zeros_like(values)
    source = np.arange(TAPS) + step
    inside = (source >= 0) & (source < TAPS)
    shifted[:, inside] = values[:, source[inside]]
    return shifted


def filter_estimate(taps, window):
    coefficients = taps >> 8
    sum_re = int(np.sum(coefficients[0] * window[0] - coefficients[1] * window[1]))
    sum_im = int(np.sum(coefficients[0] * window[1] + coefficients[1] * window[0]))
    return (sum_re + (1 << 13)) >> 14, (sum_im + (1 << 13)) >> 14


def window_power(window):
    return int(np.sum(window * window))


def rounding_shift(value, amount):
    if amount > 0:
        return (value + (1 << (amount - 1))) >> amount
    if amount == 0:
        return value
    return value << -amount


def normalized_step(error, power, mu_shift, epsilon):
    regularized = power + (1 << 8) + (epsilon << 16)
    exponent = regularized.bit_length() - 1
    mantissa = regularized >> (exponent - 8)
    scale = reciprocal(mantissa)
    amount = exponent + mu_shift - 14
    return tuple(saturate(rounding_shift(part * scale, amount), 16) for part in error)


def tap_update(step, window):
    step_re, step_im = step
    update_re = (step_re * window[0] + step_im * window[1] + (1 << 7)) >> 8
    update_im = (step_im * window[0] - step_re * window[1] + (1 << 7)) >> 8
    return np.stack([update_re, update_im])


def clamp_delay(value):
    return min(max(value, DELAY_MIN), DELAY_MAX)


class Canceller:
    def __init__(self, shift_taps=True):
        self.shift_taps = shift_taps
        self.taps = np.zeros((2, TAPS), dtype=np.int64)
        self.delay = DELAY_RESET
        self.buffer = ReferenceBuffer()
        self.sample = 0

        # Lanes hold the step and window of samples m - 2 and m - 1
        idle = ((0, 0), np.zeros((2, TAPS), dtype=np.int64))
        self.lanes = (idle, idle)

    def process(self, received, pilot, settings, command=None, clear=False):
        older, newer = self.lanes

        # Add the update for e[m - 2] to the taps
        if clear:
            self.taps = np.zeros_like(self.taps)
        else:
            self.taps = saturate(self.taps + tap_update(*older), 24)

        # Take a delay command and shift taps and previous window
        clamped = False
        if command is not None:
            value = clamp_delay(command)
            clamped = value != command
            step = value - self.delay
            if step != 0:
                if self.shift_taps:
                    self.taps = shift_lanes(self.taps, step)
                    newer = (newer[0], shift_lanes(newer[1], step))
                self.delay = value

        # Filter the window of sample m
        window = self.buffer.window(self.sample, self.delay)
        estimate = filter_estimate(self.taps, window) if settings["cancel"] else (0, 0)
        error = tuple(saturate(d - e, 16) for d, e in zip(received, estimate))
        output = tuple(saturate(e + p, 16) for e, p in zip(error, pilot))

        # Form the step for e[m]
        if settings["adapt"]:
            step = normalized_step(error, window_power(window), settings["mu_shift"], settings["epsilon"])
        else:
            step = (0, 0)

        self.lanes = (newer, (step, window))
        self.buffer.write(output)
        self.sample += 1
        return output, clamped


# Partition registers

class Partition:
    def __init__(self, shift_taps=True):
        self.increment_bytes = [0, 0, 0, 0]
        self.increment = 0
        self.control = 0x07
        self.mu_shift = 4
        self.epsilon = 1
        self.pilot_level = 8
        self.status = 0
        self.clear_request = False
        self.phase = 0
        self.decimator = Decimator()
        self.channel_filter = ChannelFilter()
        self.canceller = Canceller(shift_taps)
        self.received = []
        self.cleaned = []

    def write(self, address, data):
        if address <= 3:
            self.increment_bytes[address] = data
            if address == 3:
                self.increment = int.from_bytes(bytes(self.increment_bytes), "little")
        elif address == 0x04:
            self.control = data & 0x07
            self.clear_request = self.clear_request or bool(data & 0x08)
        elif address == 0x05:
            self.mu_shift = data & 0x0F
        elif address == 0x06:
            self.epsilon = data
        elif address == 0x07:
            self.pilot_level = data
        elif address == 0x08:
            self.status &= ~data & 0x01

    def read(self, address):
        values = {
            0x04: self.control,
            0x05: self.mu_shift,
            0x06: self.epsilon,
            0x07: self.pilot_level,
            0x08: self.status,
            0x09: self.canceller.delay & 0xFF,
            0x0A: self.canceller.delay >> 8,
            0x0B: TAPS,
        }
        if address <= 3:
            return self.increment_bytes[address]
        return values.get(address, 0)

    def receive(self, samples_i, samples_q):
        mixed_re, mixed_im, self.phase = mix(samples_i, samples_q, self.phase, self.increment)
        carrier = self.channel_filter.filter(self.decimator.decimate(np.stack([mixed_re, mixed_im])))
        self.received.extend(zip(carrier[0].tolist(), carrier[1].tolist()))

    def cancel(self, symbol, command=None):
        settings = {
            "cancel": bool(self.control & 1),
            "adapt": bool(self.control & 2),
            "mu_shift": self.mu_shift,
            "epsilon": self.epsilon,
        }
        pilot = pilot_value(symbol, self.pilot_level) if self.control & 4 else (0, 0)
        received = self.received[self.canceller.sample]
        output, clamped = self.canceller.process(received, pilot, settings, command, self.clear_request)
        self.clear_request = False
        if clamped:
            self.status |= 0x01
        self.cleaned.append(output)
        return output
