"""Bit-exact reference model of the Larches-BFE engine.

The sample ports are modelled cycle by cycle and the control port request by
request. A request is applied between two cycles, so the model says nothing
about how long the control link takes. A status read applied after the step of
cycle C returns what a status capture in cycle C returns.
"""

from collections import deque

from ssb_fixed import SsbDetector

PHASES = 9
LATENCY = 16

# opcodes
REG_WRITE = 0x1
REG_READ = 0x2
CODEBOOK_WRITE = 0x3
SHIFT_WRITE = 0x4
COMMAND_PUSH = 0x5
SSB_READ = 0x6
STATUS_READ = 0x7

OPCODE_LENGTH = {
    REG_WRITE: 1,
    REG_READ: 0,
    CODEBOOK_WRITE: 4,
    SHIFT_WRITE: 1,
    COMMAND_PUSH: 1,
    SSB_READ: 0,
    STATUS_READ: 0,
}

# response codes
OK = 0
BAD_OPCODE = 1
BAD_LENGTH = 2
BAD_ADDRESS = 3
BAD_VALUE = 4
QUEUE_FULL = 5
ABORTED = 6

# registers
ID = 0x000
SYM_PERIODS = 0x001
SYM_LONG_PERIODS = 0x002
HALF_SUBFRAME_SYMS = 0x003
FRAME_SYMS = 0x004
SSB_CONTROL = 0x005
SSB_OFFSET = 0x006
SSB_CLEAR = 0x007
TIME = 0x008

REGISTER_DEFAULTS = {
    SYM_PERIODS: 1096,
    SYM_LONG_PERIODS: 1160,
    HALF_SUBFRAME_SYMS: 56,
    FRAME_SYMS: 1120,
    SSB_CONTROL: 0x0000_0100,
    SSB_OFFSET: 0,
}

REGISTER_MASKS = {
    SYM_PERIODS: 0x7FF,
    SYM_LONG_PERIODS: 0x7FF,
    HALF_SUBFRAME_SYMS: 0x7F,
    FRAME_SYMS: 0x7FF,
    SSB_CONTROL: 0x000F_3771,
    SSB_OFFSET: 0xFFFF,
}

# status word
LOCKED = 1 << 0
FRAME_PARITY = 1 << 1
FORWARDING = 1 << 2
DIRECTION = 1 << 3
SSB_WINDOW_OPEN = 1 << 4
STROBE_ERROR = 1 << 8
DONOR_PATTERN_ERROR = 1 << 9
ACCESS_PATTERN_ERROR = 1 << 10
COMMAND_LATE = 1 << 11
SSB_WINDOW_OVERLAP = 1 << 12
SATURATION = 1 << 13

QUEUE_DEPTH = 64
DOWNLINK = 0
UPLINK = 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_sample(word):
    return signed(word >> 12, 12), signed(word, 12)


