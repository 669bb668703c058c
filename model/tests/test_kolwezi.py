"""Tests of the top-level model and of the testbench vectors it writes."""

import cmath
import filecmp
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import pytest

from model import adapt, cfr, dpd, stream
from model import gen_vectors as gen
from model import kolwezi as top
from model.fixed import pack_iq, unpack_iq

ROOT = Path(__file__).resolve().parents[2]


def valid_stream(words, phase=0):
    return [top.SlotInput(tx_valid=True, tx_data=w, tx_phase=phase) for w in words]


def gap(count):
    return [top.SlotInput() for _ in range(count)]


def latencies(result, slots):
    """Output cycle minus input cycle of every sample that came out."""
    return {cycle - (4 * source + slots[source].tx_phase) for cycle, source, _ in result.outputs}


def test_latency_is_the_sum_of_the_units():
    assert top.latency() == 1 + 2 * cfr.LATENCY_CYCLES + dpd.LATENCY + 1
    assert top.latency() <= 200


@pytest.mark.parametrize("phase", [0, 1, 2, 3])
def test_reset_settings_pass_samples_unchanged(phase):
    words = gen.band_limited(120, 0.4, 1)
    slots = valid_stream(words, phase)
    result = top.Chain(top.Settings()).run(slots)
    assert [data for _, _, data in result.outputs] == words
    assert latencies(result, slots) == {top.latency()}


def test_empty_slots_give_no_output():
    words = gen.band_limited(40, 0.3, 2)
    slots = valid_stream(words, 1)
    for n in (3, 4, 17):
        slots[n].tx_valid = False
    result = top.Chain(top.Settings()).run(slots)
    assert [source for _, source, _ in result.outputs] == [n for n in range(40) if n not in (3, 4, 17)]
    assert latencies(result, slots) == {top.latency()}


def test_off_phase_valid_is_dropped_and_flagged():
    words = gen.band_limited(30, 0.3, 3)
    slots = valid_stream(words, 2)
    slots[10].tx_phase = 0
    slots[12].fb_valid = True
    slots[12].fb_phase = 3
    result = top.Chain(top.Settings()).run(slots)
    assert 10 not in [source for _, source, _ in result.outputs]
    assert result.phase_errors == 2


def test_restart_on_another_phase_keeps_the_latency():
    words = gen.band_limited(200, 0.3, 4)
    slots = valid_stream(words[:50], 1) + gap(stream.RELEASE_SLOTS + 5) + valid_stream(words[50:100], 3)
    result = top.Chain(gen.datapath_settings(2)).run(slots)
    assert len(result.outputs) == 100
    assert latencies(result, slots) == {top.latency()}


def test_short_gap_keeps_the_lock_and_drops_the_new_phase():
    words = gen.band_limited(100, 0.3, 5)
    slots = valid_stream(words[:20], 0) + gap(10) + valid_stream(words[20:40], 2)
    result = top.Chain(top.Settings()).run(slots)
    assert len(result.outputs) == 20
    assert result.phase_errors == 20


def test_relock_in_a_gap_takes_the_next_phase():
    words = gen.band_limited(100, 0.3, 6)
    slots = valid_stream(words[:20], 0) + gap(10) + valid_stream(words[20:40], 2)
    result = top.Chain(top.Settings()).run(slots, [top.Event(4 * 22, "relock")])
    assert len(result.outputs) == 40
    assert latencies(result, slots) == {top.latency()}


def test_bypass_keeps_the_latency_and_passes_the_samples():
    words = gen.band_limited(300, 0.35, 7)
    slots = valid_stream(words, 0)
    settings = gen.datapath_settings(2)
    active = top.Chain(settings).run(slots)
    settings.cfr_bypass = (True, True)
    settings.dpd_bypass = True
    bypassed = top.Chain(settings).run(slots)
    assert [d for _, _, d in bypassed.outputs] == words
    assert [(c, s) for c, s, _ in bypassed.outputs] == [(c, s) for c, s, _ in active.outputs]
    assert [d for _, _, d in active.outputs] != words
    assert sum(bypassed.peak_counts) == 0 and sum(active.peak_counts) > 0


