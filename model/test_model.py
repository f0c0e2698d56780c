#!/usr/bin/env python3
"""Checks of the reference model against the worked examples of the specification."""

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import copy  # noqa: E402
import random  # noqa: E402

from larches_model import (  # noqa: E402
    ACCESS_PATTERN_ERROR, CODEBOOK_WRITE, COMMAND_LATE, COMMAND_PUSH, DONOR_PATTERN_ERROR, Engine,
    FRAME_SYMS, HALF_SUBFRAME_SYMS, ID, REG_READ, REG_WRITE, SATURATION, SHIFT_WRITE, STATUS_READ,
    STROBE_ERROR, SYM_LONG_PERIODS, SYM_PERIODS, clamped, join_sample, make_command, round_half_even, saturate,
    split_sample,
)

LANE_COUNTS = (8, 6)


def header(opcode, length, address, tag=0):
    return opcode << 28 | length << 24 | tag << 16 | address


def identity_engine(config=5, shift=3, lanes=8, gain=1):
    """Engine whose configuration passes slot k to lane k, times gain after the shift."""
    engine = Engine(lanes)
    for slot in range(8):
        word = (gain << shift) << 8 << (16 * slot)
        data = [(word >> (32 * index)) & 0xFFFF_FFFF for index in range(4)]
        assert engine.request([header(CODEBOOK_WRITE, 4, 8 * config + slot)] + data)[0] & 0xF == 0
    assert engine.request([header(SHIFT_WRITE, 1, config), shift])[0] & 0xF == 0
    for address, value in ((SYM_PERIODS, 8), (SYM_LONG_PERIODS, 8), (FRAME_SYMS, 50)):
        engine.request([header(REG_WRITE, 1, address), value])
    return engine


def status(engine):
    response = engine.request([header(STATUS_READ, 0, 0)])
    assert response[0] & 0xF == 0
    return response[1]


def test_rounding_examples():
    for value, expected in ((6, 2), (10, 2), (-6, -2), (-10, -2), (11, 3)):
        assert round_half_even(value, 2) == expected, value
    assert round_half_even(-3, 0) == -3
    assert round_half_even(2048, 12) == 0
    assert round_half_even(-2048, 12) == 0
    assert round_half_even(3 * 2048, 12) == 2
    assert round_half_even(-3 * 2048, 12) == -2
    assert saturate(2048) == 2047 and saturate(-2049) == -2048


def test_sample_format():
    assert split_sample(0x800_7FF) == (-2048, 2047)
    assert join_sample(-1, 1) == 0xFFF_001


def test_tx_phase_example():
    # the period whose slot 0 enters in cycle 100 sends slot s in cycle 116 + s, phase (s + 7) mod 9
    for lanes in LANE_COUNTS:
        engine = identity_engine(lanes=lanes)
        engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5, direction=0)])
        strobe = 91 - 9 * 10
        samples = {}
        for cycle in range(140):
            slot = (cycle - strobe) % 9
            donor = join_sample(100 + cycle, -cycle) if slot < lanes else 0
            samples[cycle] = donor
            out = engine.step(int(cycle == strobe), int(slot < lanes), donor, int(slot < lanes), 0x123456)
            donor_valid, donor_data, access_valid, access_data = out
            assert donor_valid == 0 and donor_data == 0
            if 116 <= cycle < 116 + lanes:
                assert access_valid == 1
                assert access_data == samples[cycle - 16], (lanes, cycle)
                assert (cycle - strobe) % 9 == (cycle - 116 + 7) % 9
            elif cycle == 115 or 116 + lanes <= cycle <= 124:
                assert access_valid == 0 and access_data == 0, (lanes, cycle)
            elif cycle == 125:
                assert access_valid == 1


def test_first_strobe_mutes_its_period():
    for lanes in LANE_COUNTS:
        engine = identity_engine(lanes=lanes)
        engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
        outputs = []
        for cycle in range(60):
            slot = (cycle - 4) % 9
            outputs.append(engine.step(int(cycle == 4), int(slot < lanes), 0x001001, 0, 0))
        assert all(out[2] == 0 for out in outputs[:4 + 9 + 16])
        assert outputs[4 + 9 + 16][2] == 1
        assert status(engine) & 0x1F00 == 0


