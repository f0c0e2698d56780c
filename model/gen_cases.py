#!/usr/bin/env python3
"""Generates the test cases in tests/cases/ from the reference model in larches_model.py."""

import argparse
import copy
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from larches_model import (  # noqa: E402
    ACCESS_PATTERN_ERROR, CODEBOOK_WRITE, COMMAND_LATE, COMMAND_PUSH, DONOR_PATTERN_ERROR,
    DOWNLINK, Engine, FRAME_SYMS, ID, HALF_SUBFRAME_SYMS, REG_READ, REG_WRITE, SATURATION,
    SHIFT_WRITE, SSB_CLEAR, SSB_CONTROL, SSB_OFFSET, SSB_READ, STATUS_READ, STROBE_ERROR,
    SYM_LONG_PERIODS, SSB_WINDOW_OVERLAP, SYM_PERIODS, TIME, join_sample, make_command,
    round_half_even, saturate,
)
import pss  # noqa: E402

POST_GAP = 40
GENERATOR = "model/gen_cases.py"


def header(opcode, length, tag, address):
    return opcode << 28 | length << 24 | (tag & 0xFF) << 16 | (address & 0xFFFF)


def weight_word(weights):
    """128-bit codebook word from (I, Q) weights, lane 0 first."""
    word = 0
    for lane, (i, q) in enumerate(weights):
        word |= ((i & 0xFF) << 8 | (q & 0xFF)) << (16 * lane)
    return word