def test_bypass_rising_between_a_cut_slot_and_the_sample_that_locks():
    """A lock on phase 1 cuts the empty slot before it to one cycle. A bypass that the locking
    sample is the first to see passes it and the next samples unchanged in both parts, and the
    peaks after the bypass has fallen still cancel."""
    settings = gen.lock_settings()
    words = gen.band_limited(80, 0.05, 9)
    after = list(words[40:80])
    for n in (10, 12, 14):
        after[n] = gen.word_of(0.9 * cmath.exp(1.1j * n))
    slots = valid_stream(words[:40], 0) + gap(60) + valid_stream(after, 1)
    lock = 4 * 100 + 1
    events = [top.Event(lock + 2, "cfr0", ("bypass", True)), top.Event(lock + 2 + 4 * 9, "cfr0", ("bypass", False))]
    result = top.Chain(settings).run(slots, events)
    cut = [slot for slot in result.x0 if slot.start == lock]
    assert len(cut) == 1 and cut[0].length == 1 and not cut[0].valid
    out = {source: data for _, source, data in result.outputs}
    assert all(out[n] == slots[n].tx_data for n in range(100, 109))
    assert any(out[n] != slots[n].tx_data for n in range(109, 120))
    assert latencies(result, slots) == {top.latency()}


def test_weighted_error_saturates_on_its_rounding_point():
    """E * w * 2^es of (2^18 - 1) * 2^28 rounds to 2^17, one above the largest 18-bit code."""
    x = [pack_iq(4096, 0)] * adapt.SAMPLES
    fb = [pack_iq(4096 + 1387, 0)] * adapt.SAMPLES
    weights = [0] * adapt.SAMPLES
    weights[0] = 189
    assert adapt.weighted_error(x, fb, weights, 0x4000, 15)[0] == (2 ** 17 - 1, 0)
    weights[0] = 188
    assert adapt.weighted_error(x, fb, weights, 0x4000, 15)[0] == ((1387 * 188 + 1) // 2, 0)


def test_swap_switches_once_between_two_whole_banks():
    words = gen.band_limited(200, 0.3, 8)
    slots = valid_stream(words, 0)
    settings = top.Settings()
    old = top.Chain(settings).run(slots)
    bank = gen.datapath_settings(2).coefficients
    new_settings = top.Settings()
    new_settings.coefficients = bank
    new = top.Chain(new_settings).run(slots)
    switched = top.Chain(settings).run(slots, [top.Event(4 * 100, "shadow", bank), top.Event(4 * 100, "swap")])
    choice = [0 if s == o else 1 for (_, _, s), (_, _, o), (_, _, n) in
              zip(switched.outputs, old.outputs, new.outputs) if o != n]
    assert choice == sorted(choice) and 0 in choice and 1 in choice
    for (_, _, s), (_, _, o), (_, _, n) in zip(switched.outputs, old.outputs, new.outputs):
        assert s in (o, n)


def test_capture_alignment_of_feedback():
    """Feedback that repeats the sample k slots later is captured in step with delay k - offset."""
    words = gen.band_limited(700, 0.3, 9)
    lag = 45
    feedback = [0] * lag + words[:-lag]
    slots = gen.stream_of(words, phase=0, feedback=feedback)
    result = top.Chain(top.Settings()).run(slots)
    delay = lag - gen.fb_offset(0)
    x_ram, fb_ram, valid = top.capture_images(result, 100, delay)
    assert valid
    assert x_ram == fb_ram
    assert x_ram == words[100:356]


def test_capture_with_a_gap_is_invalid():
    words = gen.band_limited(700, 0.3, 10)
    slots = gen.stream_of(words, phase=0, feedback=words)
    slots[150].fb_valid = False
    result = top.Chain(top.Settings()).run(slots)
    _, _, valid = top.capture_images(result, 100, 5)
    assert not valid


def test_power_amplifier_against_floating_point():
    g_i, g_q = top.PA_GAIN
    gain = complex(g_i, g_q) / 16384
    for word in gen.band_limited(200, 0.4, 11):
        i, q = unpack_iq(word)
        x = complex(i, q) / 32768
        p = abs(x) ** 2
        expected = x * (1 - top.PA_C3 / 32768 * p - top.PA_C5 / 32768 * p * p) * gain
        out_i, out_q = unpack_iq(top.power_amplifier(word))
        assert abs(complex(out_i, out_q) / 32768 - expected) < 4 / 32768
    assert abs(cmath.phase(gain) - 2 * math.pi / 3) < 1e-3


def test_loop_gain_undoes_the_amplifier_gain():
    g_i, g_q = unpack_iq(top.loop_gain_for_pa())
    a_i, a_q = top.PA_GAIN
    product = complex(g_i, g_q) / 16384 * complex(a_i, a_q) / 16384
    assert abs(product - 1) < 1e-3


def closed_loop(gain, rounds=3, taps=2):
    """Rounds of capture, update and swap with the amplifier model in the loop; error power in dB."""
    settings = gen.converge_settings()
    settings.loop_gain = gain
    words = gen.converge_signal()
    period = len(words)
    active = list(dpd.RESET_BANK)
    g_i, g_q = unpack_iq(gain)
    g = complex(g_i, g_q) / 16384
    powers = []
    for round_index in range(rounds + 1):
        predistorter = dpd.Predistorter(taps)
        predistorter.banks.active = list(active)
        outputs = [predistorter.step(w) for w in words + words][period:]
        feedback = [top.power_amplifier(y) for y in outputs]
        error = signal = 0.0
        for x_word, fb_word in zip(words, feedback):
            x = complex(*unpack_iq(x_word))
            error += abs(g * complex(*unpack_iq(fb_word)) - x) ** 2
            signal += abs(x) ** 2
        powers.append(10 * math.log10(error / signal))
        if round_index == rounds:
            break
        start = 37 * round_index
        x_ram = [words[(start + n) % period] for n in range(adapt.SAMPLES)]
        fb_ram = [feedback[(start + n) % period] for n in range(adapt.SAMPLES)]
        active = top.update(settings, x_ram, fb_ram, active, taps)
    return powers


def test_convergence_with_the_loop_gain():
    powers = closed_loop(top.loop_gain_for_pa())
    assert all(b < a - 0.5 for a, b in zip(powers, powers[1:]))
    assert powers[-1] < powers[0] - 3


def test_no_convergence_without_the_loop_gain():
    powers = closed_loop(0x00004000, rounds=2)
    assert powers[-1] > powers[0]


def test_setup_writes_swap_only_changed_banks():
    settings = top.Settings()
    assert (top.ADDR_COMMAND, top.COMMAND_SWAP) not in settings.writes(2)
    settings.coefficients = gen.datapath_settings(2).coefficients
    writes = settings.writes(2)
    assert writes.index((top.ADDR_COMMAND, top.COMMAND_SWAP)) > max(
        n for n, (a, _) in enumerate(writes) if top.ADDR_SHADOW <= a < top.ADDR_SHADOW + 48)
    assert all(not (top.ADDR_SHADOW + 8 <= a < top.ADDR_SHADOW + 16) for a, _ in writes)
    assert writes[-1][0] == top.ADDR_CONTROL


def test_generated_files_name_their_generator(tmp_path):
    gen.registers_cases(tmp_path, 2)
    for path in tmp_path.iterdir():
        first = path.read_text().split("\n", 1)[0]
        assert first.startswith("// Generated by model/gen_vectors.py")


def test_committed_vectors_are_current(tmp_path):
    """The files in tests/cases/ are what the generator writes now."""
    gen.main(["--out", str(tmp_path)])
    committed = ROOT / "tests" / "cases"
    names = sorted(p.name for p in tmp_path.iterdir())
    match, mismatch, errors = filecmp.cmpfiles(committed, tmp_path, names, shallow=False)
    assert not mismatch and not errors, f"regenerate with python3 model/gen_vectors.py: {mismatch + errors}"


def clip_result(words, memory=0.0, dpd_bypass=False, empty=()):
    settings = gen.clip_settings(memory)
    settings.dpd_bypass = dpd_bypass
    slots = valid_stream(words, 2)
    for n in empty:
        slots[n].tx_valid = False
    return top.Chain(settings).run(slots), slots


def test_clip_cycle_is_the_cycle_before_the_output():
    words = [gen.word_of(0.97 * cmath.exp(0.7j * n)) if n % 3 == 0 else gen.word_of(0.2) for n in range(60)]
    result, _ = clip_result(words)
    out = {source: cycle for cycle, source, _ in result.outputs}
    clipped = [n for n in range(60) if n % 3 == 0]
    assert result.clips == [out[n] - top.OUTPUT_LATENCY for n in clipped]
    assert all(unpack_iq(data)[0] in (32767, -32768) or unpack_iq(data)[1] in (32767, -32768)
               for _, source, data in result.outputs if source in clipped)


def test_empty_slot_is_never_counted():
    # a(1, 1) clips the output of the empty slot after a loud sample, which is not sent
    words = [gen.word_of(0.1), gen.word_of(0.97), 0, gen.word_of(0.1), gen.word_of(0.1)]
    result, _ = clip_result(words, memory=gen.CLIP_MEMORY, empty=[2])
    empty = [slot for slot in result.y if slot.source == -1 and slot.clipped]
    assert len(empty) == 1
    assert len(result.clips) == 1


def test_dpd_bypass_never_counts():
    corners = [pack_iq(i, q) for i in (-32768, 32767) for q in (-32768, 32767)]
    words = corners * 5 + gen.band_limited(100, 0.6, 12)
    counted, _ = clip_result(words)
    bypassed, _ = clip_result(words, dpd_bypass=True)
    assert len(counted.clips) > 20
    assert bypassed.clips == []
    assert [data for _, _, data in bypassed.outputs] == words


def test_clip_count_counts_and_saturates():
    clips = list(range(10, 10 + 4 * (top.CLIP_COUNT_FULL + 3), 4))
    end = clips[-1] + 1
    values = top.clip_timeline(clips, [], [(clips[2], top.ADDR_CLIP_COUNT), (clips[2] + 1, top.ADDR_CLIP_COUNT),
                                           (clips[-4] + 1, top.ADDR_CLIP_COUNT), (end, top.ADDR_CLIP_COUNT)])
    assert values == [2, 3, top.CLIP_COUNT_FULL, top.CLIP_COUNT_FULL]


@pytest.mark.parametrize("offset, count", [(-1, 2), (0, 2), (1, 1)])
def test_clip_count_clear_beside_a_counted_sample(offset, count):
    """A clear in the cycle a sample is counted leaves 1: the sample is counted after it."""
    clips = [100, 104, 108, 112]
    writes = [(104 + offset, top.ADDR_CLIP_COUNT, 0xFFFFFFFF)]
    assert top.clip_timeline(clips, writes, [(200, top.ADDR_CLIP_COUNT)]) == [count + 1]
    assert top.clip_timeline(clips, writes, [(109, top.ADDR_CLIP_COUNT)]) == [count]


def test_clip_count_clear_when_full_restarts():
    clips = list(range(0, 4 * (top.CLIP_COUNT_FULL + 10), 4))
    last = clips[-1]
    writes = [(last, top.ADDR_CLIP_COUNT, 0)]
    assert top.clip_timeline(clips, writes, [(last, top.ADDR_CLIP_COUNT), (last + 1, top.ADDR_CLIP_COUNT)]) == [
        top.CLIP_COUNT_FULL, 1]


@pytest.mark.parametrize("offset, kept", [(-1, True), (0, True), (1, False)])
def test_status_clear_beside_a_clip(offset, kept):
    """STATUS[14] set and cleared in the same cycle stays set."""
    clips = [50, 90]
    writes = [(90 + offset, top.ADDR_STATUS, top.STATUS_OUTPUT_CLIPPED)]
    assert top.clip_timeline(clips, writes, [(89, top.ADDR_STATUS), (100, top.ADDR_STATUS)]) == [
        top.STATUS_OUTPUT_CLIPPED, top.STATUS_OUTPUT_CLIPPED if kept else 0]


def test_status_write_without_bit_14_keeps_it():
    writes = [(60, top.ADDR_STATUS, top.STATUS_STICKY & ~top.STATUS_OUTPUT_CLIPPED)]
    assert top.clip_timeline([50], writes, [(70, top.ADDR_STATUS)]) == [top.STATUS_OUTPUT_CLIPPED]


def test_interrupt_term_needs_the_bit_and_its_enable():
    writes = [(20, top.ADDR_IRQ_ENABLE, top.STATUS_OUTPUT_CLIPPED), (40, top.ADDR_IRQ_ENABLE, 0x3F00),
              (60, top.ADDR_IRQ_ENABLE, top.STATUS_STICKY), (80, top.ADDR_STATUS, top.STATUS_OUTPUT_CLIPPED)]
    probes = [(c, None) for c in (15, 25, 35, 45, 65, 85)]
    assert top.clip_timeline([30], writes, probes) == [False, False, True, False, True, False]
    assert top.clip_timeline([30], writes, [(45, top.ADDR_IRQ_ENABLE)]) == [0]


def test_reset_clears_the_clip_fields():
    registers = top.ClipRegisters()
    registers.clock(True, [(top.ADDR_IRQ_ENABLE, top.STATUS_STICKY)])
    registers.clock(True)
    assert (registers.count, registers.sticky, registers.enable) == (2, True, True)
    registers.reset()
    assert [registers.read(a) for a in (top.ADDR_CLIP_COUNT, top.ADDR_STATUS, top.ADDR_IRQ_ENABLE)] == [0, 0, 0]
    assert not registers.interrupt()


def test_clip_edges_are_reached():
    result, _ = clip_result([0] * 4 + gen.edge_words(gen.CLIP_MEMORY), memory=gen.CLIP_MEMORY)
    assert gen.clip_edges_reached(result)
    result, _ = clip_result([0] * 4 + gen.edge_words(gen.CLIP_MEMORY)[:12], memory=gen.CLIP_MEMORY)
    assert not gen.clip_edges_reached(result)