def test_off_phase_strobe_cancels():
    for lanes in LANE_COUNTS:
        engine = identity_engine(lanes=lanes)
        engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
        valid = []
        for cycle in range(120):
            strobe = cycle in (0, 40)
            anchor = 0 if cycle < 40 else 40
            slot = (cycle - anchor) % 9
            valid.append(engine.step(int(strobe), int(slot < lanes), 0x010010, 0, 0)[2])
        # periods at 9, 18 and 27 whole, 36 cancelled by the strobe at its phase 4, 40 muted
        assert valid[25:34] == [1] * lanes + [0] * (9 - lanes)
        assert valid[43:52] == [1] * lanes + [0] * (9 - lanes)
        assert sum(valid[52:65]) == 0
        assert valid[65] == 1
        assert status(engine) & STROBE_ERROR
        assert status(engine) & STROBE_ERROR == 0


def test_missing_beat_reads_zero():
    for lanes in LANE_COUNTS:
        engine = identity_engine(shift=0, lanes=lanes)
        engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
        outputs = []
        for cycle in range(50):
            slot = cycle % 9
            missing = cycle == 9 + lanes - 1
            outputs.append(engine.step(int(cycle == 0), int(slot < lanes and not missing), 0x005005, 0, 0))
        assert outputs[25 + lanes - 1][3] == 0 and outputs[25 + lanes - 1][2] == 1
        assert outputs[25 + lanes - 2][3] == 0x005005
        word = status(engine)
        assert word & DONOR_PATTERN_ERROR and word & 0x1 and word & 0x4


def test_beat_at_idle_phase():
    # phase LANES is the first idle phase: a beat there is ignored and flags its bus
    for lanes in LANE_COUNTS:
        engine = identity_engine(shift=0, lanes=lanes)
        engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
        outputs = []
        for cycle in range(50):
            slot = cycle % 9
            extra = cycle == 9 + lanes
            outputs.append(engine.step(int(cycle == 0), int(slot < lanes), 0x003003,
                                       int(slot < lanes or extra), 0x7FF800))
        assert outputs[25 + lanes][2] == 0 and outputs[25 + lanes][3] == 0
        assert [out[3] for out in outputs[25:25 + lanes]] == [0x003003] * lanes
        assert status(engine) & (DONOR_PATTERN_ERROR | ACCESS_PATTERN_ERROR) == ACCESS_PATTERN_ERROR


def test_late_and_wait():
    engine = identity_engine()
    frame = 50
    for symbol, parity in ((3, 0), (2, 0), (4, 0), (1, 1), (4, 0)):
        engine.request([header(COMMAND_PUSH, 1, 0), make_command(symbol, config=5, parity=parity)])
    engine.step(1, 0, 0, 0, 0)
    engine.idle(9 * 8 * 3)
    applied = [entry for entry in engine.log if entry[0] == "apply"]
    late = [entry for entry in engine.log if entry[0] == "late"]
    assert [entry[3] for entry in applied] == [3]
    assert [entry[4] & 0x7FF for entry in late] == [2]
    assert late[0][1] >= applied[0][1] and late[0][3] == 2
    engine.idle(9 * 8)
    applied = [entry for entry in engine.log if entry[0] == "apply"]
    late = [entry for entry in engine.log if entry[0] == "late"]
    assert [entry[3] for entry in applied] == [3, 4]
    assert [entry[4] & 0x7FF for entry in late] == [2]
    assert status(engine) & COMMAND_LATE
    assert frame == engine.registers[FRAME_SYMS]


def test_id_lane_count():
    for lanes in (8, 6):
        engine = Engine(lanes)
        assert engine.request([header(REG_READ, 0, ID, tag=3)]) == [0x2103_0000, 0x4C42_0200 | lanes]
    for lanes in (5, 7, 9):
        try:
            Engine(lanes)
        except ValueError:
            continue
        raise AssertionError(f"Engine({lanes}) was accepted")


def test_id_revision():
    engine = Engine(8, revision=1)
    assert engine.request([header(REG_READ, 0, ID, tag=3)]) == [0x2103_0000, 0x4C42_0108]


