# Echo canceller top

import numpy as np

from model.partition import Partition, SLOT_SAMPLES, saturate, signed16

PARTITIONS = 4
SLOT_CYCLES = 16
PILOT_PERIOD = 2047
FILL_SLOTS = 16
LAGS_PER_GROUP = 16
BLOCK_SLOTS = 16
PARTIAL_BITS = 17
IDENTITY = 0xEC
STATUS_BITS = 0x3F
REALIGN_REFUSED = 0x20

# Slot cycle in which conv_valid at the pins decides a realign, which is the even cycle of the next slot's first
# sample
REALIGN_CHECK_CYCLE = 14

# Take the Q bit from two state bits so that it runs 1024 symbols ahead of the I bit. The complex pilot's
# quadrature sidelobes then lie 1023 lags from its peak, outside any 512-lag search.
Q_TAPS = (5, 6)

# Ring status bits of a register packet for this node
RING_STATUS_NONE = 0x0
RING_STATUS_BUSY = 0x2

# Ring edges after the rise of core_rst_n: a packet whose byte 2 comes at the last busy edge or earlier is busy,
# one at the first open edge or later is accepted, and one in between goes either way with the clocks' phase
LAST_BUSY_EDGE = 2
FIRST_OPEN_EDGE = 4


# Ring packet after a core reset

def ring_status_after_core_reset(byte2_edge):
    """Status bits of a register packet whose byte 2 the given ring edge after the core reset takes, or None
    where either answer is allowed."""
    if byte2_edge <= LAST_BUSY_EDGE:
        return RING_STATUS_BUSY
    if byte2_edge >= FIRST_OPEN_EDGE:
        return RING_STATUS_NONE
    return None


# Slot timer pilot

def pilot_bits(state):
    in_phase = (state >> 1) & 1
    quadrature = ((state >> Q_TAPS[0]) ^ (state >> Q_TAPS[1])) & 1
    return (in_phase << 1) | quadrature


def pilot_sequence():
    state = 0x7FF
    symbols = []
    for _ in range(PILOT_PERIOD):
        symbols.append(pilot_bits(state))
        state = ((state << 1) & 0x7FF) | (((state >> 10) ^ (state >> 8)) & 1)
    return np.array(symbols, dtype=np.int64)


PILOT = pilot_sequence()


def pilot_symbol(slot):
    return int(PILOT[slot % PILOT_PERIOD])


# Converter input

def converter_input(even, odd):
    even_valid = (even >> 32) & 1
    odd_valid = (odd >> 32) & 1

    # Pass the even sample, or zero where it is missing
    data = np.where(even_valid == 1, even & 0xFFFFFFFF, 0)
    missing = even_valid == 0
    out_of_phase = odd_valid == 1
    return data, missing, out_of_phase


# Estimator steps

def correlate(received, symbols):
    real = received[0] >> 4
    imag = received[1] >> 4
    sign_re = 1 - 2 * ((symbols >> 1) & 1)
    sign_im = 1 - 2 * (symbols & 1)
    return np.stack([sign_re * real + sign_im * imag, sign_re * imag - sign_im * real])


def wrap(value, bits):
    return ((value + (1 << (bits - 1))) & ((1 << bits) - 1)) - (1 << (bits - 1))


def accumulate_block(partial, accumulators, products, dwell_slot, bits=PARTIAL_BITS):
    # Collect the first 15 products of a block, and fold them with the 16th into the accumulators
    position = dwell_slot % BLOCK_SLOTS
    if position == BLOCK_SLOTS - 1:
        total = partial + products
        if dwell_slot < BLOCK_SLOTS:
            accumulators = total
        else:
            accumulators = saturate(accumulators + total, 24)
    elif position == 0:
        partial = wrap(products, bits)
    else:
        partial = wrap(partial + products, bits)
    return partial, accumulators


def magnitude(accumulators):
    absolute = np.abs(accumulators)
    return np.maximum(absolute[0], absolute[1]) + (np.minimum(absolute[0], absolute[1]) >> 1)


