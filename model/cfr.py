"""Bit-exact slot model of one crest-factor reduction stage."""

import math

from model.fixed import round_half_up, saturate, saturate_unsigned

LATENCY_CYCLES = 79
LOOK_AHEAD = 15
TAPS = 31
GENERATORS = 4

# A peak is decided two slots after it enters, and its generator latches tap 0
# in that slot for the sample LOOK_AHEAD slots before the peak.
DECISION_LAG = 2
TAP_LAG = LOOK_AHEAD + DECISION_LAG

# step() returns the output of the sample that entered this many slots earlier
LATENCY_SLOTS = TAP_LAG

# The stage reads bypass, THRESHOLD, THRESHOLD_SQ and the pulse taps, and the
# counters are read and cleared, in this cycle of every slot.
CONTROL_CYCLE = 1

THRESHOLD_RESET = 0x7FFF
THRESHOLD_SQ_RESET = 0xFFFFFFFF
COUNT_MAX = 0xFFFFFFFF


def rsqrt_entry(index):
    """Table entry for index 64..255: 1/sqrt((index + 0.5) / 256) as UQ2.14."""
    if index < 64:
        return 0
    return int(math.floor(2**14 / math.sqrt((index + 0.5) / 256) + 0.5))


RSQRT_TABLE = [rsqrt_entry(index) for index in range(256)]


def power(i, q):
    return i * i + q * q


def normalize(p):
    """Even left shift 2k so that bits 31:30 are not both zero. Returns (k, index)."""
    if p == 0:
        return 15, 0
    k = (32 - p.bit_length()) // 2
    return k, ((p << (2 * k)) >> 24) & 0xFF


def gain(p, threshold):
    """g = 1 - T/|x| as UQ1.15, clamped at 0."""
    k, index = normalize(p)
    q = (threshold * RSQRT_TABLE[index]) << k
    return saturate_unsigned(round_half_up(2**30 - q, 15), 16)


def gain_rtl(p, threshold):
    """The same gain in the form that the RTL computes it, without a shift after the product."""
    k, index = normalize(p)
    shifted = threshold << k
    if shifted >= 2**16:
        return 0
    error = 2**30 + 2**14 - shifted * RSQRT_TABLE[index]
    if error < 0:
        return 0
    return error >> 15


def peak_error(i, q, p, threshold):
    """c = x * g per part, rounded by 15 bits and saturated to Q1.15."""
    g = gain(p, threshold)
    return (saturate(round_half_up(i * g, 15), 16), saturate(round_half_up(q * g, 15), 16))


class Generator:
    """One cancellation pulse generator: peak error and the next tap to latch."""

    def __init__(self):
        self.error = (0, 0)
        self.next_tap = None

    @property
    def free(self):
        return self.next_tap is None


class CfrStage:
    """One CFR stage at slot level.

    step() takes the input slot (valid, I, Q) and returns the output slot
    (valid, I, Q) of the sample that entered LATENCY_SLOTS slots earlier, which
    is final by then. The RTL sends it LATENCY_CYCLES after it entered. A change
    made before step(m) stands for one that is in effect in cycle CONTROL_CYCLE
    of slot m and not yet in that cycle of slot m - 1. A register access
    requested in cycle 0 of slot m is such a change.
    """

    def __init__(self):
        self.threshold = THRESHOLD_RESET
        self.threshold_sq = THRESHOLD_SQ_RESET
        self.pulse = [(0, 0)] * TAPS
        self.bypass = False
        self.peak_count = 0
        self.skip_count = 0
        self.generators = [Generator() for _ in range(GENERATORS)]
        self.previous_power = 0
        self.previous_rising = False
        # (candidate, peak error) of the last two samples, oldest first
        self.candidates = [(False, (0, 0))] * DECISION_LAG
        self.slot = 0
        # samples inside the stage: (valid, I, Q, bypass), oldest first
        self.samples = [(False, 0, 0, False)] * LATENCY_SLOTS
        self.peaks = []
        self.skips = []

    # register access
    def write_threshold(self, value):
        self.threshold = value & 0xFFFF

    def write_threshold_sq(self, value):
        self.threshold_sq = value & 0xFFFFFFFF

    def clear_peak_count(self):
        self.peak_count = 0

    def clear_skip_count(self):
        self.skip_count = 0

    def set_pulse(self, taps):
        if len(taps) != TAPS:
            raise ValueError("pulse needs 31 taps")
        self.pulse = [(int(i), int(q)) for i, q in taps]

    def write_tap(self, index, i, q):
        self.pulse[index] = (int(i), int(q))

    def set_bypass(self, value):
        self.bypass = bool(value)

    def step(self, valid, i, q):
        slot = self.slot
        self.slot += 1

        # peak decision for the sample two back, from the rise of the one after it
        candidate, error = self.candidates.pop(0)
        if candidate and not self.previous_rising:
            self.peak_count = min(self.peak_count + 1, COUNT_MAX)
            free = [index for index, generator in enumerate(self.generators) if generator.free]
            if free:
                generator = self.generators[free[0]]
                generator.error = error
                generator.next_tap = 0
                self.peaks.append((slot - DECISION_LAG, free[0]))
            else:
                self.skip_count = min(self.skip_count + 1, COUNT_MAX)
                self.skips.append(slot - DECISION_LAG)

        # generators latch their taps for the sample TAP_LAG slots back
        real = 0
        imag = 0
        for generator in self.generators:
            if generator.free:
                continue
            tap_i, tap_q = self.pulse[generator.next_tap]
            error_i, error_q = generator.error
            real += error_i * tap_i - error_q * tap_q
            imag += error_i * tap_q + error_q * tap_i
            generator.next_tap += 1
            if generator.next_tap == TAPS:
                generator.next_tap = None

        # this sample's candidacy and peak error
        p = power(i, q)
        rising = p > self.previous_power
        candidate = p > self.threshold_sq and rising and not self.bypass
        self.candidates.append((candidate, peak_error(i, q, p, self.threshold)))
        self.previous_power = p
        self.previous_rising = rising

        # output of the sample whose pulse sum is now complete
        self.samples.append((bool(valid), i, q, self.bypass))
        out_valid, x_i, x_q, out_bypass = self.samples.pop(0)
        if not out_valid:
            return (False, 0, 0)
        if out_bypass:
            return (True, x_i, x_q)
        y_i = saturate(x_i + round_half_up(-real, 15), 16)
        y_q = saturate(x_q + round_half_up(-imag, 15), 16)
        return (True, y_i, y_q)

    def run(self, samples):
        """Step through (valid, I, Q) slots and return the output slots."""
        return [self.step(valid, i, q) for valid, i, q in samples]