def test_request_errors():
    engine = Engine()
    assert engine.request([header(REG_READ, 0, 0, tag=9)]) == [0x2109_0000, 0x4C42_0208]
    assert engine.request([header(0x9, 3, 0x7, tag=1)]) == [0x9001_0001]
    assert engine.request([header(REG_READ, 1, 0x99), 0]) == [0x2000_0002]
    assert engine.request([header(SHIFT_WRITE, 1, 200), 13]) == [0x4000_0003]
    assert engine.request([header(SHIFT_WRITE, 1, 2), 13]) == [0x4000_0004]
    assert engine.request([header(REG_READ, 0, 7)]) == [0x2000_0003]
    assert engine.request([header(REG_WRITE, 1, 8), 1]) == [0x1000_0003]
    for index in range(64):
        assert engine.request([header(COMMAND_PUSH, 1, 0), index])[0] == 0x5000_0000
    assert engine.request([header(COMMAND_PUSH, 1, 0), 5]) == [0x5000_0005]
    assert engine.request([header(COMMAND_PUSH, 1, 0), 1500]) == [0x5000_0004]
    assert status(engine) == 64 << 16


def test_write_timing():
    for lanes in LANE_COUNTS:
        engine = identity_engine(shift=0, lanes=lanes)
        engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
        outputs = {}
        for cycle in range(80):
            if cycle == 27:
                # phase 0 of the period at 27: the new word is read, the new shift is not
                word = 2 << 8
                data = [word, 0, 0, 0]
                assert engine.request([header(CODEBOOK_WRITE, 4, 8 * 5)] + data)[0] & 0xF == 0
                assert engine.request([header(SHIFT_WRITE, 1, 5), 1])[0] & 0xF == 0
            slot = cycle % 9
            outputs[cycle] = engine.step(int(cycle == 0), int(slot < lanes), 0x010010, 0, 0)
        assert outputs[18 + 16][3] == 0x010010
        assert outputs[27 + 16][3] == 0x020020
        assert outputs[27 + 17][3] == 0x010010
        assert outputs[36 + 16][3] == 0x010010
        assert outputs[36 + 17][3] == 0x008008


def random_data(rng):
    return [rng.randrange(1 << 32) | 0x8000_0001 for _ in range(4)]


def test_upper_lanes_dropped():
    # Six lanes store the low 96 bits of a four-word write and never read rows j = 6 and 7.
    rng = random.Random(6)
    engine = identity_engine(lanes=6)
    for row in range(6):
        address = 8 * 5 + row
        kept = engine.codebook[address]
        data = [kept & 0xFFFF_FFFF, (kept >> 32) & 0xFFFF_FFFF, (kept >> 64) & 0xFFFF_FFFF,
                rng.randrange(1 << 32)]
        assert engine.request([header(CODEBOOK_WRITE, 4, address)] + data) == [0x3000_0000]
        assert engine.codebook[address] == kept and kept < 1 << 96
    for row in (6, 7):
        data = random_data(rng)
        assert engine.request([header(CODEBOOK_WRITE, 4, 8 * 5 + row, tag=row)] + data) == [0x3000_0000 | row << 16]
        assert engine.codebook[8 * 5 + row] == data[0] | data[1] << 32 | data[2] << 64
    engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
    outputs = [engine.step(int(cycle == 0), int(cycle % 9 < 6), join_sample(cycle, -cycle), 0, 0)
               for cycle in range(60)]
    for cycle in range(9, 9 + 6):
        assert outputs[cycle + 16][2:] == (1, join_sample(cycle, -cycle)), cycle


def test_unread_rows_never_needed():
    # A configuration whose rows 6 and 7 were never written forwards at six lanes; eight need them.
    for lanes, complete in ((6, True), (8, False)):
        engine = Engine(lanes)
        for row in range(6):
            word = 1 << 14 << (16 * row)
            data = [(word >> (32 * index)) & 0xFFFF_FFFF for index in range(4)]
            engine.request([header(CODEBOOK_WRITE, 4, 8 * 9 + row)] + data)
        engine.request([header(SHIFT_WRITE, 1, 9), 6])
        engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=9)])
        try:
            engine.idle(1)
            engine.step(1, 0, 0, 0, 0)
            engine.idle(30)
            forwarded = True
        except ValueError:
            forwarded = False
        assert forwarded == complete, lanes


