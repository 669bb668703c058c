"""Tests of the capture and adaptation model."""

import cmath
import math
import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import adapt  # noqa: E402
from model.fixed import pack_iq, unpack_iq  # noqa: E402
from model.gen_twiddle import twiddle  # noqa: E402

LOOP_GAIN_ONE = 0x00004000
STEP_SHIFT = 26
ERROR_SHIFT = 10
BASIS_SHIFT = 5 | (8 << 5) | (10 << 10)
WEIGHT_ONE = 0x8000


def q15(value):
    i = int(np.clip(np.floor(value.real * 32768 + 0.5), -32768, 32767))
    q = int(np.clip(np.floor(value.imag * 32768 + 0.5), -32768, 32767))
    return pack_iq(i, q)


def q14(value):
    return pack_iq(math.floor(value.real * 16384 + 0.5), math.floor(value.imag * 16384 + 0.5))


def complex_of(word, fraction):
    i, q = unpack_iq(word)
    return complex(i, q) / (1 << fraction)


def band_signal(rng, count, rms=0.25):
    spectrum = np.zeros(1024, complex)
    band = np.r_[0:110, 1024 - 110:1024]
    spectrum[band] = rng.normal(size=len(band)) + 1j * rng.normal(size=len(band))
    signal = np.fft.ifft(spectrum)[:count]
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2))


def predistort(x, shadow, taps):
    """Floating-point stand-in for the predistorter, enough to close the loop."""
    y = np.zeros(len(x), complex)
    for o, k in enumerate(adapt.ORDERS):
        for m in range(taps):
            delayed = np.r_[np.zeros(m), x[:len(x) - m]]
            y += complex_of(shadow[4 * o + m], 14) * delayed * np.abs(delayed) ** (k - 1)
    return y


def amplifier(y, gain):
    """Compressing amplifier with one sample of memory."""
    y1 = np.r_[0, y[:-1]]
    return gain * (y - 0.15 * y * np.abs(y) ** 2 + 0.05 * y1 * np.abs(y1) ** 2 + 0.03 * y1)


def capture_pair(x, fb):
    return [q15(v) for v in x], [q15(v) for v in fb]


def error_power(x_ram, fb_ram, loop_gain):
    g = complex_of(loop_gain, 14)
    x = np.array([complex_of(w, 15) for w in x_ram])
    fb = np.array([complex_of(w, 15) for w in fb_ram])
    return np.mean(np.abs(g * fb - x) ** 2) / np.mean(np.abs(x) ** 2)


def run_loop(amplifier_gain, loop_gain, updates, taps=2, seed=5):
    rng = np.random.default_rng(seed)
    shadow = [0] * adapt.COEF_INDEXES
    shadow[0] = 0x4000
    history = []
    for _ in range(updates):
        x = band_signal(rng, 256 + 4)
        fb = amplifier(predistort(x, shadow, taps), amplifier_gain)
        x_ram, fb_ram = capture_pair(x[4:], fb[4:])
        history.append(error_power(x_ram, fb_ram, loop_gain))
        shadow = adapt.update(x_ram, fb_ram, [WEIGHT_ONE] * 256, loop_gain, STEP_SHIFT,
                              ERROR_SHIFT, BASIS_SHIFT, shadow, taps)
    return history, shadow


# twiddles and transform

def test_twiddle_table():
    for k in range(128):
        w_i, w_q = twiddle(k)
        exact = cmath.exp(-2j * math.pi * k / 256) * 65536
        assert abs(w_i - exact.real) <= 0.5
        assert abs(w_q - exact.imag) <= 0.5
    assert twiddle(0) == (65536, 0)
    assert twiddle(64) == (0, -65536)


def test_fft_matches_numpy():
    rng = np.random.default_rng(1)
    for scale in (0.001, 0.3, 1.9):
        x = (rng.uniform(-1, 1, 256) + 1j * rng.uniform(-1, 1, 256)) * scale
        words = [(int(round(v.real * 2 ** 28)), int(round(v.imag * 2 ** 28))) for v in x]
        spectrum = adapt.fft(words)
        reference = np.fft.fft(np.array([complex(i, q) for i, q in words])) / 256
        largest = max(abs(v) for v in x)
        for p in range(256):
            got = complex(*spectrum[p])
            expected = reference[adapt.bit_reverse(p)]
            # eight roundings of half an LSB plus the twiddle quantization of seven stages
            assert abs(got - expected) <= 8 + 8 * largest * 2 ** 28 * 2 ** -16


def test_fft_stage_rounds_half_up():
    words = [(0, 0)] * 256
    words[0] = (3, -3)
    words[128] = (0, 0)
    out = adapt.fft_stage(words, 0)
    assert out[0] == (2, -1)
    assert out[128] == (2, -1)


def test_fft_impulse_is_flat():
    words = [(0, 0)] * 256
    words[0] = (1 << 28, 0)
    assert all(v == (1 << 20, 0) for v in adapt.fft(words))


# basis

def test_basis_at_unit_magnitude():
    word = pack_iq(-32768, 0)
    assert adapt.basis_value(word, 1) == (-32768, 0)
    assert adapt.basis_value(word, 3) == (-32768, 0)
    assert adapt.basis_value(word, 5) == (-32768, 0)


