"""Tests of the predistorter model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import pytest

from model import dpd
from model.fixed import pack_iq, unpack_iq


def random_word(rng, full_scale=False):
    if full_scale:
        return pack_iq(rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
    return rng.getrandbits(32)


def complex_of(word):
    i, q = unpack_iq(word)
    return complex(i, q)


def test_basis_unit_magnitude():
    for i, q in [(-32768, 0), (0, -32768), (0, 32767)]:
        b1, b3, b5 = dpd.basis(pack_iq(i, q))
        if (i, q) != (0, 32767):
            assert b3 == (i, q)
            assert b5 == (i, q)
        assert b1 == (i, q)


def test_basis_saturation():
    b1, b3, b5 = dpd.basis(pack_iq(-32768, -32768))
    assert b3 == (-32768, -32768)
    assert b5 == (-32768, -32768)
    b1, b3, b5 = dpd.basis(pack_iq(32767, 32767))
    assert b3 == (32767, 32767)
    assert b5 == (32767, 32767)


def test_basis_small_values():
    # |x|^2 = 0.5 gives p1 = 0x4000 and p2 = 0x2000
    b1, b3, b5 = dpd.basis(pack_iq(23170, 0))
    p1 = (23170 * 23170 + (1 << 14)) >> 15
    p2 = (p1 * p1 + (1 << 14)) >> 15
    assert b3 == ((23170 * p1 + (1 << 14)) >> 15, 0)
    assert b5 == ((23170 * p2 + (1 << 14)) >> 15, 0)


def test_reset_bank_passes_input():
    rng = random.Random(1)
    predistorter = dpd.Predistorter(2)
    words = [random_word(rng) for _ in range(200)]
    assert predistorter.run(words) == words


def test_bypass_ignores_coefficients():
    rng = random.Random(2)
    predistorter = dpd.Predistorter(3)
    for index in range(dpd.BANK_WORDS):
        predistorter.banks.engine_write(index, rng.getrandbits(32))
    predistorter.banks.swap()
    words = [random_word(rng) for _ in range(50)]
    assert predistorter.run(words, bypass=[True] * 50) == words


def test_zero_input_gives_zero_output():
    rng = random.Random(3)
    predistorter = dpd.Predistorter(4)
    for index in range(dpd.BANK_WORDS):
        predistorter.banks.engine_write(index, rng.getrandbits(32))
    predistorter.banks.swap()
    assert predistorter.run([0] * 10) == [0] * 10


@pytest.mark.parametrize("memory_taps", [2, 3, 4])
def test_single_coefficient_selects_order_and_delay(memory_taps):
    rng = random.Random(memory_taps)
    words = [random_word(rng) for _ in range(40)]
    for position, order in enumerate(dpd.ORDERS):
        for tap in range(memory_taps):
            predistorter = dpd.Predistorter(memory_taps)
            predistorter.banks.engine_write(0, 0)
            predistorter.banks.engine_write(dpd.index_of(order, tap), dpd.UNITY)
            predistorter.banks.swap()
            out = predistorter.run(words)
            for n in range(len(words)):
                expected = dpd.basis(words[n - tap])[position] if n >= tap else (0, 0)
                assert unpack_iq(out[n]) == expected


def reference(words, bank, memory_taps):
    """Direct form with Python complex arithmetic on exact integers."""
    history = [[0j] * 3 for _ in range(memory_taps)]
    result = []
    for word in words:
        b = dpd.basis(word)
        history = [[complex(*b[o]) for o in range(3)]] + history[:-1]
        total = 0j
        for tap in range(memory_taps):
            for o in range(3):
                total += complex_of(bank[4 * o + tap]) * history[tap][o]
        real = int(total.real)
        imag = int(total.imag)
        clamp = lambda v: max(-32768, min(32767, (v + 8192) >> 14))
        result.append(pack_iq(clamp(real), clamp(imag)))
    return result


@pytest.mark.parametrize("memory_taps", [2, 3, 4])
def test_against_direct_form(memory_taps):
    rng = random.Random(10 + memory_taps)
    predistorter = dpd.Predistorter(memory_taps)
    bank = [0] * dpd.BANK_WORDS
    for index in range(dpd.BANK_WORDS):
        if dpd.index_used(index, memory_taps):
            i = rng.randint(-8000, 8000) if index else rng.randint(12000, 20000)
            q = rng.randint(-8000, 8000)
            bank[index] = pack_iq(i, q)
            predistorter.banks.engine_write(index, bank[index])
    predistorter.banks.swap()
    words = [random_word(rng, full_scale=rng.random() < 0.1) for _ in range(300)]
    assert predistorter.run(words) == reference(words, bank, memory_taps)


def test_rounding_half_up_and_saturation():
    predistorter = dpd.Predistorter(2)
    # a = 2^-14 (1 LSB), x = 0.5 LSB after the product: 1 * 2^13 rounds to 1
    predistorter.banks.engine_write(0, 1)
    predistorter.banks.swap()
    assert unpack_iq(predistorter.step(pack_iq(8192, -8192))) == (1, 0)
    # -2^13 rounds up to 0
    predistorter.banks.engine_write(0, pack_iq(-1, 0))
    predistorter.banks.swap()
    assert unpack_iq(predistorter.step(pack_iq(8192, 0))) == (0, 0)
    # a = -2.0 on full-scale negative input saturates positive
    predistorter.banks.engine_write(0, pack_iq(-32768, 0))
    predistorter.banks.swap()
    assert unpack_iq(predistorter.step(pack_iq(-32768, -32768))) == (32767, 32767)


def test_empty_slot_is_zero_sample():
    predistorter = dpd.Predistorter(2)
    predistorter.banks.engine_write(1, dpd.UNITY)
    predistorter.banks.engine_write(0, 0)
    predistorter.banks.swap()
    predistorter.step(pack_iq(1000, 2000), valid=False)
    assert predistorter.step(pack_iq(5, 5)) == 0


def test_swap_applies_to_the_marked_sample():
    predistorter = dpd.Predistorter(2)
    predistorter.banks.engine_write(0, pack_iq(0, 16384))
    first = predistorter.step(pack_iq(100, 0))
    second = predistorter.step(pack_iq(100, 0), swap=True)
    assert unpack_iq(first) == (100, 0)
    assert unpack_iq(second) == (0, 100)


def test_bus_rules():
    banks = dpd.CoefficientBanks(2)
    assert banks.bus_read(0) == dpd.UNITY
    assert banks.bus_read(16) == dpd.UNITY
    assert banks.bus_write(0, 123) is True
    assert banks.bus_read(0) == dpd.UNITY
    assert banks.bus_write(17, 0x12345678) is False
    assert banks.bus_read(17) == 0x12345678
    assert banks.bus_write(18, 0x5555) is False
    assert banks.bus_read(18) == 0
    assert banks.bus_write(20, 0x777, update_busy=True) is True
    assert banks.bus_read(20) == 0
    assert banks.bus_write(12, 1) is False
    assert banks.bus_write(40, 1) is False
    assert banks.bus_read(40) == 0
    banks.swap()
    assert banks.bus_read(1) == 0x12345678
    banks.engine_write(3, 9)
    assert banks.engine_read(3) == 0
    assert banks.engine_read(15) == 0


def run_ports(model, cycles, **events):
    """Drive a regular slot stream; events map a name to {cycle: value}."""
    outputs = []
    for c in range(cycles):
        inputs = {"in_first": int(c % 4 == 0), "in_valid": 1, "in_data": pack_iq(c, -c)}
        for name, schedule in events.items():
            inputs[name] = schedule.get(c, 0) if isinstance(schedule, dict) else schedule(c)
        outputs.append(model.step(**inputs))
    return outputs


def test_ports_latency():
    model = dpd.PredistorterPorts(2)
    outputs = run_ports(model, 80)
    for c, out in enumerate(outputs):
        assert out["out_first"] == int(c >= dpd.LATENCY and (c - dpd.LATENCY) % 4 == 0)
        if c >= dpd.LATENCY + 1:
            start = c - dpd.LATENCY - (c - dpd.LATENCY) % 4
            assert out["out_data"] == pack_iq(start, -start)


@pytest.mark.parametrize("offset, new_from", [(dpd.SWAP_LEAD, 8), (dpd.SWAP_LEAD + 1, 12)])
def test_ports_swap_boundary(offset, new_from):
    model = dpd.PredistorterPorts(2)
    model.core.banks.engine_write(0, pack_iq(0, 16384))
    outputs = run_ports(model, 80, swap={8 + offset: 1})
    for c in range(dpd.LATENCY + 1, 60):
        start = c - dpd.LATENCY - (c - dpd.LATENCY) % 4
        expected = pack_iq(start, -start) if start < new_from else pack_iq(start, start)
        assert outputs[c]["out_data"] == expected


def test_ports_bypass_boundary():
    model = dpd.PredistorterPorts(2)
    model.core.banks.engine_write(0, pack_iq(0, 16384))
    model.core.banks.swap()
    outputs = run_ports(model, 80, bypass=lambda c: int(c >= 8 + dpd.LATCH))
    for c in range(dpd.LATENCY + 1, 60):
        start = c - dpd.LATENCY - (c - dpd.LATENCY) % 4
        expected = pack_iq(start, start) if start < 8 else pack_iq(start, -start)
        assert outputs[c]["out_data"] == expected


def test_ports_bus_timing():
    model = dpd.PredistorterPorts(2)
    requests = {0: (1, 17, 0xABCD), 4: (0, 17, 0), 8: (1, 1, 5), 12: (1, 18, 9)}
    answers = []
    for c in range(20):
        write, address, data = requests.get(c, (0, 0, 0))
        out = model.step(bus_request=int(c in requests), bus_write=write, bus_address=address,
                         bus_write_data=data, update_busy=int(c == 12))
        answers.append((out["bus_read_data"], out["bus_error"]))
    assert answers[3] == (0, 0)
    assert answers[7] == (0xABCD, 0)
    assert answers[11] == (0, 1)
    assert answers[15] == (0, 1)
    assert sum(a[0] != 0 or a[1] != 0 for a in answers) == 3


def test_ports_engine_write_and_read_timing():
    model = dpd.PredistorterPorts(2)
    outputs = [model.step(coef_read_index=0, coef_write_enable=1, coef_write_index=0, coef_write_data=7)]
    outputs += [model.step(coef_read_index=0) for _ in range(3)]
    # a read issued in cycle r answers in r + 1; a write in w lands at the end of w + 1
    assert [o["coef_read_data"] for o in outputs] == [0, dpd.UNITY, dpd.UNITY, 7]


def test_short_slot_output_unspecified():
    model = dpd.PredistorterPorts(2)
    firsts = {0, 4, 8, 9, 13, 17, 21}
    outputs = []
    for c in range(60):
        valid = 0 if c in (8,) else 1
        outputs.append(model.step(in_first=int(c in firsts), in_valid=valid, in_data=pack_iq(c, 0)))
    assert outputs[8 + dpd.LATENCY]["out_data"] is None
    assert outputs[9 + dpd.LATENCY]["out_data"] == pack_iq(9, 0)


def gain_bank(gain, memory=0):
    return [pack_iq(gain, 0), pack_iq(memory, 0)] + [0] * (dpd.BANK_WORDS - 2)


@pytest.mark.parametrize("earlier, later, part, clipped", [
    (1, 21844, 32767, False), (0, 21845, 32767, True), (-1, -21844, -32767, False),
    (0, -21846, -32768, True)])
def test_clip_flag_at_the_ends_of_q15(earlier, later, part, clipped):
    # a(1, 0) = 1.5 and a(1, 1) = 1.25: the part is (24576 * later + 20480 * earlier + 2^13) >> 14
    predistorter = dpd.Predistorter(2)
    predistorter.banks.active = gain_bank(24576, 20480)
    predistorter.step(pack_iq(earlier, 0))
    assert unpack_iq(predistorter.step(pack_iq(later, 0))) == (part, 0)
    assert predistorter.clipped == (clipped, False)
    predistorter.step(0)
    predistorter.step(pack_iq(0, earlier))
    assert unpack_iq(predistorter.step(pack_iq(0, later))) == (0, part)
    assert predistorter.clipped == (False, clipped)


def test_clip_flag_is_the_saturation_of_the_rounded_sum():
    rng = random.Random(21)
    predistorter = dpd.Predistorter(2)
    bank = [random_word(rng) if dpd.index_used(n, 2) else 0 for n in range(dpd.BANK_WORDS)]
    predistorter.banks.active = bank
    clipped = 0
    for _ in range(400):
        word = predistorter.step(random_word(rng, full_scale=rng.random() < 0.2))
        sums = []
        for part in (0, 1):
            total = 0
            for tap in range(2):
                for position in range(3):
                    a_i, a_q = unpack_iq(bank[4 * position + tap])
                    b_i, b_q = predistorter.history[tap][position]
                    total += a_i * b_i - a_q * b_q if part == 0 else a_i * b_q + a_q * b_i
            sums.append((total + 8192) >> 14)
        assert predistorter.clipped == tuple(not -32768 <= s <= 32767 for s in sums)
        assert unpack_iq(word) == tuple(max(-32768, min(32767, s)) for s in sums)
        clipped += any(predistorter.clipped)
    assert 0 < clipped < 400


def test_bypass_never_clips():
    predistorter = dpd.Predistorter(2)
    predistorter.banks.active = gain_bank(32767, -32768)
    extremes = [pack_iq(i, q) for i in (-32768, -1, 0, 32767) for q in (-32768, 0, 1, 32767)]
    clipped = 0
    for word in extremes * 2:
        predistorter.step(word)
        clipped += any(predistorter.clipped)
        assert predistorter.step(word, bypass=True) == word
        assert predistorter.clipped == (False, False)
    assert clipped > 0


def test_ports_clip_flag_goes_with_out_data():
    model = dpd.PredistorterPorts(2)
    model.core.banks.active = gain_bank(24576)
    words = [pack_iq(22000, 0), pack_iq(100, 0), pack_iq(0, -22000), pack_iq(-21845, 21844)]
    outputs = []
    for c in range(60):
        slot = c // 4
        outputs.append(model.step(in_first=int(c % 4 == 0), in_valid=1, in_data=words[slot % 4]))
    for c in range(dpd.LATENCY + 1, 60):
        slot = (c - dpd.LATENCY) // 4
        assert outputs[c]["out_clipped"] == [1, 0, 1, 0][slot % 4]
    assert [outputs[dpd.LATENCY + 4 * n]["out_data"] for n in range(4)] == [
        pack_iq(32767, 0), pack_iq(150, 0), pack_iq(0, -32768), pack_iq(-32767, 32766)]


def test_short_slot_clip_flag_unspecified():
    model = dpd.PredistorterPorts(2)
    model.core.banks.active = gain_bank(24576)
    firsts = {0, 4, 8, 9, 13, 17, 21}
    outputs = [model.step(in_first=int(c in firsts), in_valid=int(c != 8), in_data=pack_iq(30000, 0))
               for c in range(60)]
    assert outputs[8 + dpd.LATENCY]["out_clipped"] is None
    assert outputs[9 + dpd.LATENCY]["out_clipped"] == 1