def test_codebook_answers_alike():
    # Every codebook write, good or bad, is answered alike at six and eight lanes.
    rng = random.Random(8)
    six = Engine(6)
    eight = Engine(8)
    packets = []
    for address in (0, 6, 7, 8 * 77 + 6, 1023, 1024, 0xFFFF):
        packets.append([header(CODEBOOK_WRITE, 4, address, tag=address & 0xFF)] + random_data(rng))
    packets.append([header(CODEBOOK_WRITE, 3, 14)] + random_data(rng)[:3])
    packets.append([header(CODEBOOK_WRITE, 4, 15)] + random_data(rng)[:3])
    for words in packets:
        assert six.request(words) == eight.request(words), [hex(word) for word in words]


def test_clamp_examples():
    assert not clamped(2047, 0) and clamped(2048, 0)
    assert not clamped(-2048, 0) and clamped(-2049, 0)
    # ties at the rails: 2047.5 rounds to 2048, -2048.5 to -2048
    assert clamped(4095, 1) and not clamped(4093, 1)
    assert not clamped(-4097, 1) and clamped(-4099, 1)
    assert not clamped(2047 * 64 + 31, 6) and clamped(2047 * 64 + 32, 6)
    # the accumulator of eight lanes spans -8 * 524160 to 8 * 524288
    for value in (8 * 524288, -8 * 524160):
        assert not clamped(value, 12)
    assert clamped(8 * 524288, 11) and not clamped(-8 * 524160, 11)
    # six lanes reach neither rail from shift 11 on
    for value in (6 * 524288, -6 * 524160):
        assert not clamped(value, 11)
    assert clamped(6 * 524288, 10) and clamped(-6 * 524160, 10)


def saturation_stream(engine, clamps, strobe=0):
    """Stimulus around one strobe, with small samples except where clamps, keyed by (period, slot) from
    the strobe's period, gives a word. Returns a function that steps the engine through a given cycle."""
    def stimulus(cycle):
        period, slot = divmod(cycle - strobe, 9)
        if slot >= 8:
            return 0, 0
        return 1, clamps.get((period, slot), join_sample(300 + slot, -200 - slot))

    state = {"cycle": 0}

    def run_to(cycle):
        while state["cycle"] <= cycle:
            valid, word = stimulus(state["cycle"])
            engine.step(int(state["cycle"] == strobe), valid, word, 0, 0)
            state["cycle"] += 1

    return run_to


def tx_slot(period, stream, strobe=0):
    return strobe + 9 * period + 16 + stream


def test_saturation_at_tx_slot():
    # I and Q, both rails, in the first and the last lane, each from a clear bit
    for stream, word in ((0, join_sample(1024, 5)), (0, join_sample(5, -1025)),
                         (7, join_sample(-1025, 5)), (7, join_sample(5, 1024))):
        engine = identity_engine(gain=2)
        engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
        run_to = saturation_stream(engine, {(2, stream): word})
        slot = tx_slot(2, stream)
        run_to(slot - 1)
        before = copy.deepcopy(engine)
        assert status(before) & SATURATION == 0, (stream, hex(word))
        run_to(slot)
        assert status(engine) & SATURATION, (stream, hex(word))
        assert status(engine) & SATURATION == 0
        run_to(slot + 40)
        assert status(engine) & SATURATION == 0


def test_saturation_full_scale_unclamped():
    engine = identity_engine(gain=2)
    engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
    rails = {(2, slot): join_sample(-1024, 1023) for slot in range(8)}
    run_to = saturation_stream(engine, rails)
    run_to(tx_slot(4, 0))
    assert status(engine) & SATURATION == 0
    engine = identity_engine(shift=0)
    engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
    rails = {(2, slot): join_sample(2047 if slot & 1 else -2048, -2048 if slot & 1 else 2047)
             for slot in range(8)}
    run_to = saturation_stream(engine, rails)
    run_to(tx_slot(4, 0))
    assert status(engine) & SATURATION == 0


def test_saturation_read_clears_and_keeps_capture_cycle_event():
    clamps = {(2, 3): join_sample(1500, 0), (2, 4): join_sample(1500, 0)}
    for capture, second in ((tx_slot(2, 3) - 1, True), (tx_slot(2, 3), True), (tx_slot(2, 4), False)):
        engine = identity_engine(gain=2)
        engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
        run_to = saturation_stream(engine, clamps)
        run_to(capture)
        first = bool(status(engine) & SATURATION)
        run_to(capture + 30)
        assert first == (capture >= tx_slot(2, 3)), capture
        assert bool(status(engine) & SATURATION) == second, capture


