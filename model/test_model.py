# Reference model checks

import math
import re
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

from model.generate_cases import (
    TAIL_SAMPLES, clean_outputs, figures, one_sample_steps, partition_writes, residual_power, run_scenario, scenarios,
    settled_suppression, step_recovery)
from model.partition import (
    CHANNEL_FILTER, DELAY_MAX, HALF_BAND_STAGES, TAPS, Canceller, ChannelFilter, Decimator, HalfBandStage,
    Partition, ReferenceBuffer, clamp_delay, filter_estimate, mix, normalized_step, pilot_value, saturate, shift_lanes,
    tap_update)
from model.step_recovery import measure as measure_step_recovery
from model.tables import QUARTER_SINE, RECIPROCAL, reciprocal, sine_cosine
from model.top import (
    BLOCK_SLOTS, PARTIAL_BITS, PILOT, PILOT_PERIOD, EchoCanceller, Estimator, accumulate_block, converter_input,
    find_peak, magnitude, pilot_symbol)

SETTINGS = {"cancel": True, "adapt": True, "mu_shift": 4, "epsilon": 1}


# Tables

def test_sine_table_endpoints():
    assert QUARTER_SINE[0] == round(32767 * math.sin(math.pi / 2 * 0.5 / 256)) == 101
    assert QUARTER_SINE[255] == 32767
    assert np.all(np.diff(QUARTER_SINE) > 0)


def test_sine_cosine_quadrants():
    quarter = 1 << 30
    assert [tuple(int(v) for v in sine_cosine(q * quarter)) for q in range(4)] == [
        (101, 32767), (32767, -101), (-101, -32767), (-32767, 101)]


def test_reciprocal_endpoints():
    assert len(RECIPROCAL) == 256
    assert reciprocal(256) == 65535
    assert reciprocal(511) == 32832
    assert reciprocal(257) == 65280


# Pilot

def test_pilot_period():
    state = 0x7FF
    for step in range(1, PILOT_PERIOD + 1):
        state = ((state << 1) & 0x7FF) | (((state >> 10) ^ (state >> 8)) & 1)
        if state == 0x7FF:
            break
    assert step == PILOT_PERIOD
    assert PILOT[0] == 2
    assert pilot_symbol(-1) == PILOT[PILOT_PERIOD - 1]
    assert pilot_symbol(PILOT_PERIOD + 5) == PILOT[5]


def pilot_bits_of(symbols):
    return (symbols >> 1) & 1, symbols & 1


def test_pilot_q_bit_leads_the_i_bit_by_1024():
    in_phase, quadrature = pilot_bits_of(PILOT)
    assert np.array_equal(quadrature, np.roll(in_phase, -1024))
    assert not np.array_equal(quadrature, np.roll(in_phase, -1))


def test_pilot_autocorrelation_is_flat_across_the_search():
    # Periodic autocorrelation of the complex pilot at lag l: sum of p[t] conj(p[t - l])
    in_phase, quadrature = pilot_bits_of(PILOT)
    pilot = (1 - 2 * in_phase) + 1j * (1 - 2 * quadrature)
    correlation = np.array([np.sum(pilot * np.conj(np.roll(pilot, lag))) for lag in range(PILOT_PERIOD)])
    correlation = np.round(correlation).astype(np.complex128)
    assert correlation[0] == 2 * PILOT_PERIOD

    # Each bit sequence gives -1 at a nonzero lag, and the cross term cancels away from the offset
    for lag in range(1, 529):
        for signed_lag in (lag, -lag):
            value = correlation[signed_lag % PILOT_PERIOD]
            assert abs(value) <= 2, f"lag {signed_lag}: {value}"

    # The quadrature sidelobe sits 1023 lags from the peak
    sidelobes = sorted(np.argsort(-np.abs(correlation))[1:3].tolist())
    assert sidelobes == [1023, 1024]
    assert abs(correlation[1023]) > PILOT_PERIOD // 2


def test_pilot_value():
    assert pilot_value(0, 8) == (128, 128)
    assert pilot_value(2, 8) == (-128, 128)
    assert pilot_value(1, 255) == (4080, -4080)


# Mixer

def test_mixer_small_case():
    samples_i = np.array([1000, 1000])
    samples_q = np.array([0, 0])
    mixed_re, mixed_im, phase = mix(samples_i, samples_q, 0, 1 << 30)
    assert mixed_re.tolist() == [1000, -3]
    assert mixed_im.tolist() == [-3, -1000]
    assert phase == 1 << 31


def test_mixer_saturates():
    mixed_re, mixed_im, _ = mix(np.array([-32768]), np.array([-32768]), 1 << 29, 0)
    assert mixed_re.tolist() == [-32768]
    assert mixed_im.tolist() == [int(QUARTER_SINE[128] - QUARTER_SINE[127])]


# Decimator

def test_half_band_gains():
    for response, shift in HALF_BAND_STAGES:
        assert sum(response) == 2**shift
        assert list(response) == list(reversed(response))


def test_half_band_first_outputs():
    stage = HalfBandStage(*HALF_BAND_STAGES[0])
    samples = np.array([[7, 100, 0, 0], [0, 0, 0, 0]])
    assert stage.decimate(samples)[0].tolist() == [-3, 32]


def test_decimator_dc_gain():
    decimator = Decimator()
    samples = np.stack([np.full(800, 1000), np.full(800, -1000)])
    carrier = decimator.decimate(samples)
    assert np.all(carrier[0][20:] == 1000)
    assert np.all(carrier[1][20:] == -1000)


