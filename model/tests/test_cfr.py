"""Tests of the CFR stage model."""

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import numpy as np  # noqa: E402
import pytest  # noqa: E402

from model import cfr  # noqa: E402
from model.cfr import LATENCY_SLOTS, TAPS, CfrStage, gain, gain_rtl, peak_error, power  # noqa: E402


def sinc_pulse(bandwidth=0.4):
    taps = []
    for k in range(TAPS):
        n = k - 15
        value = 1.0 if n == 0 else math.sin(math.pi * bandwidth * n) / (math.pi * bandwidth * n)
        value *= 0.5 + 0.5 * math.cos(math.pi * n / 16)
        taps.append((min(32767, round(32767 * value)), 0))
    return taps


def stage_with(threshold, pulse=None):
    stage = CfrStage()
    level = round(threshold * 32768)
    stage.write_threshold(level)
    stage.write_threshold_sq(level * level)
    stage.set_pulse(pulse or sinc_pulse())
    return stage


def run(stage, samples, tail=LATENCY_SLOTS + 8):
    """Run (I, Q) samples and return one (valid, I, Q) output per sample."""
    inputs = [(True, i, q) for i, q in samples] + [(False, 0, 0)] * tail
    outputs = stage.run(inputs)
    return outputs[LATENCY_SLOTS:LATENCY_SLOTS + len(samples)]


def magnitude(i, q):
    return math.hypot(i, q)


# table and gain

def test_table_fits_uq2_14():
    entries = cfr.RSQRT_TABLE[64:]
    assert len(entries) == 192
    assert max(entries) == 32641
    assert min(entries) == 16400
    assert all(0 < value < 2**16 for value in entries)


def test_table_accuracy():
    for index in range(64, 256):
        for offset in (0.0, 0.999):
            exact = 2**14 / math.sqrt((index + offset) / 256)
            assert abs(cfr.RSQRT_TABLE[index] / exact - 1) < 1 / (4 * index) + 1e-4


def test_normalize_keeps_top_bits():
    for p in [1, 2, 3, 4, 255, 2**29, 2**30 - 1, 2**30, 2**31]:
        k, index = cfr.normalize(p)
        assert (p << 2 * k) < 2**32
        assert (p << 2 * k) >= 2**30
        assert 64 <= index <= 255


def test_rtl_gain_matches_definition():
    """The RTL shifts T before the product instead of shifting the product."""
    for k in range(16):
        for index in range(64, 256):
            rsqrt = cfr.RSQRT_TABLE[index]
            threshold = np.arange(2**16, dtype=np.int64)
            q = (threshold * rsqrt) << k
            expected = np.clip((2**30 - q + 2**14) >> 15, 0, 2**16 - 1)
            shifted = threshold << k
            error = 2**30 + 2**14 - shifted * rsqrt
            rtl = np.where((shifted >= 2**16) | (error < 0), 0, error >> 15)
            assert np.array_equal(expected, rtl), (k, index)
    rng = random.Random(1)
    for _ in range(2000):
        p = rng.randrange(1, 2**31 + 1)
        t = rng.randrange(0, 2**16)
        assert gain(p, t) == gain_rtl(p, t)


def test_gain_is_one_minus_ratio():
    threshold = 16384
    for amplitude in (0.51, 0.6, 0.8, 1.0, 1.3):
        i = round(amplitude * 32767)
        g = gain(power(i, 0), threshold) / 32768
        assert abs(g - (1 - 0.5 / amplitude)) < 0.004


def test_peak_error_never_saturates():
    for i, q in ((-32768, -32768), (32767, 32767), (-32768, 32767), (1, -1)):
        error_i, error_q = peak_error(i, q, power(i, q), 0)
        assert (error_i, error_q) == (i, q)


# peak rule

def test_flat_top_gives_one_peak():
    stage = stage_with(0.7)
    samples = [(0, 0), (16000, 0)] + [(32767, 0)] * 6 + [(16000, 0), (0, 0)]
    run(stage, samples)
    assert stage.peak_count == 1
    assert [slot for slot, _ in stage.peaks] == [2]


def test_flat_top_at_full_scale_in_both_parts():
    stage = stage_with(0.7)
    samples = [(0, 0)] + [(-32768, -32768)] * 5 + [(0, 0)] + [(32767, 32767)] * 2 + [(0, 0)]
    run(stage, samples)
    assert [slot for slot, _ in stage.peaks] == [1, 7]


def test_peaks_two_samples_apart():
    stage = stage_with(0.5)
    samples = [(0, 0), (26000, 0), (20000, 0), (25000, 0), (0, 0)]
    run(stage, samples)
    assert stage.peaks == [(1, 0), (3, 1)]
    assert stage.skip_count == 0


def test_more_peaks_than_generators():
    stage = stage_with(0.5)
    samples = []
    for n in range(10):
        samples += [(30000 - 200 * n, 0), (18000, 0)]
    run(stage, samples)
    assert stage.peak_count == 10
    assert stage.skip_count == 6
    assert [generator for _, generator in stage.peaks] == [0, 1, 2, 3]
    assert stage.skips == [8, 10, 12, 14, 16, 18]