def test_saturation_only_when_forwarded():
    word = join_sample(2000, -2000)
    # before the first strobe, and in the strobe's own muted period
    engine = identity_engine(gain=2)
    engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
    run_to = saturation_stream(engine, {(-2, 0): word, (-1, 5): word, (0, 0): word, (0, 7): word}, strobe=27)
    run_to(27 + 9 * 6)
    assert status(engine) & SATURATION == 0
    # forwarding off
    engine = identity_engine(gain=2)
    engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5, forward=0)])
    run_to = saturation_stream(engine, {(period, 0): word for period in range(1, 5)})
    run_to(9 * 8)
    assert status(engine) & SATURATION == 0
    # a period cancelled by a strobe at its phase 4, with clamps in slots 0 to 3
    engine = identity_engine(gain=2)
    engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
    for cycle in range(120):
        strobe = cycle in (0, 40)
        slot = (cycle - (0 if cycle < 40 else 40)) % 9
        data = word if 36 <= cycle < 40 else join_sample(100, 100)
        engine.step(int(strobe), int(slot < 8), data, 0, 0)
    assert status(engine) & (SATURATION | STROBE_ERROR) == STROBE_ERROR


def test_saturation_cleared_by_compute_reset():
    engine = identity_engine(gain=2)
    engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
    run_to = saturation_stream(engine, {(2, 0): join_sample(1200, 0), (2, 6): join_sample(1200, 0)})
    run_to(tx_slot(2, 3))
    engine.compute_reset()
    engine.idle(40)
    assert status(engine) & SATURATION == 0


# restarted frame

def restart_engine(periods=12):
    """Configurations 5 and 6, frames of eight symbols of equal length, 5 applied at the first strobe."""
    engine = identity_engine()
    for slot in range(8):
        word = (1 << 3) << 8 << (16 * slot)
        data = [(word >> (32 * index)) & 0xFFFF_FFFF for index in range(4)]
        engine.request([header(CODEBOOK_WRITE, 4, 8 * 6 + slot)] + data)
    engine.request([header(SHIFT_WRITE, 1, 6), 3])
    for address, value in ((SYM_PERIODS, periods), (SYM_LONG_PERIODS, periods), (HALF_SUBFRAME_SYMS, 1),
                           (FRAME_SYMS, 8)):
        engine.request([header(REG_WRITE, 1, address), value])
    engine.request([header(COMMAND_PUSH, 1, 0), make_command(0, config=5)])
    return engine


def push(engine, command):
    assert engine.request([header(COMMAND_PUSH, 1, 0), command])[0] & 0xF == 0


def forwarded(engine):
    return {entry[1]: entry[3] for entry in engine.log if entry[0] == "forward"}


def restart(late_symbols, strobe=9 * 12 * 2 + 9 * 4, periods=12, ssb=0):
    """Late commands of parity 0 ahead of B (symbol 0, parity 1, configuration 6), an unexpected strobe
    in symbol 2 and four periods more. Returns the engine and B's command word."""
    engine = restart_engine(periods)
    for symbol in late_symbols:
        push(engine, make_command(symbol, config=5, parity=0))
    word = make_command(0, config=6, parity=1, ssb=ssb, ssb_index=9)
    push(engine, word)
    engine.step(1, 0, 0, 0, 0)
    engine.idle(strobe - 1)
    assert engine.symbol == 2 and len(engine.queue) == len(late_symbols) + 1
    engine.step(1, 0, 0, 0, 0)
    return engine, word


def test_restart_applies_due_command_behind_late_one():
    strobe = 9 * 12 * 2 + 9 * 4
    engine, word = restart([5], strobe)
    engine.idle(9 * 4)
    assert ("apply", strobe + 4, 1, 0, word) in engine.log
    assert [entry[4] & 0x7FF for entry in engine.log if entry[0] == "late"] == [5]
    periods = forwarded(engine)
    assert periods[strobe - 9] == 5 and strobe not in periods
    assert [periods[strobe + 9 * k] for k in (1, 2, 3)] == [6, 6, 6]
    assert status(engine) & (STROBE_ERROR | COMMAND_LATE) == STROBE_ERROR | COMMAND_LATE