def reference_cascade(samples):
    for response, shift in HALF_BAND_STAGES:
        outputs = []
        for i in range(len(samples) // 2):
            total = sum(h * samples[2 * i + 1 - k] for k, h in enumerate(response) if 2 * i + 1 - k >= 0)
            outputs.append(min(max((total + (1 << (shift - 1))) >> shift, -32768), 32767))
        samples = outputs
    return samples


def test_decimator_matches_formula_in_chunks():
    generator = np.random.default_rng(5)
    samples = generator.integers(-32768, 32768, size=(2, 8 * 40))
    decimator = Decimator()
    pieces = [decimator.decimate(samples[:, start:start + 8 * size])
              for start, size in zip(range(0, 320, 8 * 10), (10, 10, 10, 10))]
    streamed = np.concatenate(pieces, axis=1)
    assert streamed[0].tolist() == reference_cascade(samples[0].tolist())
    assert streamed[1].tolist() == reference_cascade(samples[1].tolist())


def test_decimator_output_ends_on_last_sample_of_slot():
    generator = np.random.default_rng(6)
    samples = generator.integers(-20000, 20000, size=(2, 8 * 30))
    later = samples.copy()
    later[:, 8 * 12:] = 0
    first = Decimator().decimate(samples)
    second = Decimator().decimate(later)
    assert np.array_equal(first[:, :12], second[:, :12])
    assert not np.array_equal(first[:, 12:], second[:, 12:])


# Channel filter

WIDEBAND_MHZ = 59.0
CARRIER_MHZ = WIDEBAND_MHZ / 8
TONE_AMPLITUDE = 8000
TONE_SAMPLES = 400
SETTLED_SAMPLES = 64
CHAIN_DELAY = 170


def test_channel_filter_table_matches_rtl():
    text = (Path(__file__).resolve().parent.parent / "rtl" / "channel_coefficients.sv").read_text()
    table = [int(sign + number) for sign, number in re.findall(r"value = (-?)16'sd(\d+);", text)]
    response, shift = CHANNEL_FILTER
    assert len(response) == 31
    assert list(response) == list(reversed(response))
    assert sum(response) == 2**shift
    assert table == list(response[:16])


def test_channel_filter_matches_formula_in_chunks():
    generator = np.random.default_rng(7)
    samples = generator.integers(-32768, 32768, size=(2, 120))
    response, shift = CHANNEL_FILTER
    channel = ChannelFilter()
    streamed = np.concatenate([channel.filter(samples[:, start:start + 30]) for start in range(0, 120, 30)], axis=1)
    for part in range(2):
        for n in range(120):
            total = sum(h * samples[part, n - k] for k, h in enumerate(response) if n - k >= 0)
            assert streamed[part, n] == min(max((total + (1 << (shift - 1))) >> shift, -32768), 32767)


def test_channel_filter_saturates():
    response, shift = CHANNEL_FILTER
    signs = np.where(np.array(response) >= 0, 32767, -32768)[::-1]
    carrier = ChannelFilter().filter(np.stack([signs, -signs - 1]))
    assert carrier[0, -1] == 32767
    assert carrier[1, -1] == -32768


def carrier_tone(frequency_mhz, delay=CHAIN_DELAY):
    """Whole-chain response to a complex tone at the decimator input: gain and phase against the chain delay."""
    wideband = np.arange(8 * TONE_SAMPLES)
    tone = TONE_AMPLITUDE * np.exp(2j * np.pi * frequency_mhz / WIDEBAND_MHZ * wideband)
    samples = np.round(np.stack([tone.real, tone.imag])).astype(np.int64)
    carrier = ChannelFilter().filter(Decimator().decimate(samples))
    output = carrier[0] + 1j * carrier[1]
    centres = 8 * np.arange(TONE_SAMPLES) - delay
    expected = np.exp(2j * np.pi * frequency_mhz / WIDEBAND_MHZ * centres)
    ratio = np.mean((output * np.conj(expected))[SETTLED_SAMPLES:]) / TONE_AMPLITUDE
    return abs(ratio), np.angle(ratio)


PASSBAND_GRID = np.linspace(-2.25, 2.25, 37)
NEIGHBOUR_GRID = np.concatenate([np.linspace(-7.25, -2.75, 46), np.linspace(2.75, 7.25, 46)])


def test_chain_passband_ripple():
    gains = np.array([carrier_tone(frequency)[0] for frequency in PASSBAND_GRID])
    ripple = 20 * np.log10(gains.max() / gains.min())
    print(f"passband ripple {ripple:.3f} dB peak to peak over +-2.25 MHz")
    assert ripple <= 0.5
    assert abs(20 * np.log10(carrier_tone(0.0)[0])) < 0.01


def test_chain_rejects_the_adjacent_carrier():
    reference = max(carrier_tone(frequency)[0] for frequency in PASSBAND_GRID)
    rejections = np.array([20 * np.log10(reference / carrier_tone(frequency)[0]) for frequency in NEIGHBOUR_GRID])
    worst = int(np.argmin(rejections))
    print(f"worst rejection {rejections[worst]:.2f} dB at {NEIGHBOUR_GRID[worst]:+.3f} MHz")
    assert np.all(rejections >= 40.0)


# Full-scale tone where the chain's gain is largest
HEADROOM_TONE_MHZ = 2.1588
HEADROOM_SAMPLES = 600


def chain_sums(amplitude, frequency_mhz=HEADROOM_TONE_MHZ):
    """Stage 3 samples, d[n] and the channel filter's rounded sums before sat16, after the filters settle."""
    wideband = np.arange(8 * HEADROOM_SAMPLES)
    tone = amplitude * np.exp(2j * np.pi * frequency_mhz / WIDEBAND_MHZ * wideband)
    samples = np.clip(np.round(np.stack([tone.real, tone.imag])), -32768, 32767).astype(np.int64)
    mixed_re, mixed_im, _ = mix(samples[0], samples[1], 0, 0)
    stage3 = Decimator().decimate(np.stack([mixed_re, mixed_im]))
    carrier = ChannelFilter().filter(stage3)
    response, shift = CHANNEL_FILTER
    sums = np.stack([np.convolve(part, response)[:HEADROOM_SAMPLES] for part in stage3])
    unlimited = (sums + (1 << (shift - 1))) >> shift
    return stage3[:, SETTLED_SAMPLES:], carrier[:, SETTLED_SAMPLES:], unlimited[:, SETTLED_SAMPLES:]


def at_rail(values):
    return int(np.sum(np.any((values >= 32767) | (values <= -32768), axis=0)))


def test_passband_tone_clips_at_d():
    # Check that the passband gain peaks at the tone
    grid = np.linspace(0.0, 2.25, 91)
    gains = [carrier_tone(frequency)[0] for frequency in grid]
    peak = 20 * np.log10(carrier_tone(HEADROOM_TONE_MHZ)[0])
    print(f"chain gain {peak:+.3f} dB at {HEADROOM_TONE_MHZ} MHz, largest on the grid "
          f"{20 * np.log10(max(gains)):+.3f} dB at {grid[int(np.argmax(gains))]:.3f} MHz")
    assert 0.35 <= peak <= 0.45
    assert 20 * np.log10(max(gains)) <= peak + 0.01

    # Saturate a full-scale tone at d, without a wrap
    stage3, carrier, unlimited = chain_sums(32767)
    count = carrier.shape[1]
    print(f"full-scale tone: x at a rail in {at_rail(stage3)} of {count} samples, sums before sat16 from "
          f"{unlimited.min()} to {unlimited.max()}, d at a rail in {at_rail(carrier)}")
    assert np.array_equal(carrier, np.clip(unlimited, -32768, 32767))
    assert at_rail(carrier) > count // 10
    assert np.abs(unlimited).max() > 32768

    # Find the largest amplitude that d carries without clipping
    low, high = 16384, 32767
    while high - low > 1:
        middle = (low + high) // 2
        if at_rail(chain_sums(middle)[1]) == 0:
            low = middle
        else:
            high = middle
    headroom = 20 * np.log10(low / 32767)
    print(f"largest tone without a clipped d: {low} ({headroom:+.2f} dBFS)")
    assert -0.5 <= headroom <= -0.3


# Pilot echo of a neighbouring carrier
NEIGHBOUR_MHZ = 5.0
LEAK_SAMPLES = 1 << 17


def band_power_at_d(low_mhz, high_mhz, seed):
    """Share of a white band's power at the decimator input that reaches d, and the share inside +-2.25 MHz."""
    generator = np.random.default_rng(seed)
    spectrum = generator.standard_normal(LEAK_SAMPLES) + 1j * generator.standard_normal(LEAK_SAMPLES)
    frequencies = np.fft.fftfreq(LEAK_SAMPLES, 1 / WIDEBAND_MHZ)
    spectrum[(frequencies < low_mhz) | (frequencies >= high_mhz)] = 0
    band = np.fft.ifft(spectrum)
    band *= 4000 / np.sqrt(np.mean(np.abs(band) ** 2))
    samples = np.round(np.stack([band.real, band.imag])).astype(np.int64)
    carrier = ChannelFilter().filter(Decimator().decimate(samples))[:, SETTLED_SAMPLES:]
    output = carrier[0] + 1j * carrier[1]
    power = np.mean(np.abs(output) ** 2) / np.mean(np.abs(band) ** 2)
    output_spectrum = np.abs(np.fft.fft(output)) ** 2
    inside = np.abs(np.fft.fftfreq(len(output), 1 / CARRIER_MHZ)) <= 2.25
    return power, power * np.sum(output_spectrum[inside]) / np.sum(output_spectrum)


def test_neighbour_pilot_reaches_d():
    # Compare a neighbour's pilot echo, white over its own carrier rate 5 MHz away, with this carrier's
    half = CARRIER_MHZ / 2
    own, own_inside = band_power_at_d(-half, half, 21)
    neighbour, neighbour_inside = band_power_at_d(NEIGHBOUR_MHZ - half, NEIGHBOUR_MHZ + half, 22)
    limited, _ = band_power_at_d(NEIGHBOUR_MHZ - 2.5, NEIGHBOUR_MHZ + 2.5, 23)
    print(f"pilot power at d: own {own:.3f}, one neighbour {neighbour:.3f} ({neighbour_inside:.3f} inside "
          f"+-2.25 MHz), {10 * np.log10(neighbour / own):+.1f} dB for one and {10 * np.log10(2 * neighbour / own):+.1f} "
          f"dB for two against the own; a neighbour limited to +-2.5 MHz {10 * np.log10(limited / own):+.1f} dB")
    assert 0.66 <= own <= 0.70
    assert 0.13 <= neighbour <= 0.18
    assert -7.5 <= 10 * np.log10(neighbour / own) <= -5.5
    assert 10 * np.log10(limited / own) <= -25.0


def test_chain_group_delay():
    # Check that passband tones keep the phase of wideband sample 8n - 170, which is 15 carrier samples of the
    # channel filter behind the half-band stages' 8n - 50
    for frequency in (-2.0, -1.0, 0.5, 1.5, 2.25):
        assert abs(carrier_tone(frequency)[1]) < 0.01
    response, _ = CHANNEL_FILTER
    assert (len(response) - 1) // 2 == 15
    assert CHAIN_DELAY == 50 + 8 * 15
    assert abs(carrier_tone(2.0, CHAIN_DELAY - 1)[1]) > 0.1
    assert abs(carrier_tone(2.0, CHAIN_DELAY + 1)[1]) > 0.1


def test_partition_output_ends_on_last_sample_of_slot():
    generator = np.random.default_rng(8)
    samples = generator.integers(-20000, 20000, size=(2, 8 * 60))
    later = samples.copy()
    later[:, 8 * 40:] = 0
    first = Partition()
    second = Partition()
    first.receive(samples[0], samples[1])
    second.receive(later[0], later[1])
    assert first.received[:40] == second.received[:40]
    assert first.received[40:] != second.received[40:]


# Canceller steps

def test_lane_shift_round_trip():
    values = np.stack([np.arange(1, TAPS + 1), -np.arange(1, TAPS + 1)])
    for step in range(1, TAPS + 2):
        back = shift_lanes(shift_lanes(values, step), -step)
        kept = np.arange(TAPS) >= step
        assert np.array_equal(back[:, kept], values[:, kept])
        assert np.all(back[:, ~kept] == 0)
    assert shift_lanes(values, 3)[0].tolist() == list(range(4, TAPS + 1)) + [0, 0, 0]
    assert shift_lanes(values, -2)[0].tolist() == [0, 0] + list(range(1, TAPS - 1))


def test_delay_clamp():
    assert [clamp_delay(value) for value in (0, 1, 2, 1016, 1017, 1023)] == [2, 2, 2, 1016, 1016, 1016]
    assert DELAY_MAX == 1016
    partition = Partition()
    partition.received = [(0, 0)] * 3
    partition.cancel(0, 1016)
    assert partition.read(0x08) == 0
    partition.cancel(0, 1017)
    assert partition.read(0x08) == 1
    assert (partition.read(0x09), partition.read(0x0A)) == (0xF8, 0x03)
    partition.write(0x08, 0x01)
    assert partition.read(0x08) == 0


def test_filter_estimate_small_case():
    taps = np.zeros((2, TAPS), dtype=np.int64)
    taps[0, 0] = 2097152
    taps[1, 1] = -1048576
    window = np.zeros((2, TAPS), dtype=np.int64)
    window[:, 0] = (1000, -2000)
    window[:, 1] = (300, 400)
    assert filter_estimate(taps, window) == (600, -1075)


def test_normalized_step_small_cases():
    assert normalized_step((3, -1), 0, 4, 1) == (3060, -1020)
    assert normalized_step((100, -50), 0, 4, 1) == (32767, -32768)
    assert normalized_step((20, 0), 58068, 4, 1) == (10855, 0)
    assert normalized_step((1, -1), 0, 0, 0) == (32767, -32768)
    assert normalized_step((0, 0), 0, 0, 0) == (0, 0)
    assert normalized_step((-7, 7), 1000, 4, 0) == (-32768, 32767)


def test_normalized_step_follows_power():
    power = 12 * 2 * 3000**2
    step = normalized_step((1000, 0), power, 4, 1)
    ideal = 1000 * 2**26 / (power + 256 + 65536)
    assert abs(step[0] - ideal) / ideal < 0.01


def test_tap_update_small_case():
    window = np.zeros((2, TAPS), dtype=np.int64)
    window[:, 0] = (100, 50)
    window[:, 1] = (228, 78)
    update = tap_update((3060, -1020), window)
    assert update[:, 0].tolist() == [996, -996]
    update = tap_update((10855, 0), window)
    assert update[:, 1].tolist() == [9668, -3307]


def test_canceller_first_samples():
    canceller = Canceller()
    outputs = [canceller.process((100, -50), (128, 128), SETTINGS)[0],
               canceller.process((3, -1), (128, -128), SETTINGS)[0],
               canceller.process((20, 0), (0, 0), SETTINGS)[0]]
    assert outputs == [(228, 78), (131, -129), (20, 0)]
    canceller.process((0, 0), (0, 0), SETTINGS)
    assert canceller.taps[:, 0].tolist() == [0, 0]
    canceller.process((0, 0), (0, 0), SETTINGS)
    assert canceller.taps[:, 0].tolist() == [9668, -3307]
    assert np.all(canceller.taps[:, 1:] == 0)


def test_canceller_without_cancel_or_adapt():
    canceller = Canceller()
    settings = dict(SETTINGS, cancel=False, adapt=False)
    for _ in range(30):
        output, _ = canceller.process((30000, -30000), (4080, -4080), settings)
    assert output == (32767, -32768)
    assert np.all(canceller.taps == 0)


def test_reference_buffer_wraps():
    buffer = ReferenceBuffer()
    for sample in range(1100):
        buffer.write((sample, -sample))
    window = buffer.window(1100, 1012)
    assert window[0].tolist() == list(range(88, 88 - TAPS, -1))
    early = ReferenceBuffer()
    for sample in range(5):
        early.write((sample + 1, 0))
    assert early.window(5, 2)[0].tolist() == [4, 3, 2, 1] + [0] * (TAPS - 4)


def copy_canceller(canceller):
    twin = Canceller(canceller.shift_taps)
    twin.taps = canceller.taps.copy()
    twin.delay = canceller.delay
    twin.sample = canceller.sample
    twin.buffer.samples = canceller.buffer.samples.copy()
    twin.buffer.written = canceller.buffer.written
    twin.buffer.fill = canceller.buffer.fill
    twin.lanes = tuple((step, window.copy()) for step, window in canceller.lanes)
    return twin


@pytest.mark.parametrize("step", [1, -1, 5])
def test_delay_step_order(step):
    generator = np.random.default_rng(3)
    canceller = Canceller()
    canceller.process((0, 0), (0, 0), SETTINGS, command=40)
    for _ in range(200):
        received = tuple(int(v) for v in generator.integers(-3000, 3000, size=2))
        canceller.process(received, (128, -128), SETTINGS)
    stepped = copy_canceller(canceller)
    plain = copy_canceller(canceller)

    # Filter sample m with and without the step
    older_update = tap_update(*canceller.lanes[0])
    received = (1234, -2345)
    stepped.process(received, (0, 0), SETTINGS, command=40 + step)
    plain.process(received, (0, 0), SETTINGS)
    assert stepped.delay == 40 + step
    expected_taps = shift_lanes(np.clip(canceller.taps + older_update, -2**23, 2**23 - 1), step)
    assert np.array_equal(stepped.taps, expected_taps)
    assert np.array_equal(stepped.lanes[1][1], stepped.buffer.window(canceller.sample, 40 + step))

    # Check that the update for e[m - 1] lands on tap k - s
    stepped.process((0, 0), (0, 0), SETTINGS)
    plain.process((0, 0), (0, 0), SETTINGS)
    assert np.array_equal(stepped.taps, shift_lanes(plain.taps, step))


def test_delay_step_of_taps_or_more_clears():
    canceller = Canceller()
    canceller.process((0, 0), (0, 0), SETTINGS, command=40)
    for sample in range(100):
        canceller.process((1000, 500), (128, 128), SETTINGS)
    assert np.any(canceller.taps != 0)
    canceller.process((0, 0), (0, 0), SETTINGS, command=40 + TAPS)
    assert np.all(canceller.taps == 0)


def test_clear_taps_before_delay_command():
    partition = Partition()
    partition.received = [(1000, 500)] * 200
    partition.cancel(0, 40)
    for _ in range(150):
        partition.cancel(0)
    partition.write(0x04, 0x0F)
    assert partition.read(0x04) == 0x07
    partition.cancel(0, 43)
    assert np.all(partition.canceller.taps == 0)
    assert partition.canceller.delay == 43


# Estimator

def test_find_peak_small_case():
    accumulators = np.zeros((2, 32), dtype=np.int64)
    accumulators[0] = 10
    accumulators[:, 11] = (30, -60)
    accumulators[:, 12] = (100, 40)
    accumulators[:, 13] = (0, 50)
    assert find_peak(accumulators, 128, 2, 16) == (16 * 140 - 1, True)
    assert find_peak(accumulators, 128, 2, 32) == (16 * 140 - 1, False)


def test_find_peak_fraction_limits():
    accumulators = np.zeros((2, 16), dtype=np.int64)
    accumulators[0, 4] = 100
    accumulators[0, 5] = 100
    assert find_peak(accumulators, 0, 1, 32) == (16 * 4 + 8, True)
    flat = np.zeros((2, 16), dtype=np.int64)
    assert find_peak(flat, 7, 1, 32) == (16 * 7, False)


def test_tracking_sequence():
    estimator = Estimator()
    registers = {"move_limit": 96, "track_shift": 2}
    states = []
    for measured in (2243, 2250, 2246, 2500, 2510):
        estimator.track(measured, registers)
        states.append((estimator.tracked_valid, estimator.tracked, estimator.candidate_held))
    assert states == [(False, 0, True), (True, 2250, False), (True, 2249, False), (True, 2249, True),
                      (True, 2510, False)]


def tracked_registers(**changes):
    registers = {"threshold": 32, "move_limit": 96, "track_shift": 2, "lead": 6, "hysteresis": 3,
                 "direct_mode": False}
    registers.update(changes)
    return registers


def test_decision_commands_on_confirmation():
    accumulators = np.zeros((2, 32), dtype=np.int64)
    accumulators[0, 12] = 1000
    estimator = Estimator()
    commands = []
    for _ in range(3):
        estimator.finished = {"accumulators": accumulators, "base_lag": 128, "groups": 2, "decision_slot": 0}
        commands.append(estimator.decide(tracked_registers(), 2))
    assert commands == [(None, False), (134, False), (134, False)]
    estimator.finished = {"accumulators": accumulators, "base_lag": 128, "groups": 2, "decision_slot": 0}
    assert estimator.decide(tracked_registers(), 134) == (None, False)
    estimator.finished = {"accumulators": accumulators, "base_lag": 128, "groups": 2, "decision_slot": 0}
    assert estimator.decide(tracked_registers(direct_mode=True), 2) == (None, False)


def test_search_on_a_clean_pilot_echo():
    estimator = Estimator()
    registers = {"base_lag": 128, "group_count": 1, "dwell_length": 7, "carrier_select": 0,
                 "direct_mode": False, **tracked_registers(threshold=16)}
    amplitude = 1600
    loop = 140

    def received_of(carrier, sample):
        return np.array(pilot_value(pilot_symbol(sample + 2 - loop), amplitude // 16))

    results = []
    for slot in range(2 * 288 + 3):
        command, weak = estimator.slot(slot, received_of, registers, 2)
        if slot == 287:
            assert estimator.accumulators[:, 12].tolist() == [128 * 200, 0]

            # Check that the lags beside the peak carry no quadrature sidelobe of the pilot
            magnitudes = magnitude(estimator.accumulators[:, :32])
            assert max(magnitudes[11], magnitudes[13]) < magnitudes[12] // 8
        if command is not None:
            results.append((slot, command))
    assert [(slot, round(measured / 16), accepted) for slot, measured, accepted in estimator.results] == [
        (289, loop, True), (577, loop, True)]
    assert results == [(577, loop - 6)]


def accumulate_every_slot(products):
    # Read, add and saturate in every dwell slot
    accumulators = products[0].copy()
    for slot_products in products[1:]:
        accumulators = saturate(accumulators + slot_products, 24)
    return accumulators


def accumulate_in_blocks(products, bits=PARTIAL_BITS):
    partial = np.zeros_like(products[0])
    accumulators = np.zeros_like(products[0])
    for dwell_slot, slot_products in enumerate(products):
        partial, accumulators = accumulate_block(partial, accumulators, slot_products, dwell_slot, bits)
    return accumulators


def test_block_sums_equal_slot_sums_below_the_limit():
    generator = np.random.default_rng(5)
    products = generator.integers(-4096, 4097, size=(16 * 8, 2, 16))
    assert np.array_equal(accumulate_in_blocks(products), accumulate_every_slot(products))


def test_partial_sum_at_its_largest_fits_its_width():
    # Blocks of products of 4,096 and -4,096 keep 15 of them in the partial sum and fold the 16th
    products = np.full((2 * BLOCK_SLOTS, 2, 16), 4096)
    products[:, :, 1] = -4096
    expected = [[2 * BLOCK_SLOTS * 4096, -2 * BLOCK_SLOTS * 4096]] * 2
    assert accumulate_in_blocks(products)[:, :2].tolist() == expected
    assert accumulate_in_blocks(products, PARTIAL_BITS - 1)[:, :2].tolist() != expected


def test_block_saturation_can_move_the_peak():
    # Lag 0 reaches the limit in block 127 and falls back inside block 128; lag 1 stays below the limit
    slots = 16 * 129
    products = np.zeros((slots, 2, 2), dtype=np.int64)
    products[:2049, 0, 0] = 4096
    products[2049:, 0, 0] = -4096
    products[:2033, 0, 1] = 4096
    products[2033, 0, 1] = 2047
    every_slot = accumulate_every_slot(products)
    in_blocks = accumulate_in_blocks(products)
    assert every_slot[0].tolist() == [8388607 - 15 * 4096, 8329215]
    assert in_blocks[0].tolist() == [8388607 + 4096 - 15 * 4096, 8329215]
    assert int(np.argmax(magnitude(every_slot))) == 1 and int(np.argmax(magnitude(in_blocks))) == 0
    assert find_peak(every_slot, 0, 1, 0) == (9, True)
    assert find_peak(in_blocks, 0, 1, 0) == (7, True)


def test_block_saturation_holds_either_limit():
    # Lag 0 reaches -2^23 at the end of block 127, and block 128 turns back in its last seven slots only
    slots = 16 * 129
    products = np.zeros((slots, 2, 2), dtype=np.int64)
    products[:2048 + 9, 0, 0] = -4096
    products[2048 + 9:, 0, 0] = 4096
    products[:, 0, 1] = -products[:, 0, 0]
    in_blocks = accumulate_in_blocks(products)
    assert in_blocks[0].tolist() == [-2**23, 2**23 - 1]
    assert accumulate_every_slot(products)[0].tolist() == [-2**23 + 7 * 4096, 2**23 - 1 - 7 * 4096]
    assert magnitude(in_blocks).tolist() == [2**23, 2**23 - 1]


# Top

def test_converter_rule():
    even = np.array([(1 << 32) | 0x00010002, 0x00030004, (1 << 32) | 0x00050006, 0x00070008])
    odd = np.array([0, 0, (1 << 32) | 0x11111111, (1 << 32) | 0x22222222])
    data, missing, out_of_phase = converter_input(even, odd)
    assert data.tolist() == [0x00010002, 0, 0x00050006, 0]
    assert missing.tolist() == [False, True, False, True]
    assert out_of_phase.tolist() == [False, False, True, True]


def stream_lines(slots, value=0x01000200):
    return [((1 << 32) | value) if cycle % 2 == 0 else value for cycle in range(16 * slots)]


def test_direct_command_applies_from_its_slot():
    top = EchoCanceller()
    top.write(0, 0x01, 0x03)
    top.schedule(4, 0, 0x0C, 0x50)
    top.schedule(10, 0, 0x0D, 0x00)
    top.feed([0, 0, 0] + stream_lines(10))
    assert [p.canceller.delay for p in top.partitions] == [2] * 4
    top.feed(stream_lines(1))
    assert [p.canceller.delay for p in top.partitions] == [0x50] * 4
    assert (top.read(0, 0x14), top.read(0, 0x10)) == (0x50, 0x10)


def test_direct_high_byte_is_held_in_tracking_mode():
    top = EchoCanceller()
    top.write(0, 0x0C, 0x50)
    top.write(0, 0x0D, 0x01)
    top.feed(stream_lines(3))
    assert [p.canceller.delay for p in top.partitions] == [2] * 4
    assert (top.read(0, 0x0D), top.read(0, 0x14), top.read(0, 0x10)) == (0x01, 0x02, 0x00)


def realign_run(slot, lines, before_stream=False):
    top = EchoCanceller()
    if before_stream:
        top.write(0, 0x01, 0x05)
    if slot is not None:
        top.schedule(slot, 0, 0x01, 0x05)
    top.feed(lines)
    return top


def test_realign_is_refused_only_at_a_pause_in_slot_cycle_14():
    paused = stream_lines(12)
    paused[16 * 6] = paused[16 * 6 + 1] = 0x01000200
    early = stream_lines(12)
    early[16 * 6 - 2] = 0x01000200

    # Slot 5 ends with no sample in its cycle 14, which is the even cycle of slot 6's first sample
    plain = realign_run(None, paused)
    refused = realign_run(5, paused)
    assert refused.read(0, 0x10) == 0x21
    assert refused.framer_words(10) == plain.framer_words(10)
    assert realign_run(4, paused).read(0, 0x10) == 0x01
    assert realign_run(6, paused).read(0, 0x10) == 0x01
    assert realign_run(5, early).read(0, 0x10) == 0x01
    assert realign_run(5, stream_lines(12)).read(0, 0x10) == 0x00

    # A clear by writing 1, and a realign before the stream, which has nothing to do
    refused.write(0, 0x10, 0x20)
    assert refused.read(0, 0x10) == 0x01
    assert realign_run(None, [0] * 5 + paused, before_stream=True).read(0, 0x10) == 0x01
    assert refused.read(0, 0x01) == 0x01


def test_counters_and_framer_order():
    top = EchoCanceller()
    lines = stream_lines(4)
    lines[6] = 0
    lines[9] = (1 << 32) | 0x12345678
    top.feed(lines)
    assert (top.read(0, 0x11), top.read(0, 0x12), top.read(0, 0x10)) == (1, 1, 0x03)
    words = top.framer_words(2)
    assert [word >> 32 for word in words] == [0, 1, 2, 3, 0, 1, 2, 3]
    re, im = top.partitions[1].cleaned[1]
    assert words[5] == (1 << 32) | ((re & 0xFFFF) << 16) | (im & 0xFFFF)
    top.write(0, 0x10, 0x01)
    assert top.read(0, 0x10) == 0x02


def test_register_defaults():
    top = EchoCanceller()
    defaults = {0x00: 0xEC, 0x01: 0x01, 0x05: 31, 0x06: 127, 0x07: 32, 0x08: TAPS // 2, 0x09: 3, 0x0A: 2, 0x0B: 16 * TAPS // 2,
                0x14: 2, 0x0E: 0}
    assert {address: top.read(0, address) for address in defaults} == defaults
    partition = {0x04: 0x07, 0x05: 4, 0x06: 1, 0x07: 8, 0x09: 2, 0x0B: TAPS, 0x0C: 0}
    assert {address: top.read(1, address) for address in partition} == partition


# Closed loop at the carrier rate

ECHO_TAPS = np.array([0.02, -0.05 + 0.03j, 0.3 - 0.2j, 0.25 + 0.1j, -0.06, 0.02j])
LOOP = 100


def carrier_loop(samples, wanted_dbfs, pilot_level, seed, step_at=None, shift_taps=True, fixed=True,
                 settings=SETTINGS):
    generator = np.random.default_rng(seed)
    power = 10 ** (wanted_dbfs / 10) * 32767**2
    wanted = (generator.standard_normal(samples) + 1j * generator.standard_normal(samples)) * math.sqrt(power / 2)
    wanted = np.round(wanted.real) + 1j * np.round(wanted.imag)
    outputs = np.zeros(samples, dtype=complex)
    residual = np.zeros(samples)
    echo_power = np.zeros(samples)
    canceller = Canceller(shift_taps)
    floating = FloatCanceller()
    delay = LOOP - 2
    for n in range(samples):
        echo = sum(ECHO_TAPS[k] * outputs[n - LOOP - k] for k in range(len(ECHO_TAPS)) if n - LOOP - k >= 0)
        received = wanted[n] + np.round(echo.real) + 1j * np.round(echo.imag)
        pilot = pilot_value(pilot_symbol(n + 2), pilot_level)
        command = delay if n == 0 else (delay + 1 if n == step_at else None)
        if fixed:
            output, _ = canceller.process((int(received.real), int(received.imag)), pilot, settings, command)
            outputs[n] = complex(*output)
        else:
            outputs[n] = floating.process(received, complex(*pilot), delay, settings["mu_shift"])
        residual[n] = abs(outputs[n] - wanted[n] - complex(*pilot)) ** 2
        echo_power[n] = abs(received - wanted[n]) ** 2
    return outputs, residual, echo_power


class FloatCanceller:
    def __init__(self):
        self.taps = np.zeros(TAPS, dtype=complex)
        self.outputs = []
        self.lanes = [(0.0, np.zeros(TAPS, dtype=complex))] * 2

    def process(self, received, pilot, delay, mu_shift):
        step, window = self.lanes[0]
        self.taps += step * np.conj(window)
        n = len(self.outputs)
        window = np.array([self.outputs[n - delay - k] if n - delay - k >= 0 else 0 for k in range(TAPS)])
        error = received - np.sum(self.taps * window)
        power = np.sum(np.abs(window) ** 2) + 256 + 65536
        self.lanes = [self.lanes[1], (error * 2.0 ** -mu_shift / power, window)]
        self.outputs.append(error + pilot)
        return error + pilot


def suppression(residual, echo_power, first, last):
    return 10 * math.log10(np.mean(echo_power[first:last]) / np.mean(residual[first:last]))


def test_fixed_point_follows_floating_point():
    _, fixed_residual, fixed_echo = carrier_loop(1500, -20, 8, 11)
    _, float_residual, float_echo = carrier_loop(1500, -20, 8, 11, fixed=False)
    fixed = suppression(fixed_residual, fixed_echo, 700, 1500)
    floating = suppression(float_residual, float_echo, 700, 1500)
    assert abs(fixed - floating) < 1.0


def test_suppression_when_the_output_dominates():
    _, residual, echo_power = carrier_loop(3000, -50, 255, 12, settings=dict(SETTINGS, mu_shift=2))
    assert suppression(residual, echo_power, 2500, 3000) >= 25.0


def test_step_recovery_definition():
    residual = np.ones(1200)
    assert step_recovery(residual, 200, 1200) == 0
    residual[200:232] = 10.0
    assert step_recovery(residual, 200, 1200) == 32
    residual[200:232] = 10 ** 0.09
    assert step_recovery(residual, 200, 1200) == 0
    residual[248:264] = 10 ** 0.11
    assert step_recovery(residual, 200, 1200) == 64

    # Take the level from the window after the step, not from before it
    residual = np.ones(1200)
    residual[200:] = 0.5
    assert step_recovery(residual, 200, 1200) == 0
    residual[:200] = 0.25
    assert step_recovery(residual, 200, 1200) == 0
    residual[200:392] = 0.25
    assert step_recovery(residual, 200, 1200) == 0
    assert step_recovery(residual, 200, 1200, two_sided=True) == 192

    # A residual still falling in the window has no recovery before it
    falling = 10 ** (-np.maximum(np.arange(1200) - 200, 0) / 600)
    assert step_recovery(falling, 200, 1200) is None
    with pytest.raises(ValueError):
        step_recovery(np.ones(1000), 200, 1000)


def test_delay_step_keeps_the_residual_with_the_tap_shift():
    step = 1500
    samples = step + 912
    shifted = np.zeros(samples)
    plain = np.zeros(samples)
    for seed in range(4):
        shifted += carrier_loop(samples, -20, 8, 20 + seed, step_at=step)[1]
        plain += carrier_loop(samples, -20, 8, 20 + seed, step_at=step, shift_taps=False)[1]
    settled = np.mean(shifted[step - 64:step])
    assert np.mean(shifted[step:step + 64]) <= settled * 10 ** 0.1
    assert np.mean(plain[step:step + 64]) >= settled * 10 ** 0.6
    assert step_recovery(shifted, step, samples) == 0
    recovery = step_recovery(plain, step, samples)
    assert recovery is None or recovery > 200


# Case generator

def test_delay_step_case_recovers_only_with_the_tap_shift():
    case = [scenario for scenario in scenarios() if scenario.name == "delay_step"][0]
    top, _, wanted = run_scenario(case)
    clean = clean_outputs(case, wanted, 1500)
    assert step_recovery(residual_power(top, clean, 1500), 500, 1500) <= 16
    plain, _, _ = run_scenario(replace(case, shift_taps=False))
    recovery = step_recovery(residual_power(plain, clean, 1500), 500, 1500)
    assert recovery is None or recovery > 200


def test_step_recovery_bad_case_does_not_recover():
    case = [scenario for scenario in scenarios() if scenario.name == "step_recovery_bad"][0]
    top, _, wanted = run_scenario(case)
    samples = case.slots - TAIL_SAMPLES
    residual = residual_power(top, clean_outputs(case, wanted, samples), samples)
    assert step_recovery(residual, 500, samples) is None


def test_candidate_replace_case_fails_without_a_listed_replacement():
    case = [scenario for scenario in scenarios() if scenario.name == "candidate_replace"][0]
    top, _, wanted = run_scenario(case)
    samples = case.slots - TAIL_SAMPLES
    clean = clean_outputs(case, wanted, samples)
    assert [slot for slot, _, _ in top.estimator.replacements] == [241, 481]
    figures(case, top, clean, samples)
    with pytest.raises(RuntimeError, match=r"no held candidate replaced in top slots \[401\]"):
        figures(replace(case, replacements=(241, 401)), top, clean, samples)


def test_delay_step_case_recovers_with_the_pilot_alone():
    # Take the steps after the traffic, where the pilot's echo moves the settled level
    case = [scenario for scenario in scenarios() if scenario.name == "delay_step"][0]
    top, _, wanted = run_scenario(case)
    samples = case.slots - TAIL_SAMPLES
    residual = residual_power(top, clean_outputs(case, wanted, samples), samples)
    steps = [(step, end) for step, end in one_sample_steps(top, samples) if step >= case.traffic_slots]
    log = top.command_log
    changes = {slot: value - previous for (_, previous), (slot, value) in zip(log, log[1:])}
    assert [changes[step] for step, end in steps] == [1, -1]
    (up, up_end), (down, down_end) = steps
    before = np.mean(residual[up - 512:up])
    after = np.mean(residual[up_end - 512:up_end])
    print(f"pilot alone: levels {10 * math.log10(before):.2f} dB before the step of +1 and "
          f"{10 * math.log10(after):.2f} dB after it")
    assert before >= after * 10 ** 0.15
    recovery = step_recovery(residual, up, up_end)
    assert recovery is not None and 0 < recovery <= 200
    recovery = step_recovery(residual, down, down_end)
    assert recovery is not None and recovery <= 200


def test_delay_step_case_first_blocks_with_and_without_the_tap_shift():
    case = [scenario for scenario in scenarios() if scenario.name == "delay_step"][0]
    top, _, wanted = run_scenario(case)
    clean = clean_outputs(case, wanted, 700)
    shifted = residual_power(top, clean, 700)
    plain = residual_power(run_scenario(replace(case, shift_taps=False))[0], clean, 700)
    settled = np.mean(shifted[436:500])
    assert np.mean(shifted[500:532]) <= settled * 10 ** 0.1
    assert np.mean(plain[500:532]) >= settled * 10 ** 0.3


# Settled echo suppression of the specification, with the pilot and with traffic dominating the output
PILOT_SUPPRESSION_DB = 14.0
TRAFFIC_SUPPRESSION_DB = 4.0


def case_suppression(name, **changes):
    case = [scenario for scenario in scenarios() if scenario.name == name][0]
    case = replace(case, setup=case.setup + changes.get("setup", []))
    top, _, wanted = run_scenario(case)
    samples = case.slots - TAIL_SAMPLES
    suppression = settled_suppression(top, clean_outputs(case, wanted, samples), samples)
    print(f"{name}: settled echo suppression {suppression:.2f} dB, last command {top.command_log[-1]}")
    return top, suppression


def test_loop_limit_meets_the_echo_suppression():
    top, suppression = case_suppression("loop_limit")
    assert suppression >= PILOT_SUPPRESSION_DB
    assert top.command_log[-1][1] == DELAY_MAX


def test_workload_meets_the_echo_suppression():
    _, suppression = case_suppression("workload")
    assert suppression >= TRAFFIC_SUPPRESSION_DB


def test_loop_limit_without_cancelling_misses_the_echo_suppression():
    _, suppression = case_suppression("loop_limit", setup=partition_writes(0x04, 0x06))
    assert suppression < 1.0
def replay_case(name):
    """Framer words of the model fed a committed case's converter lines, as the testbench feeds the RTL."""
    folder = Path(__file__).resolve().parent.parent / "tests" / "cases" / name
    lines = {file: [line for line in (folder / file).read_text().splitlines() if line and not line.startswith("//")]
             for file in ("setup.hex", "events.hex", "conv.hex", "expected.hex")}
    top = EchoCanceller()
    for line in lines["setup.hex"]:
        top.write(int(line[0:2], 16), int(line[2:4], 16), int(line[4:6], 16))
    for line in lines["events.hex"]:
        top.schedule(int(line[0:4], 16), int(line[4:6], 16), int(line[6:8], 16), int(line[8:10], 16))
    top.feed([int(line, 16) for line in lines["conv.hex"]])
    expected = [int(line, 16) for line in lines["expected.hex"]]
    return top.framer_words(len(expected) // 4), expected


def test_committed_case_shows_a_power_from_the_previous_window(monkeypatch):
    # Check that the committed outputs follow from the committed stream, as the testbench compares them
    words, expected = replay_case("short")
    assert words == expected

    # Take re(r[7]) of P[n] from window n - 1, the lane that loads last, and see the outputs change
    process = Canceller.process

    def mixed_process(self, received, pilot, settings, command=None, clear=False):
        previous = self.lanes[1][1]

        def mixed_power(window):
            mixed = window.copy()
            mixed[0, TAPS - 1] = previous[0, TAPS - 1]
            return int(np.sum(mixed * mixed))

        monkeypatch.setattr("model.partition.window_power", mixed_power)
        return process(self, received, pilot, settings, command, clear)

    monkeypatch.setattr(Canceller, "process", mixed_process)
    words, expected = replay_case("short")
    differ = [index for index, (word, other) in enumerate(zip(words, expected)) if word != other]
    print(f"mixed window power: {len(differ)} of {len(expected)} words differ, first in sample {differ[0] // 4}")
    assert len(differ) > len(expected) // 2


def test_step_recovery_at_the_largest_mu_shift_that_meets_the_limit():
    # Step the delay_step case by +1 with the pilot alone, where the step moves most of the echo's energy
    figures = measure_step_recovery(5, "pilot", step=1, loop_delay=100.4)
    print(f"mu_shift 5: recovery {figures['new']} samples against the new delay's level, old level "
          f"{figures['levels']:+.2f} dB over the new one")
    assert figures["levels"] >= 1.5
    assert figures["new"] is not None and figures["new"] <= 200
    assert figures["old"] == 0


def test_scenario_is_repeatable():
    short = [scenario for scenario in scenarios() if scenario.name == "short"][0]
    first, first_lines, _ = run_scenario(short)
    second, second_lines, _ = run_scenario(short)
    assert first_lines == second_lines
    assert first.framer_words(300) == second.framer_words(300)