def test_basis_saturates():
    word = pack_iq(-32768, -32768)
    assert adapt.basis_value(word, 3) == (-32768, -32768)
    word = pack_iq(32767, 32767)
    assert adapt.basis_value(word, 5) == (32767, 32767)


def test_basis_sequence_starts_with_zeros():
    x_ram = [pack_iq(1000 + n, -n) for n in range(256)]
    sequence = adapt.basis_sequence(x_ram, 1, 3)
    assert sequence[:3] == [(0, 0)] * 3
    assert sequence[3] == (1000, 0)


# capture

def test_capture_delay_and_zero_fill():
    x_slots = [(True, 100 + k) for k in range(300)]
    fb_slots = [(k != 12, 5000 + k) for k in range(600)]
    x_ram, fb_ram, valid = adapt.capture(x_slots, fb_slots, 7)
    assert x_ram[0] == 100 and x_ram[255] == 355
    assert fb_ram[0] == 5007 and fb_ram[4] == 5011 and fb_ram[5] == 0
    assert not valid
    x_ram, fb_ram, valid = adapt.capture(x_slots, fb_slots, 20)
    assert valid and fb_ram[0] == 5020


# update

def test_gradient_sign_on_linear_loop():
    """With fb = 0.8 x the order-1 coefficient must move up towards 1 / 0.8."""
    rng = np.random.default_rng(2)
    x = band_signal(rng, 256)
    x_ram, fb_ram = capture_pair(x, 0.8 * x)
    shadow = [0] * adapt.COEF_INDEXES
    shadow[0] = 0x4000
    new = adapt.update(x_ram, fb_ram, [WEIGHT_ONE] * 256, LOOP_GAIN_ONE, STEP_SHIFT,
                       ERROR_SHIFT, BASIS_SHIFT, shadow)
    a = complex_of(new[0], 14)
    assert 1.0 < a.real < 1.25
    assert abs(a.imag) < 0.01


def test_rotated_feedback_converges_with_loop_gain():
    """Feedback rotated by 120 degrees: g set to undo it makes the error fall."""
    gain = 0.9 * cmath.exp(2j * math.pi / 3)
    history, shadow = run_loop(gain, q14(1 / gain), 12)
    assert 10 * math.log10(history[-1] / history[0]) < -8
    assert all(abs(complex_of(w, 14)) < 1.9 for w in shadow)


def test_rotated_feedback_diverges_without_loop_gain():
    """The same loop with g = 1 drives the coefficients away."""
    gain = 0.9 * cmath.exp(2j * math.pi / 3)
    history, _ = run_loop(gain, LOOP_GAIN_ONE, 8)
    assert history[-1] > 2 * history[0]


def test_updates_accumulate_in_shadow():
    """A second update without a swap starts from the first result."""
    rng = np.random.default_rng(3)
    x = band_signal(rng, 256)
    x_ram, fb_ram = capture_pair(x, amplifier(x, 1.0))
    shadow = [0] * adapt.COEF_INDEXES
    shadow[0] = 0x4000
    arguments = ([WEIGHT_ONE] * 256, LOOP_GAIN_ONE, STEP_SHIFT, ERROR_SHIFT, BASIS_SHIFT)
    first = adapt.update(x_ram, fb_ram, *arguments, shadow)
    second = adapt.update(x_ram, fb_ram, *arguments, first)
    for index in (0, 1, 4, 5, 8, 9):
        step_one = np.subtract(unpack_iq(first[index]), unpack_iq(shadow[index]))
        step_two = np.subtract(unpack_iq(second[index]), unpack_iq(first[index]))
        assert tuple(step_one) == tuple(step_two)
    assert any(first[index] != shadow[index] for index in (0, 1, 4, 5, 8, 9))


def test_unused_taps_untouched():
    rng = np.random.default_rng(4)
    x = band_signal(rng, 256)
    x_ram, fb_ram = capture_pair(x, amplifier(x, 1.0))
    shadow = [0x11111111 * k for k in range(adapt.COEF_INDEXES)]
    new = adapt.update(x_ram, fb_ram, [WEIGHT_ONE] * 256, LOOP_GAIN_ONE, STEP_SHIFT,
                       ERROR_SHIFT, BASIS_SHIFT, shadow, taps=3)
    assert [new[i] for i in (3, 7, 11)] == [shadow[i] for i in (3, 7, 11)]


def test_zero_weights_leave_shadow():
    rng = np.random.default_rng(6)
    x = band_signal(rng, 256)
    x_ram, fb_ram = capture_pair(x, amplifier(x, 1.0))
    shadow = [0x4000] + [0] * 11
    new = adapt.update(x_ram, fb_ram, [0xFFFF0000] * 256, LOOP_GAIN_ONE, STEP_SHIFT,
                       ERROR_SHIFT, BASIS_SHIFT, shadow)
    assert new == shadow


@pytest.mark.parametrize("taps, cycles", [(2, 16636), (3, 23762), (4, 30888)])
def test_update_cycles(taps, cycles):
    assert adapt.update_cycles(taps) == cycles
    assert cycles <= 18000 + 7000 * (taps - 2)