def test_restart_five_late_commands_ahead():
    strobe = 9 * 12 * 2 + 9 * 4
    engine, word = restart([3, 4, 5, 6, 7], strobe)
    engine.idle(9 * 4)
    assert [entry[1] for entry in engine.log if entry[0] == "late"] == [strobe + 2 + 2 * j for j in range(5)]
    assert ("apply", strobe + 12, 1, 0, word) in engine.log
    periods = forwarded(engine)
    assert strobe not in periods
    assert [periods[strobe + 9 * k] for k in (1, 2, 3)] == [5, 6, 6]


def test_restart_first_period_by_late_count():
    # the j-th command is decided 2 + 2j cycles after the strobe and is in the state a cycle later
    strobe = 9 * 12 * 2 + 9 * 4
    for late, first in ((0, 1), (1, 1), (2, 1), (3, 2), (7, 2), (8, 3), (11, 3), (12, 4)):
        engine, word = restart([3 + index % 5 for index in range(late)], strobe)
        engine.idle(9 * 5)
        assert ("apply", strobe + 2 + 2 * late, 1, 0, word) in engine.log, late
        periods = forwarded(engine)
        assert [periods.get(strobe + 9 * k) for k in range(5)] == [None] + [5] * (first - 1) + [6] * (5 - first), late


def test_restart_off_phase_strobe():
    strobe = 9 * 12 * 2 + 9 * 4 + 5
    engine, word = restart([5, 6, 7], strobe)
    engine.idle(9 * 4)
    assert ("apply", strobe + 8, 1, 0, word) in engine.log
    periods = forwarded(engine)
    assert strobe - 5 not in periods and strobe not in periods
    assert [periods[strobe + 9 * k] for k in (1, 2, 3)] == [5, 6, 6]


def test_first_strobe_applies_due_command_behind_late_ones():
    # The first strobe after reset is examined as a restart: with the strobe in cycle 4, the k-th
    # late command is dropped in cycle 4 + 2k and the due one is decided in cycle 6 + 2k.
    for late, first in ((1, 1), (2, 1), (3, 2), (4, 2), (5, 2)):
        engine = restart_engine()
        engine.queue.clear()
        for symbol in (7, 5, 1, 0, 6)[:late]:
            push(engine, make_command(symbol, config=5, parity=1))
        word = make_command(0, config=6)
        push(engine, word)
        engine.idle(4)
        engine.step(1, 0, 0, 0, 0)
        engine.idle(9 * 5)
        assert [entry[1] for entry in engine.log if entry[0] == "late"] == [4 + 2 * j for j in range(1, late + 1)], late
        assert ("apply", 6 + 2 * late, 0, 0, word) in engine.log, late
        periods = forwarded(engine)
        assert [periods.get(4 + 9 * k) for k in range(4)] == [None] * first + [6] * (4 - first), late
        assert status(engine) & (STROBE_ERROR | COMMAND_LATE) == COMMAND_LATE
        assert not engine.queue


def test_restart_opens_window_with_first_period_of_state():
    strobe = 9 * 12 * 2 + 9 * 4
    engine, _ = restart([3, 4, 5], strobe, ssb=1)
    opened = {}
    for _ in range(9 * 4):
        engine.step(0, 0, 0, 0, 0)
        if engine.phase == 0:
            opened[engine.period.start] = engine.period.open_index
    assert opened == {strobe + 9: None, strobe + 18: 9, strobe + 27: None, strobe + 36: None}


def test_restart_examination_taken_over_by_next_boundary():
    # Symbol 0 of eight periods is evaluated 63 cycles after the strobe: 30 late commands leave B to
    # cycle 62, 31 to the evaluation, where it is late.
    strobe = 9 * 8 * 2 + 9 * 4
    for late, applied in ((30, True), (31, False)):
        engine, word = restart([5] * late, strobe, periods=8)
        engine.idle(9 * 10)
        late_entries = [entry for entry in engine.log if entry[0] == "late"]
        periods = forwarded(engine)
        if applied:
            assert ("apply", strobe + 62, 1, 0, word) in engine.log
            assert len(late_entries) == late
            assert periods[strobe + 63] == 5 and periods[strobe + 72] == 6
        else:
            assert all(entry[4] != word for entry in engine.log if entry[0] == "apply")
            assert late_entries[-1] == ("late", strobe + 63, 1, 1, word)
            assert [entry[1] for entry in late_entries[:-1]] == [strobe + 2 + 2 * j for j in range(late)]
            assert periods[strobe + 72] == 5