def test_generator_free_after_31_slots():
    stage = stage_with(0.5)
    samples = [(0, 0)] * 2
    for n in range(40):
        samples.append((25000, 0) if n % 2 == 0 else (0, 0))
    run(stage, samples)
    starts = {}
    for slot, generator in stage.peaks:
        if generator in starts:
            assert slot - starts[generator] >= TAPS
        starts[generator] = slot
    assert stage.peaks[4] == (2 + 62 // 2 + 1, 0)


def test_below_threshold_no_peak():
    stage = stage_with(0.5)
    samples = [(0, 0), (16384, 0), (0, 0), (16000, 1000), (0, 0)]
    outputs = run(stage, samples)
    assert stage.peak_count == 0
    assert [(i, q) for _, i, q in outputs] == samples


# cancellation

@pytest.mark.parametrize("amplitude, angle", [(0.9, 0.7), (0.6, -2.0), (0.98, 3.0), (0.75, 1.4)])
def test_lone_peak_cancelled(amplitude, angle):
    pulse = sinc_pulse(0.35)
    threshold = 0.5
    stage = stage_with(threshold, pulse)
    samples = [(0, 0)] * 20
    for k in range(TAPS):
        value = amplitude * pulse[k][0] / 32767
        samples.append((round(32768 * value * math.cos(angle)), round(32768 * value * math.sin(angle))))
    samples += [(0, 0)] * 20
    outputs = run(stage, samples)
    assert stage.peak_count == 1
    peak = max(magnitude(i, q) for _, i, q in outputs)
    assert peak <= threshold * 32768 * 1.004 + 2
    assert peak >= threshold * 32768 * 0.99


def test_random_signal_peaks_reduced():
    rng = random.Random(7)
    tones = [(rng.uniform(-0.15, 0.15), rng.uniform(0, 2 * math.pi)) for _ in range(16)]
    samples = []
    for n in range(2000):
        i = sum(math.cos(2 * math.pi * f * n + p) for f, p in tones) * 0.3 / 4
        q = sum(math.sin(2 * math.pi * f * n + p) for f, p in tones) * 0.3 / 4
        samples.append((round(i * 32768), round(q * 32768)))
    stage = stage_with(0.6)
    outputs = run(stage, samples)
    before = max(magnitude(i, q) for i, q in samples)
    after = max(magnitude(i, q) for _, i, q in outputs)
    assert stage.peak_count > 10
    assert after < before
    power_in = sum(i * i + q * q for i, q in samples)
    power_out = sum(i * i + q * q for _, i, q in outputs)
    assert abs(power_out / power_in - 1) < 0.1


# bypass and empty slots

def test_bypass_is_exact_delay():
    rng = random.Random(3)
    stage = stage_with(0.3)
    stage.set_bypass(True)
    inputs = [(rng.random() < 0.9, rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(300)]
    inputs = [(valid, i, q) if valid else (False, 0, 0) for valid, i, q in inputs]
    outputs = stage.run(inputs + [(False, 0, 0)] * LATENCY_SLOTS)
    assert outputs[LATENCY_SLOTS:] == [(valid, i, q) if valid else (False, 0, 0) for valid, i, q in inputs]
    assert stage.peak_count == 0


def test_bypass_raised_with_pulses_in_flight():
    pulse = sinc_pulse()
    stage = stage_with(0.5, pulse)
    samples = [(0, 0)] * 5 + [(round(30000 * pulse[k][0] / 32767), 0) for k in range(TAPS)] + [(0, 0)] * 5
    inputs = [(True, i, q) for i, q in samples]
    outputs = []
    for n, (valid, i, q) in enumerate(inputs + [(False, 0, 0)] * LATENCY_SLOTS):
        stage.set_bypass(n >= 22)
        outputs.append(stage.step(valid, i, q))
    outputs = outputs[LATENCY_SLOTS:]
    assert stage.peak_count == 1
    for n, (valid, i, q) in enumerate(outputs):
        if n >= 22:
            assert (i, q) == samples[n]
    assert any((i, q) != samples[n] for n, (_, i, q) in enumerate(outputs[:22]))


def test_empty_slots_leave_as_zero():
    stage = stage_with(0.2)
    inputs = [(True, 30000, 0), (False, 0, 0), (True, 30000, 0), (False, 0, 0)] * 10
    outputs = stage.run(inputs + [(False, 0, 0)] * LATENCY_SLOTS)[LATENCY_SLOTS:]
    assert stage.peak_count > 0
    for (valid, _, _), output in zip(inputs, outputs):
        if not valid:
            assert output == (False, 0, 0)


# registers

def test_reset_values_find_no_peaks():
    stage = CfrStage()
    stage.set_pulse(sinc_pulse())
    run(stage, [(32767, 32767), (-32768, -32768), (32767, -32768)] * 10)
    assert stage.peak_count == 0
    assert (stage.threshold, stage.threshold_sq) == (0x7FFF, 0xFFFFFFFF)


def test_counters_clear_and_saturate():
    stage = stage_with(0.5)
    stage.peak_count = cfr.COUNT_MAX
    run(stage, [(0, 0), (30000, 0), (0, 0)])
    assert stage.peak_count == cfr.COUNT_MAX
    stage.clear_peak_count()
    assert stage.peak_count == 0