class Case:
    def __init__(self, name, lanes, description):
        self.name = name
        self.lanes = lanes
        self.description = description
        self.engine = Engine(lanes)
        self.tag = 0
        self.pre = []
        self.post = []
        self.rx = []
        self.tx = []
        self.meta = {}
        self.post_engine = None

    # control requests

    def _next_tag(self):
        self.tag = (self.tag + 37) & 0xFF
        return self.tag

    def packet(self, opcode, address, data=(), length=None, tag=None):
        if length is None:
            length = len(data)
        if tag is None:
            tag = self._next_tag()
        return [header(opcode, length, tag, address)] + [word & 0xFFFF_FFFF for word in data]

    def send(self, words, expect_code=None):
        response = self.engine.request(words)
        if expect_code is not None:
            code = response[0] & 0xF
            assert code == expect_code, (self.name, hex(words[0]), code, expect_code)
        phase = self.post if self.post_engine is not None else self.pre
        phase.append((words, response))
        return response

    def reg_write(self, address, value, expect_code=0):
        return self.send(self.packet(REG_WRITE, address, [value]), expect_code)

    def reg_read(self, address, expect_code=0):
        return self.send(self.packet(REG_READ, address), expect_code)

    def codebook_write(self, address, word, expect_code=0):
        data = [(word >> (32 * index)) & 0xFFFF_FFFF for index in range(4)]
        return self.send(self.packet(CODEBOOK_WRITE, address, data), expect_code)

    def write_config(self, config, slot_weights, shift):
        for slot, weights in enumerate(slot_weights):
            self.codebook_write(8 * config + slot, weight_word(weights))
        self.send(self.packet(SHIFT_WRITE, config, [shift]), 0)

    def push(self, command, expect_code=0):
        return self.send(self.packet(COMMAND_PUSH, 0, [command]), expect_code)

    def status(self):
        return self.send(self.packet(STATUS_READ, 0), 0)

    def timing(self, sym_periods, sym_long_periods, half_subframe_syms, frame_syms):
        self.reg_write(SYM_PERIODS, sym_periods)
        self.reg_write(SYM_LONG_PERIODS, sym_long_periods)
        self.reg_write(HALF_SUBFRAME_SYMS, half_subframe_syms)
        self.reg_write(FRAME_SYMS, frame_syms)

    # sample stream

    def run(self, stream):
        for strobe, donor_valid, donor_data, access_valid, access_data in stream:
            self.rx.append((strobe, donor_valid, donor_data & 0xFFFFFF,
                            access_valid, access_data & 0xFFFFFF))
            self.tx.append(self.engine.step(strobe, donor_valid, donor_data,
                                            access_valid, access_data))
        self.engine.idle(POST_GAP)
        self.post_engine = copy.deepcopy(self.engine)

    def check_post_stable(self):
        """Replays the post requests with other gaps, to show their answers do not hang on link timing."""
        for gap in (0, 100, 400, 1000):
            engine = copy.deepcopy(self.post_engine)
            for words, response in self.post:
                engine.idle(gap)
                again = engine.request(words)
                assert again == response, (self.name, gap, [hex(w) for w in words],
                                           [hex(w) for w in response], [hex(w) for w in again])

    # output

    def write(self, root, seed):
        self.check_post_stable()
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)

        def requests(name, packets, index):
            with open(os.path.join(folder, name), "w") as handle:
                for pair in packets:
                    words = pair[index]
                    for position, word in enumerate(words):
                        last = int(position == len(words) - 1)
                        handle.write(f"{last << 32 | word:09x}\n")

        requests("pre_req.hex", self.pre, 0)
        requests("pre_rsp.hex", self.pre, 1)
        requests("post_req.hex", self.post, 0)
        requests("post_rsp.hex", self.post, 1)

        with open(os.path.join(folder, "rx.hex"), "w") as handle:
            for strobe, donor_valid, donor_data, access_valid, access_data in self.rx:
                value = (strobe << 50 | donor_valid << 49 | donor_data << 25
                         | access_valid << 24 | access_data)
                handle.write(f"{value:013x}\n")
        with open(os.path.join(folder, "tx.hex"), "w") as handle:
            for donor_valid, donor_data, access_valid, access_data in self.tx:
                value = donor_valid << 49 | donor_data << 25 | access_valid << 24 | access_data
                handle.write(f"{value:013x}\n")

        forwarded = sum(1 for entry in self.engine.log if entry[0] == "forward")
        lines = [
            f"generated by {GENERATOR} from the reference model; do not edit, run it again",
            "format hex files are bare, one word a line, as the case format says",
            f"case {self.name}",
            f"lanes {self.lanes}",
            "latency 16",
            f"cycles {len(self.rx)}",
            f"pre_requests {len(self.pre)}",
            f"post_requests {len(self.post)}",
            f"post_gap {POST_GAP}",
            f"seed {seed}",
            f"forwarded_periods {forwarded}",
            "reset compute and fabric reset before pre_req, so the codebook holds only what pre_req writes",
            "after_stream strobe, valid and data held at 0 from the last rx line to the end of post_rsp",
        ]
        for key, value in self.meta.items():
            lines.append(f"{key} {value}")
        lines.append(f"description {self.description}")
        with open(os.path.join(folder, "meta.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


# stream builders

def idle_stream(cycles):
    return [[0, 0, 0, 0, 0] for _ in range(cycles)]


def random_word(rng):
    return rng.randrange(1 << 24)


def fill_beats(stream, anchor, start, end, lanes, rng, donor=True, access=True):
    """Beats in the rx pattern, slot 0 at every cycle that is a multiple of 9 from anchor."""
    for cycle in range(start, min(end, len(stream))):
        if (cycle - anchor) % 9 < lanes:
            if donor:
                stream[cycle][1] = 1
                stream[cycle][2] = random_word(rng)
            if access:
                stream[cycle][3] = 1
                stream[cycle][4] = random_word(rng)


def random_weights(rng, lanes, limit=128):
    return [[(rng.randrange(-limit, limit), rng.randrange(-limit, limit))
             for _ in range(8)] for _ in range(lanes)]


def by_slot(lane_weights):
    """Lane-major weights to slot-major codebook words.

    Lanes above LANES get a nonzero weight, which the engine must store and never use.
    """
    lanes = len(lane_weights)
    slots = []
    for slot in range(len(lane_weights[0])):
        slots.append([lane_weights[lane][slot] if lane < lanes else (-128, 127)
                      for lane in range(8)])
    return slots


def applied(case):
    return [entry for entry in case.engine.log if entry[0] == "apply"]


def check_status(case, response, sticky, live=None):
    word = response[1]
    assert word & 0x3F00 == sticky, (case.name, hex(word), hex(sticky))
    if live is not None:
        assert word & 0x7F001F == live, (case.name, hex(word), hex(live))


# cases

def case_control(lanes, rng):
    case = Case("control", lanes, "every opcode with good and bad headers, lengths, addresses "
                "and values; queue full after 64 pushes; register readback; SSB_CLEAR; TIME "
                "before and after lock")
    send = case.send
    packet = case.packet

    # register defaults
    for address in (0, 1, 2, 3, 4, 5, 6, 8):
        case.reg_read(address)
    case.reg_read(SSB_CLEAR, 3)
    case.reg_read(9, 3)
    case.reg_read(0x100, 3)
    case.reg_read(0xFFFF, 3)

    # register writes with bits outside the fields
    for address, value in ((1, 0xFFFF_FFFF), (2, 0x1234_5ABC), (3, 0xFFFF_FF81),
                           (4, 0x8000_0555), (5, 0xFFFF_FFFF), (6, 0xDEAD_BEEF)):
        case.reg_write(address, value)
        case.reg_read(address)
    case.reg_write(0, 0x1234, 3)
    case.reg_write(TIME, 1, 3)
    case.reg_write(9, 1, 3)
    case.reg_write(0x8001, 1, 3)
    case.reg_write(SSB_CLEAR, 0)
    case.reg_write(SSB_CLEAR, 0xFFFF_FFFF)
    case.reg_read(5)
    case.reg_read(6)

    # lengths
    send(packet(REG_WRITE, 1, [5, 6]), 2)
    send(packet(REG_WRITE, 1, [5], length=2), 2)
    send(packet(REG_WRITE, 1, [], length=1), 2)
    send(packet(REG_WRITE, 1, [], length=0), 2)
    send(packet(REG_READ, 1, [7]), 2)
    send(packet(REG_READ, 1, [], length=1), 2)
    send(packet(REG_READ, 0x200, [7]), 2)
    send(packet(CODEBOOK_WRITE, 8, [1, 2, 3]), 2)
    send(packet(CODEBOOK_WRITE, 8, [1, 2, 3, 4, 5]), 2)
    send(packet(CODEBOOK_WRITE, 8, [1, 2, 3], length=4), 2)
    send(packet(CODEBOOK_WRITE, 8, [1, 2, 3, 4, 5], length=4), 2)
    send(packet(CODEBOOK_WRITE, 2000, [1, 2, 3, 4], length=15), 2)
    send(packet(SHIFT_WRITE, 3, [], length=0), 2)
    send(packet(SHIFT_WRITE, 3, [3, 3]), 2)
    send(packet(COMMAND_PUSH, 0, [], length=1), 2)
    send(packet(COMMAND_PUSH, 0, [1, 2], length=2), 2)
    send(packet(SSB_READ, 0, [0]), 2)
    send(packet(SSB_READ, 64, [], length=3), 2)
    send(packet(STATUS_READ, 0, [0]), 2)
    send(packet(STATUS_READ, 0, [0], length=0), 2)

    # opcodes outside the table
    for opcode in (0x0, 0x8, 0x9, 0xA, 0xB, 0xC, 0xD, 0xE, 0xF):
        send(packet(opcode, 0, []), 1)
    send(packet(0x0, 0, [1, 2, 3, 4], length=4), 1)
    send(packet(0xF, 0xFFFF, [1], length=7), 1)

    # codebook and shift table addresses and values
    send(packet(CODEBOOK_WRITE, 1023, [0x1111_1111, 0x2222_2222, 0x3333_3333, 0x4444_4444]), 0)
    send(packet(CODEBOOK_WRITE, 0, [0x7F80_017F, 0x0, 0xFFFF_FFFF, 0x8000_0001]), 0)
    send(packet(CODEBOOK_WRITE, 1024, [1, 2, 3, 4]), 3)
    send(packet(CODEBOOK_WRITE, 0xFFFF, [1, 2, 3, 4]), 3)
    for shift in (0, 5, 12):
        send(packet(SHIFT_WRITE, 127, [shift]), 0)
    send(packet(SHIFT_WRITE, 0, [0xFFFF_FFF0]), 0)
    send(packet(SHIFT_WRITE, 1, [13]), 4)
    send(packet(SHIFT_WRITE, 1, [15]), 4)
    send(packet(SHIFT_WRITE, 128, [3]), 3)
    send(packet(SHIFT_WRITE, 128, [13]), 3)

    # SSB reads and status
    send(packet(SSB_READ, 0), 0)
    send(packet(SSB_READ, 63), 0)
    send(packet(SSB_READ, 64), 3)
    send(packet(STATUS_READ, 1), 3)
    check_status(case, case.status(), 0, 0)

    # timing for the stream: a long symbol 0, so that no boundary falls in the post phase
    case.timing(1096, 2040, 56, 40)
    case.reg_write(SSB_CONTROL, 0x100)
    case.reg_write(SSB_OFFSET, 0)

    # command push errors and a full queue
    case.push(make_command(40), 4)
    case.push(make_command(0x7FF), 4)
    send(packet(COMMAND_PUSH, 1, [make_command(3)]), 3)
    for index in range(64):
        symbol = 1 + index % 39
        word = make_command(symbol, config=rng.randrange(128), direction=index & 1,
                            forward=(index >> 1) & 1)
        if index == 5:
            word |= 0xF000_0000
        case.push(word)
        if index == 0:
            check_status(case, case.status(), 0, 1 << 16)
    case.push(make_command(7), 5)
    case.push(make_command(40), 4)
    send(packet(COMMAND_PUSH, 2, [make_command(7)]), 3)
    check_status(case, case.status(), 0, 64 << 16)
    case.reg_read(TIME)

    # stream: idle, first strobe, rx pattern with forwarding off
    stream = idle_stream(1200)
    strobe = 31
    stream[strobe][0] = 1
    fill_beats(stream, strobe, 0, len(stream), lanes, rng)
    case.run(stream)

    case.reg_read(TIME)
    check_status(case, case.status(), 0, (64 << 16) | 1)
    case.reg_read(TIME)
    case.reg_write(SYM_PERIODS, 999)
    case.reg_read(SYM_PERIODS)
    send(packet(SSB_READ, 17), 0)
    case.reg_write(SSB_CLEAR, 1)
    case.push(make_command(9), 5)
    case.reg_read(ID)
    case.meta["strobe_cycle"] = strobe
    return case


def workload_configs(case, rng, lanes, configs):
    shifts = {}
    for config in configs:
        if config % 5 == 0:
            weights = random_weights(rng, lanes, limit=16)
            shift = rng.choice((4, 5))
        else:
            weights = random_weights(rng, lanes)
            shift = rng.choice((8, 9, 10))
        case.write_config(config, by_slot(weights), shift)
        shifts[config] = shift
    return shifts


def case_workload(lanes, rng):
    case = Case("workload", lanes, "sustained random traffic on both rx buses, beam switches "
                "and direction switches at symbol boundaries, forwarding turned off and on at "
                "boundaries, and an expected strobe at the second frame start")
    configs = [3, 10, 17, 40, 64, 99, 127, 5]
    workload_configs(case, rng, lanes, configs)

    # 5 long symbols of 14 periods and 55 of 10 give a frame of 620 periods
    case.timing(10, 14, 14, 60)
    frame_periods = 5 * 14 + 55 * 10

    plan = []
    for symbol in range(0, 60, 2):
        plan.append((0, symbol))
    for symbol in (0, 1, 2, 3):
        plan.append((1, symbol))
    states = []
    for index, (parity, symbol) in enumerate(plan):
        forward = 0 if index in (6, 7, 19) else 1
        if (parity, symbol) == (1, 3):
            forward = 0
        config = configs[index % len(configs)] if index % 9 else rng.choice(configs)
        direction = (index // 2) & 1 if index % 5 else index & 1
        states.append((config, direction, forward))
        case.push(make_command(symbol, config, direction, forward, parity=parity))

    first = 9
    second = first + 9 * frame_periods
    stream = idle_stream(second + 9 * 40)
    stream[first][0] = 1
    stream[second][0] = 1
    fill_beats(stream, first, 0, len(stream), lanes, rng)
    case.run(stream)

    applies = applied(case)
    assert len(applies) == len(plan), (len(applies), len(plan))
    assert all(entry[0] != "late" for entry in case.engine.log)
    forwarded = sum(1 for entry in case.engine.log if entry[0] == "forward")
    assert forwarded >= 400
    downlink = sum(1 for entry in case.engine.log if entry[0] == "forward" and entry[2] == DOWNLINK)
    assert 0 < downlink < forwarded

    check_status(case, case.status(), SATURATION, 1 | 2 | (states[-1][1] << 3))
    check_status(case, case.status(), 0)
    case.meta["strobe_cycles"] = f"{first} {second}"
    case.meta["frame_periods"] = frame_periods
    return case


def case_rounding(lanes, rng):
    case = Case("rounding", lanes, "exact .5 ties of both signs with even and odd quotients, and "
                "both saturation rails, at every shift 0 to 12, alternating downlink and uplink")
    fine_lanes = lanes - 2
    big_negative = lanes - 2
    big_positive = lanes - 1

    # lane k < fine_lanes sees 64 * x0 + x(1 + k); the last two lanes see every slot at full weight
    lane_weights = []
    for lane in range(lanes):
        weights = [(0, 0)] * 8
        if lane < fine_lanes:
            weights[0] = (64, 0)
            weights[1 + lane] = (1, 0)
        elif lane == big_negative:
            weights = [(-128, -128)] * 8
        else:
            weights = [(127, 127)] * 8
        lane_weights.append(weights)
    slot_words = by_slot(lane_weights)
    for shift in range(13):
        case.write_config(16 + shift, slot_words, shift)

    symbol_periods = 8
    case.timing(symbol_periods, symbol_periods, 8, 100)
    for shift in range(13):
        case.push(make_command(shift, 16 + shift, shift & 1, 1))
    case.push(make_command(13, 16, 0, 0))

    # samples per period: four tie periods, one rounding-neighbour period, three extremes
    def tie_period(shift, category, fine):
        half = 1 << (shift - 1) if shift else 0
        parts = []
        for part in range(2):
            if shift == 0:
                coarse = rng.randrange(-2048, 2048)
                fines = [rng.randrange(-2048, 2048) for _ in range(fine)]
            else:
                sign = -1 if (category + part) & 2 else 1
                magnitude = rng.randrange(0, 130000 // (2 * half) + 1)
                target = sign * (2 * magnitude + 1) * half
                coarse = max(-2048, min(2047, round(target / 64)))
                fines = []
                for lane in range(fine):
                    low = 64 * coarse - 2048
                    high = 64 * coarse + 2047
                    ties = [m for m in range((low // half - 1) // 2, (high // half + 1) // 2 + 1)
                            if low <= (2 * m + 1) * half <= high]
                    if not ties:
                        fines.append(rng.randrange(-2048, 2048))
                        continue
                    wanted = [m for m in ties if (m & 1) == ((category + lane + part) & 1)]
                    m = rng.choice(wanted or ties)
                    fines.append((2 * m + 1) * half - 64 * coarse)
            parts.append((coarse, fines))
        samples = [(parts[0][0], parts[1][0])]
        samples += [(parts[0][1][lane], parts[1][1][lane]) for lane in range(fine)]
        samples += [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
                    for _ in range(lanes - len(samples))]
        return samples

    def neighbour_period(shift, fine):
        samples = tie_period(shift, rng.randrange(4), fine)
        if shift:
            for lane in range(fine):
                i, q = samples[1 + lane]
                samples[1 + lane] = (max(-2048, min(2047, i + rng.choice((-1, 1)))),
                                     max(-2048, min(2047, q + rng.choice((-1, 1)))))
        return samples

    extremes = [[(-2048, 2047)] * lanes, [(2047, -2048)] * lanes, [(-2048, -2048)] * lanes]

    first = 12
    total_periods = 14 * symbol_periods + 4
    stream = idle_stream(first + 9 * total_periods)
    stream[first][0] = 1
    fill_beats(stream, first, 0, len(stream), lanes, rng)
    for shift in range(13):
        direction = shift & 1
        periods = [tie_period(shift, category, fine_lanes) for category in range(4)]
        periods.append(neighbour_period(shift, fine_lanes))
        periods += extremes
        for index, samples in enumerate(periods):
            start = first + 9 * (shift * symbol_periods + index)
            for slot, (i, q) in enumerate(samples):
                column = 2 if direction == DOWNLINK else 4
                stream[start + slot][column] = join_sample(i, q)
    case.run(stream)

    # coverage, from the accumulators of every forwarded period
    covered = set()
    for entry in case.engine.log:
        if entry[0] != "forward":
            continue
        start, direction, config = entry[1], entry[2], entry[3]
        shift = config - 16
        column = 2 if direction == DOWNLINK else 4
        samples = [stream[start + slot][column] for slot in range(lanes)]
        samples = [(((word >> 12) ^ 0x800) - 0x800, ((word & 0xFFF) ^ 0x800) - 0x800)
                   for word in samples]
        for lane in range(lanes):
            acc_i = acc_q = 0
            for slot in range(lanes):
                wi, wq = lane_weights[lane][slot]
                xi, xq = samples[slot]
                acc_i += xi * wi - xq * wq
                acc_q += xi * wq + xq * wi
            for acc in (acc_i, acc_q):
                rounded = round_half_even(acc, shift)
                if shift and acc % (1 << shift) == 1 << (shift - 1):
                    quotient = acc >> shift
                    covered.add((shift, "tie", acc > 0, quotient & 1))
                if saturate(rounded) != rounded:
                    covered.add((shift, "saturate", rounded > 0))
    for shift in range(13):
        if shift:
            for positive in (False, True):
                for odd in (0, 1):
                    assert (shift, "tie", positive, odd) in covered, (shift, positive, odd)
        if round_half_even(lanes * 524288, shift) > 2047:
            assert (shift, "saturate", True) in covered, shift
        if round_half_even(-lanes * 524160, shift) < -2048:
            assert (shift, "saturate", False) in covered, shift

    check_status(case, case.status(), SATURATION, 1)
    case.meta["strobe_cycle"] = first
    high = [shift for shift in range(13) if round_half_even(lanes * 524288, shift) > 2047]
    low = [shift for shift in range(13) if round_half_even(-lanes * 524160, shift) < -2048]
    case.meta["saturate_high_shifts"] = " ".join(map(str, high))
    case.meta["saturate_low_shifts"] = " ".join(map(str, low))
    case.meta["note"] = (f"the accumulator stays within {-lanes * 524160} and {lanes * 524288}, "
                         "so saturation is reachable only at the shifts listed")
    return case


def pattern_setup(case, rng, lanes):
    configs = [7, 33, 70]
    workload_configs(case, rng, lanes, configs)
    case.timing(8, 8, 8, 100)
    return configs


def case_pattern_ignored(lanes, rng):
    case = Case("pattern_ignored", lanes, "missing beats where no check applies (bus not read, "
                "muted strobe period, forwarding off, before lock) and extra beats before lock; "
                "status shows no pattern error")
    configs = pattern_setup(case, rng, lanes)
    for symbol, config, direction, forward in ((0, 7, 0, 1), (1, 33, 1, 1), (2, 70, 0, 0),
                                               (3, 7, 1, 1), (4, 33, 0, 0)):
        case.push(make_command(symbol, config, direction, forward))
    first = 40
    stream = idle_stream(first + 9 * 8 * 5 + 20)
    stream[first][0] = 1
    fill_beats(stream, first, 0, len(stream), lanes, rng)

    def beat(symbol, period, slot):
        return first + 9 * (8 * symbol + period) + slot

    # before lock: gaps and beats at the idle phases
    for cycle in range(0, first):
        stream[cycle][1] = stream[cycle][3] = 1
    for cycle in (3, 4, 20):
        stream[cycle][1] = stream[cycle][3] = 0
    # muted period of the first strobe
    stream[beat(0, 0, 2)][1] = 0
    stream[beat(0, 0, 5)][3] = 0
    # downlink: the access bus is not read
    stream[beat(0, 3, 0)][3] = 0
    stream[beat(0, 4, lanes - 1)][3] = 0
    # uplink: the donor bus is not read
    stream[beat(1, 2, 1)][1] = 0
    # forwarding off
    stream[beat(2, 5, 3)][1] = 0
    stream[beat(2, 6, 4)][3] = 0
    # after the last forwarded symbol
    stream[beat(4, 1, 0)][1] = stream[beat(4, 1, 0)][3] = 0
    case.run(stream)
    check_status(case, case.status(), SATURATION, 1)
    return case


def case_pattern_donor(lanes, rng):
    case = Case("pattern_donor", lanes, "a missing donor beat in a forwarded downlink period, read "
                "as zero, and an extra donor beat at an idle phase; DONOR_PATTERN_ERROR only")
    pattern_setup(case, rng, lanes)
    for symbol, config, direction, forward in ((0, 33, 0, 1), (1, 7, 1, 0), (2, 70, 1, 1),
                                               (3, 7, 0, 0)):
        case.push(make_command(symbol, config, direction, forward))
    first = 17
    stream = idle_stream(first + 9 * 8 * 4 + 20)
    stream[first][0] = 1
    fill_beats(stream, first, 0, len(stream), lanes, rng)

    def beat(symbol, period, slot):
        return first + 9 * (8 * symbol + period) + slot

    stream[beat(0, 2, 3)][1] = 0
    stream[beat(0, 5, 0)][1] = 0
    stream[beat(0, 5, lanes - 1)][1] = 0
    stream[beat(1, 4, 8)][1] = 1
    stream[beat(1, 4, 8)][2] = 0xABCDEF
    case.run(stream)
    check_status(case, case.status(), DONOR_PATTERN_ERROR | SATURATION, 1)
    check_status(case, case.status(), 0, 1)
    return case


def case_pattern_access(lanes, rng):
    case = Case("pattern_access", lanes, "a missing access beat in a forwarded uplink period, read "
                "as zero, and an extra access beat at an idle phase; ACCESS_PATTERN_ERROR only")
    pattern_setup(case, rng, lanes)
    for symbol, config, direction, forward in ((0, 70, 1, 1), (1, 7, 0, 1), (2, 33, 1, 1),
                                               (3, 7, 1, 0)):
        case.push(make_command(symbol, config, direction, forward))
    first = 25
    stream = idle_stream(first + 9 * 8 * 4 + 20)
    stream[first][0] = 1
    fill_beats(stream, first, 0, len(stream), lanes, rng)

    def beat(symbol, period, slot):
        return first + 9 * (8 * symbol + period) + slot

    stream[beat(0, 3, 6)][3] = 0
    stream[beat(2, 1, 1)][3] = 0
    stream[beat(2, 7, 2)][3] = 0
    stream[beat(3, 2, 8)][3] = 1
    stream[beat(3, 2, 8)][4] = 0x123456
    case.run(stream)
    check_status(case, case.status(), ACCESS_PATTERN_ERROR | SATURATION, 1 | 8)
    check_status(case, case.status(), 0, 1 | 8)
    return case


def case_pattern_strobe(lanes, rng, beat_errors=False):
    if beat_errors:
        case = Case("pattern", lanes, "missing beats on both buses, read as zero where the "
                    "period reads the bus and ignored where it does not, extra beats on both "
                    "buses, and the strobe slips of pattern_strobe; status shows all three "
                    "sticky bits, then none")
    else:
        case = Case("pattern_strobe", lanes, "strobe slips: an off-phase strobe that cancels the "
                    "period it interrupts, an in-phase strobe at a symbol boundary of the wrong "
                    "symbol, and an in-phase strobe in mid-symbol; each mutes its own period and "
                    "restarts the frame with the other parity; STROBE_ERROR only")
    pattern_setup(case, rng, lanes)
    plan = [(0, 0, 7, 0, 1), (0, 1, 33, 1, 1),
            (1, 0, 70, 0, 1), (1, 1, 7, 1, 1),
            (0, 0, 33, 0, 1), (0, 1, 70, 1, 1),
            (1, 0, 7, 1, 1), (1, 2, 33, 0, 1), (1, 3, 7, 0, 0)]
    for parity, symbol, config, direction, forward in plan:
        case.push(make_command(symbol, config, direction, forward, parity=parity))

    first = 14
    second = first + 9 * (8 + 5) + 4
    third = second + 9 * 16
    fourth = third + 9 * (8 + 3)
    stream = idle_stream(fourth + 9 * 8 * 4 + 20)
    for cycle in (first, second, third, fourth):
        stream[cycle][0] = 1
    fill_beats(stream, first, 0, second, lanes, rng)
    fill_beats(stream, second, second, len(stream), lanes, rng)
    if beat_errors:
        def beat(anchor, symbol, period, slot):
            return anchor + 9 * (8 * symbol + period) + slot

        stream[beat(first, 0, 2, 1)][1] = 0
        stream[beat(first, 0, 3, 5)][3] = 0
        stream[beat(first, 1, 1, lanes - 1)][3] = 0
        stream[beat(first, 1, 2, 0)][1] = 0
        stream[beat(first, 1, 3, 8)][1:3] = [1, 0x7FF800]
        stream[beat(second, 0, 4, 8)][3:5] = [1, 0x000FFF]
    case.run(stream)

    strobes = [entry for entry in case.engine.log if entry[0] == "strobe"]
    assert [entry[2] for entry in strobes] == [False, True, False, False], strobes
    assert len(applied(case)) == len(plan)
    # the interrupted period leaves nothing on either tx bus
    interrupted = second - 4
    for cycle in range(interrupted + 16, interrupted + 16 + lanes):
        assert case.tx[cycle] == (0, 0, 0, 0)
    sticky = STROBE_ERROR | SATURATION
    if beat_errors:
        sticky |= DONOR_PATTERN_ERROR | ACCESS_PATTERN_ERROR
    check_status(case, case.status(), sticky, 1 | 2)
    check_status(case, case.status(), 0, 1 | 2)
    case.meta["strobe_cycles"] = f"{first} {second} {third} {fourth}"
    case.meta["cancelled_period_start"] = interrupted
    return case


def case_rewrite(lanes, rng):
    case = Case("rewrite", lanes, "codebook words and a shift written twice, the second value "
                "with fewer one bits, so a memory that ORs a write into the old word fails")
    config = 45
    dense = [[(-1, -1)] * 8 for _ in range(8)]
    case.write_config(config, dense, 12)
    sparse = []
    for slot in range(8):
        weights = []
        for lane in range(8):
            choice = rng.randrange(4)
            if choice == 0:
                weights.append((-128, 1))
            elif choice == 1:
                weights.append((64, -128))
            elif choice == 2:
                weights.append((0, 2))
            else:
                weights.append((rng.choice((1, 4, 16, 32)), rng.choice((-128, 0, 8))))
        sparse.append(weights)
    case.write_config(config, sparse, 4)
    other = 46
    case.write_config(other, by_slot(random_weights(rng, lanes)), 9)
    case.write_config(other, by_slot(random_weights(rng, lanes, limit=64)), 8)

    case.timing(8, 8, 8, 100)
    for symbol, cfg, direction, forward in ((0, config, 0, 1), (1, config, 1, 1),
                                            (2, other, 0, 1), (3, config, 0, 0)):
        case.push(make_command(symbol, cfg, direction, forward))
    first = 20
    stream = idle_stream(first + 9 * 8 * 4 + 20)
    stream[first][0] = 1
    fill_beats(stream, first, 0, len(stream), lanes, rng)
    case.run(stream)
    check_status(case, case.status(), SATURATION, 1)
    return case


def case_lock(lanes, rng, offset):
    case = Case(f"lock_{offset}", lanes, f"rx pattern running before the first strobe, which "
                f"comes {9 + offset} cycles into the stream, so the stream starts at pattern "
                f"phase {(9 - offset) % 9}; forwarding from the strobe's symbol with clean status")
    configs = [11, 90]
    workload_configs(case, rng, lanes, configs)
    case.timing(8, 8, 8, 100)
    for symbol, config, direction, forward in ((0, 11, 0, 1), (1, 90, 1, 1), (2, 11, 0, 0)):
        case.push(make_command(symbol, config, direction, forward))
    first = 9 + offset
    stream = idle_stream(first + 9 * 8 * 3 + 30)
    stream[first][0] = 1
    fill_beats(stream, first, 0, len(stream), lanes, rng)
    case.run(stream)
    forwarded = [entry for entry in case.engine.log if entry[0] == "forward"]
    assert forwarded[0][1] == first + 9
    check_status(case, case.status(), SATURATION, 1)
    case.meta["strobe_cycle"] = first
    case.meta["pattern_phase_at_cycle_0"] = (9 - offset) % 9
    case.meta["note"] = ("the case format has no compute reset, so each of the nine offsets is a "
                         "case of its own, lock_0 to lock_8")
    return case


def case_ssb(lanes, rng, pss_gain_db=0.0):
    case = Case("ssb", lanes, "SSB detection on a synthesized donor carrier with its SSB 17.28 MHz "
                "off the carrier centre (FFT bin 144, N_ID2 1): a window on index 5 over the PSS "
                "of symbol 1, a window command while that window is open, and a second window "
                "on index 5 over a PSS 4 dB weaker in symbol 3; averages read, then cleared")
    config = 21
    case.write_config(config, by_slot(random_weights(rng, lanes)), 9)

    # Symbol 0 is cut to 40 periods to keep the case short. Symbols 1 to 4 keep their
    # 1096 periods and line up with the synthesized carrier's symbols.
    case.timing(1096, 40, 56, 1120)
    nid2 = 1
    alpha = 2
    ssb_bin = 144
    case.reg_write(SSB_CONTROL, 1 | 0 << 4 | 1 << 8 | nid2 << 12 | alpha << 16)
    case.reg_write(SSB_OFFSET, ssb_bin * 65536 // pss.FFT_SIZE)

    for symbol, direction, forward, ssb, index in ((0, 0, 1, 0, 0), (1, 0, 1, 1, 5),
                                                  (2, 1, 1, 1, 20), (3, 0, 1, 1, 5),
                                                  (4, 1, 0, 0, 0)):
        case.push(make_command(symbol, config, direction, forward, ssb, index))

    # carrier sample n + 1120 in period n, so that symbol 1 starts at period 40
    shift = pss.symbol_length(0) - 40
    total = 40 + 4 * 1096 + 4
    symbols = 6
    seed = rng.randrange(1 << 30)
    first_ssb = pss.donor_waveform(symbols, 1, nid2, ssb_bin=ssb_bin, ssb_gain_db=pss_gain_db,
                                   seed=seed)
    second_ssb = pss.donor_waveform(symbols, 3, nid2, ssb_bin=ssb_bin,
                                    ssb_gain_db=pss_gain_db - 4.0, seed=seed + 1)
    split = pss.symbol_starts(symbols)[3]
    signal = np.concatenate([first_ssb[:split], second_ssb[split:]])[shift:shift + total]
    streams = pss.two_polarizations(signal, snr_db=10.0, seed=seed + 2)
    scale = 2048 * 10 ** (-15.0 / 20) / np.sqrt(np.mean(np.abs(streams[0]) ** 2) / 2)
    polarizations = []
    for stream in streams:
        i = np.clip(np.round(stream.real * scale), -2048, 2047).astype(np.int64)
        q = np.clip(np.round(stream.imag * scale), -2048, 2047).astype(np.int64)
        polarizations.append((i, q))

    first = 11
    stream = idle_stream(first + 9 * total + 20)
    stream[first][0] = 1
    fill_beats(stream, first, 0, len(stream), lanes, rng)
    for period in range(total):
        for slot, (i, q) in enumerate(polarizations):
            stream[first + 9 * period + slot][2] = join_sample(int(i[period]), int(q[period]))
    case.run(stream)

    updates = case.engine.ssb.updates
    assert [index for index, _ in updates] == [5, 5], updates
    case.meta["strobe_cycle"] = first
    case.meta["carrier_offset"] = f"period n carries sample n + {shift} of the synthesized carrier"
    case.meta["ssb_updates"] = " ".join(f"{index}:{value}" for index, value in updates)

    for index in (5, 20, 9, 0):
        case.send(case.packet(SSB_READ, index), 0)
    check_status(case, case.status(), SSB_WINDOW_OVERLAP | SATURATION, 1 | 8)
    case.reg_write(SSB_CLEAR, 0)
    case.send(case.packet(SSB_READ, 5), 0)
    return case


def case_ssb_indices(lanes, rng):
    case = Case("ssb_indices", lanes, "SSB windows on noise: one on index 5 while the history is "
                "still filling, so its peak is 0, then windows on indices 15, 40, 15 again, 63 "
                "and 0; every index read before and after the stream, then cleared; every "
                "eighth symbol is 4 periods longer, so symbols also start at decimation phase 4")
    config = 9
    case.write_config(config, by_slot(random_weights(rng, lanes, limit=32)), 8)

    # Symbols 0, 8, 16 and 24 are long, with 68 periods, and the others have 64. Decimation
    # follows the frame start alone, so it must run on across symbol starts at phase 4.
    # The history holds 131 samples from period 1,048 on, in symbol 16.
    symbol_periods = 64
    long_periods = 68
    case.timing(symbol_periods, long_periods, 8, 2000)
    alpha = 3
    case.reg_write(SSB_CONTROL, 1 | 3 << 4 | 6 << 8 | 2 << 12 | alpha << 16)
    case.reg_write(SSB_OFFSET, 0xF6C0)
    for index in range(64):
        case.send(case.packet(SSB_READ, index), 0)

    windows = [(8, 5), (18, 15), (20, 40), (22, 15), (24, 63), (26, 0)]
    case.push(make_command(0, config, 0, 1))
    for symbol, index in windows:
        case.push(make_command(symbol, config, symbol & 1, 1, 1, index))
    case.push(make_command(28, config, 0, 0))

    # Two donor streams carry small noise, so that no power saturates.
    first = 13
    total = 25 * symbol_periods + 4 * long_periods + 4
    stream = idle_stream(first + 9 * total + 20)
    stream[first][0] = 1
    fill_beats(stream, first, 0, len(stream), lanes, rng)
    for period in range(total):
        for slot in (3, 6):
            i = rng.randrange(-300, 300)
            q = rng.randrange(-300, 300)
            stream[first + 9 * period + slot][2] = join_sample(i, q)
    case.run(stream)

    updates = case.engine.ssb.updates
    assert [index for index, _ in updates] == [index for _, index in windows], updates
    assert updates[0][1] == 0, updates
    assert all(0 < value < (1 << 21) - 1 for _, value in updates[1:]), updates
    case.meta["strobe_cycle"] = first
    case.meta["ssb_updates"] = " ".join(f"{index}:{value}" for index, value in updates)

    for index in range(64):
        case.send(case.packet(SSB_READ, index), 0)
    check_status(case, case.status(), 0, 1)
    case.reg_write(SSB_CLEAR, 0)
    for index in (15, 5, 15):
        case.send(case.packet(SSB_READ, index), 0)
    return case


def case_scheduler(lanes, rng):
    case = Case("scheduler", lanes, "late, applied and waiting commands: a late head dropped at the "
                "first strobe ahead of a command for symbol 0, late commands swept during a symbol "
                "ahead of an applied one, a command waiting most of a frame, and commands of the next "
                "frame parity applied after a frame start with no strobe")
    configs = [12, 77, 120]
    workload_configs(case, rng, lanes, configs)
    frame = 40
    case.timing(8, 8, 8, frame)
    plan = [
        (1, 39, 12, 0, 1, "late at the strobe"),
        (0, 0, 12, 0, 1, "examined after the late head at the strobe, applied from period 1 of symbol 0"),
        (0, 1, 12, 1, 1, "applied at symbol 1"),
        (0, 3, 77, 0, 1, "waits at symbol 2, applied at symbol 3"),
        (0, 3, 120, 1, 1, "same time again, swept during symbol 3"),
        (0, 2, 77, 1, 1, "swept during symbol 3"),
        (0, 4, 120, 0, 1, "applied at symbol 4"),
        (0, 39, 12, 1, 1, "waits until symbol 39"),
        (1, 0, 77, 0, 1, "applied at the frame start"),
        (1, 1, 77, 0, 0, "applied at symbol 1 of the next frame"),
    ]
    for parity, symbol, config, direction, forward, _ in plan:
        case.push(make_command(symbol, config, direction, forward, parity=parity))

    first = 10
    periods = frame * 8 + 16 + 3
    stream = idle_stream(first + 9 * periods + 10)
    stream[first][0] = 1
    fill_beats(stream, first, 0, len(stream), lanes, rng)
    case.run(stream)

    events = [(entry[0], entry[2], entry[3], entry[4]) for entry in case.engine.log
              if entry[0] in ("apply", "late")]
    expected = [("late", 0, 0, 0), ("apply", 0, 0, 1), ("apply", 0, 1, 2), ("apply", 0, 3, 3),
                ("late", 0, 3, 4), ("late", 0, 3, 5), ("apply", 0, 4, 6), ("apply", 0, 39, 7),
                ("apply", 1, 0, 8), ("apply", 1, 1, 9)]
    words = [make_command(symbol, config, direction, forward, parity=parity)
             for parity, symbol, config, direction, forward, _ in plan]
    assert events == [(kind, parity, symbol, words[index])
                      for kind, parity, symbol, index in expected], events
    check_status(case, case.status(), COMMAND_LATE | SATURATION, 1 | 2)
    check_status(case, case.status(), 0, 1 | 2)
    case.meta["strobe_cycle"] = first
    case.meta["commands"] = "; ".join(f"p{parity} s{symbol}: {note}"
                                      for parity, symbol, _, _, _, note in plan)
    return case


def case_upper_lanes(lanes, rng):
    case = Case("upper_lanes", lanes, "codebook writes of four data words with random bits in every "
                "lane field, also in the lanes at and above LANES, which the engine drops; rows with "
                "j at and above LANES, which no period reads, written after the rows read, before "
                "them, and while locked; words rewritten in the dropped lanes alone; codebook writes "
                "of three and five data words refused; the ID register's lane count read before and "
                "after the stream")

    def random_word():
        word = rng.randrange(1 << 128)
        # every lane field nonzero, so that a dropped lane that reached a kept one would show
        for lane in range(8):
            if (word >> (16 * lane)) & 0xFFFF == 0:
                word |= 0x8001 << (16 * lane)
        return word

    def write_rows(config, rows):
        for row in rows:
            case.codebook_write(8 * config + row, random_word())

    read_rows = list(range(lanes))
    unread_rows = list(range(lanes, 8))
    case.reg_read(ID)

    # unread rows after the rows read
    after = 52
    write_rows(after, read_rows)
    write_rows(after, unread_rows)
    case.send(case.packet(SHIFT_WRITE, after, [9]), 0)

    # unread rows before the rows read
    before = 53
    write_rows(before, unread_rows)
    write_rows(before, read_rows)
    case.send(case.packet(SHIFT_WRITE, before, [10]), 0)

    # every row, then the rows read again with only their dropped lanes changed
    dropped = 116
    write_rows(dropped, range(8))
    kept_bits = (1 << (16 * lanes)) - 1
    for row in read_rows:
        word = case.engine.codebook[8 * dropped + row]
        case.codebook_write(8 * dropped + row, word | (random_word() & ~kept_bits))
    case.send(case.packet(SHIFT_WRITE, dropped, [9]), 0)

    # a host that sends a 96-bit word as three data words is refused, as by larches_bfe
    case.send(case.packet(CODEBOOK_WRITE, 8 * after, [1, 2, 3]), 2)
    case.send(case.packet(CODEBOOK_WRITE, 8 * after, [1, 2, 3], length=4), 2)
    case.send(case.packet(CODEBOOK_WRITE, 8 * after + 7, [1, 2, 3, 4, 5], length=4), 2)

    case.timing(8, 8, 8, 100)
    for symbol, config, direction in ((0, after, 0), (1, before, 1), (2, dropped, 0), (3, after, 1)):
        case.push(make_command(symbol, config, direction, 1))
    case.push(make_command(4, after, 0, 0))
    first = 15
    stream = idle_stream(first + 9 * 8 * 5 + 20)
    stream[first][0] = 1
    fill_beats(stream, first, 0, len(stream), lanes, rng)
    case.run(stream)
    forwarded = [entry[3] for entry in case.engine.log if entry[0] == "forward"]
    assert sorted(set(forwarded)) == [after, before, dropped], forwarded

    # unread rows written while locked, answered as any other write
    case.status()
    write_rows(after, unread_rows)
    write_rows(0, unread_rows)
    write_rows(127, unread_rows)
    case.reg_read(ID)
    case.meta["strobe_cycle"] = first
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    builders = {
        "control": case_control,
        "workload": case_workload,
        "rounding": case_rounding,
        "pattern": lambda lanes, rng: case_pattern_strobe(lanes, rng, beat_errors=True),
        "pattern_ignored": case_pattern_ignored,
        "pattern_donor": case_pattern_donor,
        "pattern_access": case_pattern_access,
        "pattern_strobe": case_pattern_strobe,
        "rewrite": case_rewrite,
        "ssb": case_ssb,
        "ssb_indices": case_ssb_indices,
        "scheduler": case_scheduler,
    }
    for offset in range(9):
        builders[f"lock_{offset}"] = lambda lanes, rng, offset=offset: case_lock(lanes, rng, offset)
    if args.lanes < 8:
        builders["upper_lanes"] = case_upper_lanes

    names = args.cases or list(builders)
    unknown = [name for name in names if name not in builders]
    if unknown:
        parser.error(f"no case {', '.join(unknown)} at {args.lanes} lanes")
    for name in builders:
        if name not in names:
            continue
        seed = f"{args.seed}-{name}"
        case = builders[name](args.lanes, random.Random(seed))
        case.write(os.path.normpath(args.out), seed)
        print(f"{name}: {len(case.rx)} cycles, {len(case.pre)} pre and {len(case.post)} post requests")


if __name__ == "__main__":
    main()