# long symbols

def symbol_lengths(engine, cycles, writes=()):
    """Periods of each symbol started after the first strobe, with register writes keyed by
    (symbol, period, phase) applied after that cycle's step."""
    writes = dict(writes)
    starts = {}
    engine.step(1, 0, 0, 0, 0)
    starts[0] = 0
    for cycle in range(1, cycles):
        engine.step(0, 0, 0, 0, 0)
        if engine.phase == 0 and engine.period_count == 0:
            starts.setdefault(engine.symbol, cycle)
        place = (engine.symbol, engine.period_count, engine.phase)
        if place in writes:
            address, value = writes.pop(place)
            engine.request([header(REG_WRITE, 1, address), value])
    assert not writes
    ordered = sorted(starts)
    return {symbol: (starts[following] - starts[symbol]) // 9 for symbol, following in zip(ordered, ordered[1:])}


def long_symbol_engine():
    engine = Engine()
    for address, value in ((SYM_PERIODS, 8), (SYM_LONG_PERIODS, 16), (HALF_SUBFRAME_SYMS, 3), (FRAME_SYMS, 40)):
        engine.request([header(REG_WRITE, 1, address), value])
    return engine


def test_long_symbols_follow_half_subframe_write():
    lengths = symbol_lengths(long_symbol_engine(), 9 * 8 * 20, {(4, 2, 3): (HALF_SUBFRAME_SYMS, 2)})
    assert [lengths[symbol] for symbol in range(12)] == [16, 8, 8, 16, 8, 8, 16, 8, 16, 8, 16, 8]


def test_half_subframe_write_in_last_period():
    # Symbol 7 is evaluated as its period 7 begins. A write after that acts from symbol 9, a write
    # before it from symbol 8.
    late = symbol_lengths(long_symbol_engine(), 9 * 8 * 20, {(7, 7, 0): (HALF_SUBFRAME_SYMS, 2)})
    early = symbol_lengths(long_symbol_engine(), 9 * 8 * 20, {(7, 6, 8): (HALF_SUBFRAME_SYMS, 2)})
    assert [late[symbol] for symbol in range(6, 12)] == [16, 8, 8, 8, 16, 8]
    assert [early[symbol] for symbol in range(6, 12)] == [16, 8, 16, 8, 16, 8]


def test_symbol_length_write_in_last_period():
    # SYM_PERIODS is taken at the boundary itself, so a write in the last period acts at once.
    lengths = symbol_lengths(long_symbol_engine(), 9 * 8 * 20, {(4, 7, 4): (SYM_PERIODS, 10)})
    assert [lengths[symbol] for symbol in range(3, 9)] == [16, 8, 10, 16, 10, 10]


def test_frame_syms_write_in_last_period():
    # FRAME_SYMS is taken at the evaluation: symbol 10 still follows symbol 9, and the frame wraps after it.
    engine = long_symbol_engine()
    engine.request([header(REG_WRITE, 1, HALF_SUBFRAME_SYMS), 1])
    engine.request([header(REG_WRITE, 1, SYM_LONG_PERIODS), 8])
    symbols = []
    engine.step(1, 0, 0, 0, 0)
    for _ in range(9 * 8 * 13):
        engine.step(0, 0, 0, 0, 0)
        if engine.phase == 0 and engine.period_count == 0:
            symbols.append((engine.parity, engine.symbol))
        if (engine.symbol, engine.period_count, engine.phase) == (9, 7, 2):
            engine.request([header(REG_WRITE, 1, FRAME_SYMS), 8])
    assert symbols[8:13] == [(0, 9), (0, 10), (1, 0), (1, 1), (1, 2)]


def main():
    failures = 0
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
            print(f"pass {test.__name__}")
        except Exception:
            failures += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