def join_sample(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def round_half_even(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half:
        return quotient + 1
    if remainder == half:
        return quotient + (quotient & 1)
    return quotient


def saturate(value, bits=12):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def clamped(value, shift):
    """True when saturation changes the rounded part, that is when it leaves the 12-bit range."""
    rounded = round_half_even(value, shift)
    return saturate(rounded) != rounded


def lane_sums(samples, weights):
    """One lane's accumulator pair, before rounding."""
    acc_i = 0
    acc_q = 0
    for (xi, xq), (wi, wq) in zip(samples, weights):
        acc_i += xi * wi - xq * wq
        acc_q += xi * wq + xq * wi
    assert -(1 << 23) <= acc_i < (1 << 23) and -(1 << 23) <= acc_q < (1 << 23)
    return acc_i, acc_q


def lane_output(samples, weights, shift):
    """One lane's output part pair from LANES samples and their weights."""
    acc_i, acc_q = lane_sums(samples, weights)
    return (saturate(round_half_even(acc_i, shift)),
            saturate(round_half_even(acc_q, shift)))


def make_command(symbol, config=0, direction=0, forward=1, ssb=0, ssb_index=0, parity=0):
    return (symbol | config << 11 | direction << 18 | forward << 19
            | ssb << 20 | ssb_index << 21 | parity << 27)


class Command:
    def __init__(self, word):
        self.word = word
        self.symbol = word & 0x7FF
        self.config = (word >> 11) & 0x7F
        self.direction = (word >> 18) & 1
        self.forward = (word >> 19) & 1
        self.ssb = (word >> 20) & 1
        self.ssb_index = (word >> 21) & 0x3F
        self.parity = (word >> 27) & 1


class Period:
    def __init__(self, engine, start, muted, frame_start, symbol_start):
        self.start = start
        self.config = engine.config
        self.direction = engine.direction
        self.valid = engine.forward == 1 and not muted
        self.shift = engine.shift_table[engine.config] if self.valid else None
        self.frame_start = frame_start
        self.symbol_start = symbol_start
        self.open_index = None
        self.words = None
        if self.valid:
            self.words = [engine.codebook[8 * self.config + slot] for slot in range(engine.lanes)]
        self.donor = [(0, 0)] * engine.lanes
        self.access = [(0, 0)] * engine.lanes

        control = engine.registers[SSB_CONTROL]
        self.ssb_registers = {
            "enable": control & 1,
            "pol0": (control >> 4) & 7,
            "pol1": (control >> 8) & 7,
            "nid2": (control >> 12) & 3,
            "alpha": (control >> 16) & 15,
            "offset": engine.registers[SSB_OFFSET],
        }


class Engine:
    def __init__(self, lanes=8, revision=2):
        if lanes not in (6, 8):
            raise ValueError(f"{lanes} lanes; the supported lane counts are 6 and 8")
        self.lanes = lanes
        self.revision = revision
        self.stored_bits = (1 << (16 * lanes)) - 1

        # configuration storage, kept through both resets and unknown at power-up
        self.codebook = [None] * 1024
        self.shift_table = [None] * 128
        self.ssb = SsbDetector()

        self.cycle = 0
        self.log = []
        self.compute_reset()

    # resets

    def compute_reset(self):
        self.registers = dict(REGISTER_DEFAULTS)
        self.sticky = 0
        self.ssb_overlap_seen = 0

        self.locked = False
        self.phase = 0
        self.period_count = 0
        self.symbol = 0
        self.parity = 0
        self.symbol_length = 0
        self.boundary = None

        self.queue = deque()
        self.sweep_next = 0
        self.examination = None
        self.staged = None
        self.config = 0
        self.direction = DOWNLINK
        self.forward = 0
        self.pending_open = None

        self.period = None
        self.tx = {}
        self.codebook_writes = []
        self.shift_writes = []
        self.ssb.compute_reset()

    def fabric_reset(self):
        pass

    # timebase

    def _following(self):
        """Symbol, parity, frame start and long flag of the coming boundary, from FRAME_SYMS and
        HALF_SUBFRAME_SYMS as they are now."""
        symbol = self.symbol + 1
        parity = self.parity
        wrap = symbol >= self.registers[FRAME_SYMS]
        if wrap:
            symbol = 0
            parity ^= 1
        half = self.registers[HALF_SUBFRAME_SYMS]
        long_symbol = symbol % half == 0 if half else symbol == 0
        return symbol, parity, wrap, long_symbol

    def _advance(self):
        """Counters of a locked timebase for the next cycle, with no strobe. A boundary takes the
        symbol, wrap and long flag of its evaluation, and the symbol lengths as they are now."""
        phase = self.phase + 1
        period_count = self.period_count
        symbol = self.symbol
        parity = self.parity
        symbol_length = self.symbol_length
        symbol_start = False
        frame_start = False
        if phase == PHASES:
            phase = 0
            period_count += 1
            if period_count >= symbol_length:
                period_count = 0
                symbol_start = True
                # Only a strobe's symbol 0 with SYM_LONG_PERIODS below 2 ends unevaluated, and its
                # timing is not defined.
                symbol, parity, frame_start, long_symbol = self.boundary or self._following()
                symbol_length = self.registers[SYM_LONG_PERIODS if long_symbol else SYM_PERIODS]
        return phase, period_count, symbol, parity, symbol_length, symbol_start, frame_start

    # scheduler

    def _judge(self, symbol, parity):
        """Verdict on the head for the boundary of symbol, popping it when it is due or late."""
        frame = self.registers[FRAME_SYMS]
        modulus = 2 * frame if frame else 1
        command = self.queue[0]
        delta = ((parity * frame + symbol) - (command.parity * frame + command.symbol)) % modulus
        if delta == 0:
            verdict = "apply"
        elif delta <= frame:
            verdict = "late"
            self.sticky |= COMMAND_LATE
        else:
            return "wait", command
        self.queue.popleft()
        self.log.append((verdict, self.cycle, parity, symbol, command.word))
        return verdict, command

    def _apply(self, command):
        self.config = command.config
        self.direction = command.direction
        self.forward = command.forward
        if command.ssb:
            self.pending_open = command.ssb_index

    def _evaluate(self, symbol, parity):
        """A natural boundary, examined all at once."""
        while self.queue:
            verdict, command = self._judge(symbol, parity)
            if verdict == "apply":
                self._apply(command)
            if verdict != "late":
                return

    def _examine(self):
        """One decision of a restarted frame's examination, which takes two cycles a command."""
        if self.examination is None or self.cycle < self.examination[1]:
            return
        parity = self.examination[0]
        verdict, command = self._judge(0, parity)
        if verdict == "late" and self.queue:
            self.examination = (parity, self.cycle + 2)
            return
        if verdict == "apply":
            self.staged = (command, self.cycle)
        self.examination = None
        self.sweep_next = max(self.sweep_next, self.cycle + 2)

    def _commit(self, cycle):
        """State of a restarted frame's command, if it was applied before cycle."""
        if self.staged is not None and self.staged[1] < cycle:
            self._apply(self.staged[0])
            self.staged = None

    def _sweep(self):
        """Drop a head at or before the current symbol, at most one every two cycles, and none
        while a restarted frame is examined."""
        if not self.locked or not self.queue or self.examination or self.cycle < self.sweep_next:
            return
        frame = self.registers[FRAME_SYMS]
        modulus = 2 * frame if frame else 1
        time_current = (self.parity * frame + self.symbol) % modulus
        command = self.queue[0]
        behind = (time_current - (command.parity * frame + command.symbol)) % modulus
        if command.symbol >= frame or behind < frame:
            self.queue.popleft()
            self.sticky |= COMMAND_LATE
            self.log.append(("late", self.cycle, self.parity, self.symbol, command.word))
            self.sweep_next = self.cycle + 2

    # datapath

    def _weights(self, period, slot):
        word = period.words[slot]
        config = period.config
        if word is None:
            raise ValueError(f"configuration {config} slot {slot} read before it was written")
        weights = []
        for lane in range(self.lanes):
            part = (word >> (16 * lane)) & 0xFFFF
            weights.append((signed(part >> 8, 8), signed(part, 8)))
        return weights

    def _close_period(self, cancelled):
        period = self.period
        self.period = None
        if period is None:
            return
        if cancelled:
            self._ssb_period(period, cut=True)
            return
        if period.valid:
            if period.shift is None:
                raise ValueError(f"shift of configuration {period.config} read before it was written")
            samples = period.donor if period.direction == DOWNLINK else period.access
            slot_weights = [self._weights(period, slot) for slot in range(self.lanes)]
            for lane in range(self.lanes):
                weights = [slot_weights[slot][lane] for slot in range(self.lanes)]
                acc_i, acc_q = lane_sums(samples, weights)
                i = saturate(round_half_even(acc_i, period.shift))
                q = saturate(round_half_even(acc_q, period.shift))
                clamp = clamped(acc_i, period.shift) or clamped(acc_q, period.shift)
                bus = "access" if period.direction == DOWNLINK else "donor"
                self.tx[period.start + LATENCY + lane] = (bus, join_sample(i, q), clamp)
            self.log.append(("forward", period.start, period.direction, period.config))
        self._ssb_period(period)

    def _ssb_period(self, period, cut=False):
        donor = list(period.donor) + [(0, 0)] * (8 - self.lanes)
        self.ssb.step_period(period.ssb_registers, donor, period.frame_start,
                             period.symbol_start, period.open_index, cut=cut)
        if self.ssb.overlap_events != self.ssb_overlap_seen:
            self.ssb_overlap_seen = self.ssb.overlap_events
            self.sticky |= SSB_WINDOW_OVERLAP

    # sample ports

    def step(self, strobe, donor_valid, donor_data, access_valid, access_data):
        """One clk cycle: rx pins in, tx pins of the same cycle out."""
        period_start = False
        symbol_start = False
        frame_start = False
        muted = False
        cancel = False
        strobe_boundary = False

        self._examine()

        if self.locked:
            (self.phase, self.period_count, self.symbol, self.parity, self.symbol_length,
             symbol_start, frame_start) = self._advance()
            period_start = self.phase == 0

        # frame strobe
        if strobe:
            if not self.locked:
                self.locked = True
                self.parity = 0
                strobe_boundary = True
            elif not frame_start:
                self.sticky |= STROBE_ERROR
                cancel = self.phase != 0
                self.parity ^= 1
                strobe_boundary = True
            if strobe_boundary:
                self.log.append(("strobe", self.cycle, cancel))
                self.phase = 0
                self.period_count = 0
                self.symbol = 0
                self.symbol_length = self.registers[SYM_LONG_PERIODS]
                self.boundary = None
                period_start = True
                symbol_start = True
                frame_start = True
                muted = True

        # period start
        if period_start:
            # Codebook writes wait for a phase-0 address cycle, ahead of every read of the period.
            for address, word in self.codebook_writes:
                self.codebook[address] = word
            self.codebook_writes = []

            self._close_period(cancel)
            self.period = Period(self, self.cycle, muted, frame_start, symbol_start)
            if strobe_boundary:
                # The queue is examined for symbol 0 from the strobe on, and the first decision
                # comes two cycles later, the first strobe after reset included.
                self.examination = (self.parity, self.cycle + 2) if self.queue else None
            else:
                self.period.open_index = self.pending_open
                self.pending_open = None
                # The coming boundary is evaluated as the last period of its symbol begins, so a command
                # applied there stays applied when a strobe comes first. An examination of a restarted
                # frame still running is taken over here, and a command for symbol 0 is then late.
                if self.period_count + 1 >= self.symbol_length:
                    self.boundary = self._following()
                    self.examination = None
                    self._commit(self.cycle + 1)
                    self._evaluate(self.boundary[0], self.boundary[1])

        self._sweep()

        # A command applied in the last cycle is in the state from this one, so the period opened
        # in this cycle, which takes the state of the last, must not see it.
        self._commit(self.cycle)

        # rx beats
        if self.locked:
            if self.phase < self.lanes:
                period = self.period
                donor = split_sample(donor_data) if donor_valid else (0, 0)
                access = split_sample(access_data) if access_valid else (0, 0)
                period.donor[self.phase] = donor
                period.access[self.phase] = access
                if period.valid:
                    if period.direction == DOWNLINK and not donor_valid:
                        self.sticky |= DONOR_PATTERN_ERROR
                    if period.direction == UPLINK and not access_valid:
                        self.sticky |= ACCESS_PATTERN_ERROR
            else:
                if donor_valid:
                    self.sticky |= DONOR_PATTERN_ERROR
                if access_valid:
                    self.sticky |= ACCESS_PATTERN_ERROR

        # A shift written in the period's phase-0 cycle is seen from the next period.
        for config, shift in self.shift_writes:
            self.shift_table[config] = shift
        self.shift_writes = []

        # tx pins
        # A clamped sample sets SATURATION in the cycle in which it is on the pins, so a request
        # applied after this step sees it.
        out = self.tx.pop(self.cycle, None)
        self.cycle += 1
        if out is None:
            return 0, 0, 0, 0
        if out[2]:
            self.sticky |= SATURATION
        if out[0] == "donor":
            return 1, out[1], 0, 0
        return 0, 0, 1, out[1]

    def idle(self, cycles):
        for _ in range(cycles):
            self.step(0, 0, 0, 0, 0)

    # control port

    def status(self):
        word = self.sticky
        if self.locked:
            word |= LOCKED
        if self.parity:
            word |= FRAME_PARITY
        if self.forward:
            word |= FORWARDING
        if self.direction:
            word |= DIRECTION
        if self.ssb.window_open:
            word |= SSB_WINDOW_OPEN
        word |= len(self.queue) << 16
        return word

    def _read_register(self, address):
        if address == ID:
            return 0x4C42_0000 | self.revision << 8 | self.lanes
        if address == TIME:
            return self.symbol | self.parity << 11 | int(self.locked) << 12
        return self.registers[address]

    def request(self, words):
        """Apply one request packet and return its response packet."""
        header = words[0]
        opcode = header >> 28
        length = (header >> 24) & 0xF
        tag = (header >> 16) & 0xFF
        address = header & 0xFFFF
        data = [word & 0xFFFF_FFFF for word in words[1:]]

        code, reply = self._decode(opcode, length, address, data)
        response = [opcode << 28 | len(reply) << 24 | tag << 16 | code]
        return response + reply

    def _decode(self, opcode, length, address, data):
        if opcode not in OPCODE_LENGTH:
            return BAD_OPCODE, []
        if length != OPCODE_LENGTH[opcode] or len(data) != length:
            return BAD_LENGTH, []

        if opcode == REG_WRITE:
            if address == SSB_CLEAR:
                self.ssb.clear()
                return OK, []
            if address not in REGISTER_MASKS:
                return BAD_ADDRESS, []
            self.registers[address] = data[0] & REGISTER_MASKS[address]
            return OK, []

        if opcode == REG_READ:
            if address not in REGISTER_MASKS and address not in (ID, TIME):
                return BAD_ADDRESS, []
            return OK, [self._read_register(address)]

        if opcode == CODEBOOK_WRITE:
            if address >= 1024:
                return BAD_ADDRESS, []
            # Below eight lanes the upper lanes' bits are dropped, and rows j >= LANES are stored
            # but never read.
            word = (data[0] | data[1] << 32 | data[2] << 64 | data[3] << 96) & self.stored_bits
            if self.locked:
                self.codebook_writes.append((address, word))
            else:
                self.codebook[address] = word
            return OK, []

        if opcode == SHIFT_WRITE:
            if address >= 128:
                return BAD_ADDRESS, []
            if data[0] & 0xF > 12:
                return BAD_VALUE, []
            if self.locked:
                self.shift_writes.append((address, data[0] & 0xF))
            else:
                self.shift_table[address] = data[0] & 0xF
            return OK, []

        if opcode == COMMAND_PUSH:
            command = Command(data[0] & 0x0FFF_FFFF)
            if address != 0:
                return BAD_ADDRESS, []
            if command.symbol >= self.registers[FRAME_SYMS]:
                return BAD_VALUE, []
            if len(self.queue) >= QUEUE_DEPTH:
                return QUEUE_FULL, []
            self.queue.append(command)
            return OK, []

        if opcode == SSB_READ:
            if address >= 64:
                return BAD_ADDRESS, []
            loaded, average = self.ssb.read(address)
            return OK, [int(bool(loaded)) << 31 | (average & 0x1F_FFFF)]

        if address != 0:
            return BAD_ADDRESS, []
        word = self.status()
        self.sticky &= ~word
        return OK, [word]