def truncated_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def find_peak(accumulators, base_lag, groups, threshold):
    magnitudes = [int(value) for value in magnitude(accumulators)]
    total = sum(magnitudes)
    peak = int(np.argmax(magnitudes))
    peak_magnitude = magnitudes[peak]
    left = magnitudes[peak - 1] if peak > 0 else 0
    right = magnitudes[peak + 1] if peak + 1 < len(magnitudes) else 0

    # Interpolate the peak in sixteenths of a sample
    denominator = 2 * (2 * peak_magnitude - left - right)
    fraction = 0 if denominator == 0 else truncated_divide(16 * (right - left), denominator)
    fraction = min(max(fraction, -8), 8)
    measured = max(0, 16 * (base_lag + peak) + fraction)

    accepted = peak_magnitude > 0 and peak_magnitude * 64 * groups >= threshold * total
    return measured, accepted


class Estimator:
    def __init__(self):
        self.accumulators = np.zeros((2, 512), dtype=np.int64)
        self.partial = np.zeros((2, LAGS_PER_GROUP), dtype=np.int64)
        self.tracked = 0
        self.tracked_valid = False
        self.candidate = 0
        self.candidate_held = False
        self.measured = 0
        self.search_count = 0
        self.last_accepted = False
        self.results = []
        self.replacements = []
        self.search = None
        self.finished = None
        self.next_start = 0
        self.enabled = True

    def set_enable(self, enabled, slot):
        if enabled and not self.enabled:
            self.next_start = slot + 1
        if not enabled:
            self.search = None
            self.finished = None
        self.enabled = enabled

    def start_search(self, slot, registers):
        self.search = {
            "start": slot,
            "base_lag": registers["base_lag"],
            "groups": registers["group_count"] + 1,
            "dwell": LAGS_PER_GROUP * (registers["dwell_length"] + 1),
            "carrier": registers["carrier_select"],
        }

    def accumulate(self, slot, received):
        search = self.search
        span = FILL_SLOTS + search["dwell"]
        group, offset = divmod(slot - search["start"], span)
        if offset < FILL_SLOTS:
            return
        dwell_slot = offset - FILL_SLOTS

        # Correlate against the delayed pilot, one lag per accumulator
        first = LAGS_PER_GROUP * group
        lags = search["base_lag"] + first + np.arange(LAGS_PER_GROUP)
        products = correlate(received, PILOT[(slot - lags) % PILOT_PERIOD])
        self.partial, self.accumulators[:, first:first + LAGS_PER_GROUP] = accumulate_block(
            self.partial, self.accumulators[:, first:first + LAGS_PER_GROUP], products, dwell_slot)

        # End the search after the last dwell slot of the last group
        if group == search["groups"] - 1 and dwell_slot == search["dwell"] - 1:
            lags_searched = LAGS_PER_GROUP * search["groups"]
            self.finished = dict(search, decision_slot=slot + 2,
                                 accumulators=self.accumulators[:, :lags_searched].copy())
            self.search = None
            self.next_start = slot + 1

    def track(self, measured, registers):
        if self.tracked_valid and abs(measured - self.tracked) <= registers["move_limit"]:
            self.tracked += (measured - self.tracked) >> registers["track_shift"]
            self.candidate_held = False
        elif self.candidate_held and abs(measured - self.candidate) <= 16:
            self.tracked = measured
            self.tracked_valid = True
            self.candidate_held = False
        else:
            self.candidate = measured
            self.candidate_held = True

    def decide(self, registers, current_delay):
        search = self.finished
        self.finished = None
        measured, accepted = find_peak(search["accumulators"], search["base_lag"], search["groups"],
                                       registers["threshold"])
        self.measured = measured
        self.search_count = (self.search_count + 1) & 0xFF
        self.last_accepted = accepted
        self.results.append((search["decision_slot"], measured, accepted))
        if not accepted:
            self.candidate_held = False
            return None, True

        # Note each held candidate that a new one replaces, by its decision slot
        held, candidate = self.candidate_held, self.candidate
        self.track(measured, registers)
        if held and self.candidate_held:
            self.replacements.append((search["decision_slot"], candidate, measured))

        # Command a new bulk delay when the tracked delay has moved
        if not self.tracked_valid or registers["direct_mode"]:
            return None, False
        lead = registers["lead"]
        target = min(max(((self.tracked + 8) >> 4) - lead, 0), 1023)
        moved = abs(self.tracked - 16 * (current_delay + lead)) > 8 + registers["hysteresis"]
        if moved and target != current_delay:
            return target, False
        return None, False

    def slot(self, slot, received_of, registers, current_delay):
        if not self.enabled:
            return None, False
        command, weak = None, False
        if self.finished is not None and self.finished["decision_slot"] == slot:
            command, weak = self.decide(registers, current_delay)
        if self.search is None and slot >= self.next_start:
            self.start_search(slot, registers)
        if self.search is not None:
            self.accumulate(slot, received_of(self.search["carrier"], slot - 2))
        return command, weak


