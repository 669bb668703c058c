"""Bit-exact model of the capture unit and the adaptation engine (u_capture, u_adapt)."""

from model.fixed import (round_half_up, saturate, saturate_unsigned, to_signed,
                         pack_iq, unpack_iq)
from model.gen_twiddle import twiddle

SAMPLES = 256
STAGES = 8
WORD_BITS = 32
ERROR_BITS = 30
BLOCK_BITS = 18
COEF_BITS = 16
ORDERS = (1, 3, 5)
COEF_INDEXES = 12


def bit_reverse(value, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# capture

def capture(x_slots, fb_slots, delay):
    """Slot-level capture.

    x_slots holds (valid, word) for the x slots from the first one that begins
    after the start pulse. fb_slots holds (valid, word) for the feedback slots
    from the one in progress when the x capture began. Returns the two SRAM
    images and the valid flag.
    """
    if not 0 <= delay < 1024:
        raise ValueError("delay out of range")
    x_ram = []
    fb_ram = []
    valid = True
    for n in range(SAMPLES):
        slot_valid, word = x_slots[n]
        x_ram.append(word if slot_valid else 0)
        valid = valid and bool(slot_valid)
        slot_valid, word = fb_slots[delay + n]
        fb_ram.append(word if slot_valid else 0)
        valid = valid and bool(slot_valid)
    return x_ram, fb_ram, valid


# basis, shared with the predistorter

def basis_value(word, order):
    """b1, b3 or b5 of one Q1.15 sample, as signed 16-bit (I, Q)."""
    i, q = unpack_iq(word)
    if order == 1:
        return i, q
    power = i * i + q * q
    p1 = saturate_unsigned(round_half_up(power, 15), 16)
    if order == 3:
        scale = p1
    elif order == 5:
        scale = saturate_unsigned(round_half_up(p1 * p1, 15), 16)
    else:
        raise ValueError("order must be 1, 3 or 5")
    return (saturate(round_half_up(i * scale, 15), 16),
            saturate(round_half_up(q * scale, 15), 16))


def basis_sequence(x_ram, order, tap):
    """b_k(n - m) for n = 0..255, zero where n - m < 0."""
    result = []
    for n in range(SAMPLES):
        if n < tap:
            result.append((0, 0))
        else:
            result.append(basis_value(x_ram[n - tap], order))
    return result


def basis_words(x_ram, order, tap):
    """Basis sequence as FFT words, Q4.28."""
    return [(i << 13, q << 13) for i, q in basis_sequence(x_ram, order, tap)]


# error pass

def error_words(x_ram, fb_ram, gain):
    """e(n) = g*fb(n) - x(n) as FFT words, rounded by one bit and saturated to Q2.28."""
    gain_i, gain_q = unpack_iq(gain)
    result = []
    for n in range(SAMPLES):
        x_i, x_q = unpack_iq(x_ram[n])
        fb_i, fb_q = unpack_iq(fb_ram[n])
        real = gain_i * fb_i - gain_q * fb_q - (x_i << 14)
        imag = gain_i * fb_q + gain_q * fb_i - (x_q << 14)
        result.append((saturate(round_half_up(real, 1), ERROR_BITS),
                       saturate(round_half_up(imag, 1), ERROR_BITS)))
    return result


# FFT

def _word(value):
    if to_signed(value, WORD_BITS) != value:
        raise OverflowError("FFT word out of range")
    return value


def butterfly_pairs(stage):
    """(top, bottom, twiddle index) of the 128 butterflies of a stage, in issue order."""
    span = 128 >> stage
    pairs = []
    for i in range(128):
        j = i & (span - 1)
        top = ((i >> (7 - stage)) << (8 - stage)) | j
        pairs.append((top, top | span, j << stage))
    return pairs


def fft_stage(words, stage):
    """One radix-2 decimation-in-frequency stage, halved with rounding half up."""
    result = list(words)
    for top, bottom, k in butterfly_pairs(stage):
        a_i, a_q = words[top]
        b_i, b_q = words[bottom]
        result[top] = (_word((a_i + b_i + 1) >> 1), _word((a_q + b_q + 1) >> 1))
        d_i = _word(a_i - b_i)
        d_q = _word(a_q - b_q)
        w_i, w_q = twiddle(k)
        real = d_i * w_i - d_q * w_q
        imag = d_i * w_q + d_q * w_i
        result[bottom] = (_word((real + (1 << 16)) >> 17), _word((imag + (1 << 16)) >> 17))
    return result


def fft(words):
    """256-point transform divided by 256; position p holds bin bit_reverse(p)."""
    for stage in range(STAGES):
        words = fft_stage(words, stage)
    return words


# block shifts

def block_shift(value, shift, fraction):
    """Multiply by 2**shift, drop `fraction` bits with rounding half up, saturate to 18 bits."""
    return saturate(round_half_up(value << shift, fraction), BLOCK_BITS)


def weighted_error(x_ram, fb_ram, weights, gain, error_shift):
    """Weighted error spectrum as stored in the error SRAM, indexed by position p."""
    spectrum = fft(error_words(x_ram, fb_ram, gain))
    result = []
    for p in range(SAMPLES):
        weight = weights[bit_reverse(p)] & 0xFFFF
        e_i, e_q = spectrum[p]
        result.append((block_shift(e_i * weight, error_shift, 29),
                       block_shift(e_q * weight, error_shift, 29)))
    return result


def basis_spectrum(x_ram, order, tap, shift):
    spectrum = fft(basis_words(x_ram, order, tap))
    return [(block_shift(b_i, shift, 14), block_shift(b_q, shift, 14)) for b_i, b_q in spectrum]


def gradient(x_ram, order, tap, weighted, shift):
    """Sum over positions of conj(B) * E, exact."""
    real = 0
    imag = 0
    for (b_i, b_q), (e_i, e_q) in zip(basis_spectrum(x_ram, order, tap, shift), weighted):
        real += b_i * e_i + b_q * e_q
        imag += b_i * e_q - b_q * e_i
    return real, imag


def step(coefficient, grad, step_shift):
    """a - 2**-s * gradient, in Q2.14 code units, rounded half up and saturated."""
    a_i, a_q = unpack_iq(coefficient)
    new_i = saturate(a_i - round_half_up(grad[0], step_shift), COEF_BITS)
    new_q = saturate(a_q - round_half_up(grad[1], step_shift), COEF_BITS)
    return pack_iq(new_i, new_q)


def basis_shift_field(value, order_index):
    return (value >> (5 * order_index)) & 0x1F


def update(x_ram, fb_ram, weights, gain, step_shift, error_shift, basis_shift, shadow, taps=2):
    """One coefficient update. Returns the new shadow bank, 12 words at index 4o + m."""
    if not 2 <= taps <= 4:
        raise ValueError("taps must be 2..4")
    weighted = weighted_error(x_ram, fb_ram, weights, gain, error_shift & 0x1F)
    result = list(shadow)
    for o, order in enumerate(ORDERS):
        shift = basis_shift_field(basis_shift, o)
        for m in range(taps):
            grad = gradient(x_ram, order, m, weighted, shift)
            result[4 * o + m] = step(shadow[4 * o + m], grad, step_shift & 0x1F)
    return result


def coefficient_order(taps):
    """(order index, tap) in the order the engine updates them."""
    return [(o, m) for o in range(len(ORDERS)) for m in range(taps)]


# schedule

START_CYCLES = 2
PASS_CYCLES = {
    "error": 264,
    "stage": 264,
    "weight": 260,
    "gradient": 261,
    "load3": 269,
    "load5": 530,
}
FINAL_CYCLES = 271


def schedule(taps):
    """Passes of one update as (name, first issue cycle, cycles), counted from the start pulse."""
    passes = [("error", None)]
    passes += [("stage", s) for s in range(STAGES - 1)]
    passes.append(("weight", None))
    for o, m in coefficient_order(taps):
        if o == 1:
            passes.append(("load3", m))
        elif o == 2:
            passes.append(("load5", m))
        passes += [("stage", s) for s in range(STAGES - 1)]
        passes.append(("gradient", (o, m)))
    result = []
    cycle = START_CYCLES
    for index, (name, detail) in enumerate(passes):
        length = FINAL_CYCLES if index == len(passes) - 1 else PASS_CYCLES[name]
        result.append((name, detail, cycle, length))
        cycle += length
    return result


def update_cycles(taps):
    """Cycles from the start pulse to the done pulse."""
    name, detail, first, length = schedule(taps)[-1]
    return first + length
