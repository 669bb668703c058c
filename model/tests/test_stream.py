"""Tests of the stream-port models: phase lock, drops and output masking."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.stream import InputStage, OutputStage, RELEASE_SLOTS, run_input, slots


def cycles_with(length, tx=(), fb=(), relock=(), rst=()):
    """Per-cycle inputs; tx and fb map a cycle to its data word."""
    tx = dict(tx) if not isinstance(tx, dict) else tx
    fb = dict(fb) if not isinstance(fb, dict) else fb
    return [
        {
            "rst": int(c in rst),
            "tx_valid": int(c in tx),
            "tx_data": tx.get(c, 0),
            "fb_valid": int(c in fb),
            "fb_data": fb.get(c, 0),
            "relock": int(c in relock),
        }
        for c in range(length)
    ]


def accepted(outputs):
    return [(c, o["x_data"]) for c, o in enumerate(outputs) if o["x_first"] and o["x_valid"]]


def test_first_valid_locks_on_any_phase():
    tx = {c: c + 100 for c in range(6, 40, 4)}
    out = run_input(cycles_with(44, tx, rst={0, 1}))
    assert accepted(out) == [(c + 1, c + 100) for c in range(6, 40, 4)]
    assert out[6]["phase_locked"] == 0
    assert out[7]["phase_locked"] == 1
    assert not any(o["phase_error_event"] for o in out)


def test_slot_is_held_four_cycles():
    out = run_input(cycles_with(20, {3: 0x1234, 7: 0x5678}))
    for c in range(4, 8):
        assert out[c]["x_valid"] == 1
        assert out[c]["x_data"] == 0x1234
        assert out[c]["x_first"] == int(c == 4)


def test_off_phase_valid_dropped():
    out = run_input(cycles_with(30, {2: 1, 6: 2, 9: 3, 14: 4}))
    assert accepted(out) == [(3, 1), (7, 2), (15, 4)]
    assert [c for c, o in enumerate(out) if o["phase_error_event"]] == [10]


def test_release_after_fifty_empty_slots():
    last = 2 + 4 * RELEASE_SLOTS
    out = run_input(cycles_with(last + 10, {2: 1, last + 1: 2}))
    assert out[last]["phase_locked"] == 1
    assert out[last + 1]["phase_locked"] == 0
    assert accepted(out) == [(3, 1), (last + 2, 2)]
    # the empty slot cut short by the new lock is a single cycle
    assert out[last + 1]["x_first"] == 1
    assert out[last + 2]["x_first"] == 1


def test_no_release_after_forty_nine_empty_slots():
    last = 2 + 4 * RELEASE_SLOTS
    out = run_input(cycles_with(last + 10, {2: 1, last - 4: 2}))
    assert accepted(out) == [(3, 1), (last - 3, 2)]
    assert out[last + 1]["phase_locked"] == 1


def test_dropped_valid_leaves_slot_empty():
    last = 2 + 4 * RELEASE_SLOTS
    out = run_input(cycles_with(last + 10, {2: 1, last - 3: 2}))
    assert accepted(out) == [(3, 1)]
    assert out[last - 2]["phase_error_event"] == 1
    assert out[last]["phase_locked"] == 1
    assert out[last + 1]["phase_locked"] == 0


def test_relock_releases_at_once():
    tx = {2: 1, 6: 2, 11: 3, 15: 4}
    out = run_input(cycles_with(24, tx, relock={7}))
    assert out[8]["phase_locked"] == 0
    assert accepted(out) == [(3, 1), (7, 2), (12, 3), (16, 4)]
    assert out[12]["phase_locked"] == 1
    # slot from cycle 11 was empty and is cut to one cycle
    assert [c for c in range(8, 17) if out[c]["x_first"]] == [11, 12, 16]


def test_valid_inside_carrying_slot_is_dropped_after_relock():
    tx = {2: 1, 4: 2, 8: 3}
    out = run_input(cycles_with(16, tx, relock={2}))
    assert accepted(out) == [(3, 1), (9, 3)]
    assert out[5]["phase_error_event"] == 1


def test_relock_and_lock_in_one_cycle():
    out = run_input(cycles_with(20, {2: 1, 8: 2}, relock={2}))
    assert accepted(out) == [(3, 1), (9, 2)]
    assert out[3]["phase_locked"] == 0
    assert out[9]["phase_locked"] == 1


def test_feedback_rules():
    tx = {c: c for c in range(1, 30, 4)}
    fb = {0: 0xAA, 5: 0xBB, 10: 0xCC, 13: 0xDD}
    out = run_input(cycles_with(32, tx, fb))
    fb_slots = [(c, o["fb_data"]) for c, o in enumerate(out) if o["x_first"] and o["fb_valid"]]
    assert fb_slots == [(6, 0xBB), (14, 0xDD)]
    assert [c for c, o in enumerate(out) if o["phase_error_event"]] == [11]


def test_reset_accepts_nothing():
    tx = {c: 1 for c in range(0, 12)}
    out = run_input(cycles_with(14, tx, fb=tx, rst=set(range(0, 6))))
    for c in range(0, 7):
        assert out[c]["x_valid"] == 0
        assert out[c]["x_first"] == 0
        assert out[c]["phase_locked"] == 0
    assert out[7]["x_first"] == 1
    assert out[7]["x_valid"] == 1


def test_free_running_slots_while_unlocked():
    out = run_input(cycles_with(20))
    assert [c for c, o in enumerate(out) if o["x_first"]] == [1, 5, 9, 13, 17]
    assert not any(o["x_valid"] or o["x_data"] for o in out)


def test_random_stream_invariants():
    rng = random.Random(5)
    cycles = []
    phase = 0
    for c in range(6000):
        if rng.random() < 0.002:
            phase = rng.randrange(4)
        on = (c % 4 == phase) and rng.random() < 0.9 and not (2000 <= c < 2300)
        cycles.append({
            "rst": int(c < 3),
            "tx_valid": int(on or rng.random() < 0.01),
            "tx_data": rng.getrandbits(32),
            "fb_valid": int(on and rng.random() < 0.5),
            "fb_data": rng.getrandbits(32),
            "relock": int(rng.random() < 0.001),
        })
    out = run_input(cycles)
    groups = slots([o["x_first"] for o in out], [o["x_valid"] for o in out], [o["x_data"] for o in out])
    for start, length, valid, data in groups[:-1]:
        assert length == 4 or (length < 4 and not valid)
        assert valid or data == 0
        for c in range(start, start + length):
            assert out[c]["x_valid"] == valid
            assert out[c]["x_data"] == data
            if not valid:
                assert out[c]["fb_valid"] == 0 or out[start]["fb_valid"] == 1
    # every accepted sample was offered one cycle earlier
    for start, length, valid, data in groups:
        if valid:
            assert cycles[start - 1]["tx_valid"] == 1
            assert cycles[start - 1]["tx_data"] == data


def test_output_masking():
    stage = OutputStage()
    rng = random.Random(9)
    previous = None
    for c in range(200):
        first = int(c % 4 == 0)
        valid = int(rng.random() < 0.7)
        data = rng.getrandbits(32)
        out = stage.step(in_first=first, in_valid=valid, in_data=data)
        if previous is not None:
            sent = previous[0] and previous[1]
            assert out["tx_out_tvalid"] == sent
            assert out["tx_out_tdata"] == (previous[2] if sent else 0)
        previous = (first, valid, data)
    stage.step(rst=1, in_first=1, in_valid=1, in_data=5)
    assert stage.step() == {"tx_out_tvalid": 0, "tx_out_tdata": 0}