# Top registers and slot loop

class EchoCanceller:
    def __init__(self, shift_taps=True):
        self.partitions = [Partition(shift_taps) for _ in range(PARTITIONS)]
        self.estimator = Estimator()
        self.registers = {
            "enable": True,
            "direct_mode": False,
            "carrier_select": 0,
            "base_lag": 0,
            "group_count": 31,
            "dwell_length": 127,
            "threshold": 32,
            "lead": 4,
            "hysteresis": 3,
            "track_shift": 2,
            "move_limit": 64,
        }
        self.direct_low = 0
        self.direct_high = 0
        self.status = 0
        self.missing_count = 0
        self.phase_error_count = 0
        self.drop_count = 0
        self.current_delay = 2
        self.command = None
        self.command_log = []
        self.events = {}
        self.slot = 0
        self.lines = np.zeros(0, dtype=np.int64)
        self.aligned = False
        self.valid_history = np.zeros(0, dtype=np.int64)
        self.realign_slots = []
        self.wideband = np.zeros((2, 0), dtype=np.int64)
        self.wideband_slot = 0

    # Register access

    def write(self, block, address, data):
        if block == 0:
            self.write_top(address, data)
        elif 1 <= block <= PARTITIONS:
            self.partitions[block - 1].write(address, data)

    def read(self, block, address):
        if block == 0:
            return self.read_top(address)
        if 1 <= block <= PARTITIONS:
            return self.partitions[block - 1].read(address)
        return 0

    def schedule(self, slot, block, address, data):
        self.events.setdefault(slot, []).append((block, address, data))

    def write_top(self, address, data):
        registers = self.registers
        if address == 0x01:
            if data & 0x04 and self.aligned and self.slot not in self.realign_slots:
                self.realign_slots.append(self.slot)
            registers["direct_mode"] = bool(data & 0x02)
            registers["enable"] = bool(data & 0x01)
            self.estimator.set_enable(registers["enable"], self.slot)
        elif address == 0x02:
            registers["carrier_select"] = data & 0x03
        elif address == 0x03:
            registers["base_lag"] = (registers["base_lag"] & 0x300) | data
        elif address == 0x04:
            registers["base_lag"] = (registers["base_lag"] & 0xFF) | ((data & 0x03) << 8)
        elif address == 0x05:
            registers["group_count"] = data & 0x1F
        elif address == 0x06:
            registers["dwell_length"] = data
        elif address == 0x07:
            registers["threshold"] = data
        elif address == 0x08:
            registers["lead"] = data
        elif address == 0x09:
            registers["hysteresis"] = data
        elif address == 0x0A:
            registers["track_shift"] = data & 0x0F
        elif address == 0x0B:
            registers["move_limit"] = data
        elif address == 0x0C:
            self.direct_low = data
        elif address == 0x0D:
            self.direct_high = data & 0x03
            if registers["direct_mode"]:
                self.send_command((self.direct_high << 8) | self.direct_low)
        elif address == 0x10:
            self.status &= ~data & STATUS_BITS

    def read_top(self, address):
        if address == 0x10:
            self.decide_realign(self.slot)
        registers = self.registers
        estimator = self.estimator
        state = (int(estimator.tracked_valid) | (int(estimator.candidate_held) << 1)
                 | (int(estimator.last_accepted) << 2))
        values = {
            0x00: IDENTITY,
            0x01: int(registers["enable"]) | (int(registers["direct_mode"]) << 1),
            0x02: registers["carrier_select"],
            0x03: registers["base_lag"] & 0xFF,
            0x04: registers["base_lag"] >> 8,
            0x05: registers["group_count"],
            0x06: registers["dwell_length"],
            0x07: registers["threshold"],
            0x08: registers["lead"],
            0x09: registers["hysteresis"],
            0x0A: registers["track_shift"],
            0x0B: registers["move_limit"],
            0x0C: self.direct_low,
            0x0D: self.direct_high,
            0x10: self.status,
            0x11: self.missing_count,
            0x12: self.phase_error_count,
            0x13: self.drop_count,
            0x14: self.current_delay & 0xFF,
            0x15: self.current_delay >> 8,
            0x16: estimator.tracked & 0xFF,
            0x17: (estimator.tracked >> 8) & 0xFF,
            0x18: estimator.measured & 0xFF,
            0x19: (estimator.measured >> 8) & 0xFF,
            0x1A: estimator.search_count,
            0x1B: state,
        }
        return values.get(address, 0)

    def send_command(self, value):
        self.command = value
        self.command_log.append((self.slot, value))
        self.current_delay = value
        self.status |= 0x10

    # Realign command

    def decide_realign(self, slot):
        """Decide every realign held in a slot before this one at that slot's end."""
        for held in [held for held in self.realign_slots if held < slot]:
            line = SLOT_CYCLES * held + REALIGN_CHECK_CYCLE + 2
            if line >= len(self.valid_history):
                continue

            # Keep the slot timer as it is, and refuse when the stream is not at its slot phase
            self.realign_slots.remove(held)
            if not self.valid_history[line]:
                self.status |= REALIGN_REFUSED

    # Converter stream

    def feed(self, lines):
        lines = np.asarray(lines, dtype=np.int64)
        if self.aligned:
            self.valid_history = np.concatenate([self.valid_history, (lines >> 32) & 1])
        self.lines = np.concatenate([self.lines, lines])
        if not self.aligned:
            valid = np.nonzero((self.lines >> 32) & 1)[0]
            if len(valid) == 0:
                self.lines = self.lines[:0]
                return
            self.lines = self.lines[valid[0]:]
            self.valid_history = (self.lines >> 32) & 1
            self.aligned = True

        # Convert whole slots of sample pairs
        slots = len(self.lines) // SLOT_CYCLES
        if slots == 0:
            return
        used = self.lines[:slots * SLOT_CYCLES]
        self.lines = self.lines[slots * SLOT_CYCLES:]
        data, missing, out_of_phase = converter_input(used[0::2], used[1::2])
        self.count_errors(missing, out_of_phase)
        samples = np.stack([signed16(data >> 16), signed16(data)])
        self.wideband = np.concatenate([self.wideband, samples], axis=1)
        for _ in range(slots):
            self.run_slot()

    def count_errors(self, missing, out_of_phase):
        missing_total = int(np.sum(missing))
        phase_total = int(np.sum(out_of_phase))
        self.missing_count = min(255, self.missing_count + missing_total)
        self.phase_error_count = min(255, self.phase_error_count + phase_total)
        if missing_total:
            self.status |= 0x01
        if phase_total:
            self.status |= 0x02

    def received_of(self, carrier, sample):
        if sample < 0:
            return np.zeros(2, dtype=np.int64)
        return np.array(self.partitions[carrier].received[sample], dtype=np.int64)

    def run_slot(self):
        slot = self.slot
        self.decide_realign(slot)
        for block, address, data in self.events.pop(slot, []):
            self.write(block, address, data)

        # Run the front ends up to the next event slot
        if len(self.partitions[0].received) <= slot:
            later = [event for event in self.events if event > slot]
            end = min(later + [self.wideband_slot + self.wideband.shape[1] // SLOT_SAMPLES])
            split = (end - self.wideband_slot) * SLOT_SAMPLES
            chunk, self.wideband = self.wideband[:, :split], self.wideband[:, split:]
            self.wideband_slot = end
            for partition in self.partitions:
                partition.receive(chunk[0], chunk[1])

        # Estimate and decide
        decision, weak = self.estimator.slot(slot, self.received_of, self.registers, self.current_delay)
        if weak:
            self.status |= 0x08
        if decision is not None:
            self.send_command(decision)

        # Cancel sample t with the command of this slot
        command, self.command = self.command, None
        symbol = pilot_symbol(slot + 2)
        for partition in self.partitions:
            partition.cancel(symbol, command)
        self.slot += 1

    # Framer interleave

    def framer_words(self, samples):
        words = []
        for sample in range(samples):
            for carrier, partition in enumerate(self.partitions):
                re, im = partition.cleaned[sample]
                words.append((carrier << 32) | ((re & 0xFFFF) << 16) | (im & 0xFFFF))
        return words
