"""Bit-exact fixed-point model of the SSB detector, one call a sample period."""

import math

import pss

NCO_TABLE = [round(511 * math.sin(2 * math.pi * (k + 0.5) / 256)) for k in range(256)]
CIC_BITS = 22
CIC_MASK = (1 << CIC_BITS) - 1
HISTORY_SHIFT = 8
DECIMATION_PHASE = 5
POWER_DELAY = 14
POWER_MAX = (1 << 21) - 1
FILL_VALID = 131
AVERAGE_MASK = (1 << 21) - 1
REPLICAS = [pss.replica_table(nid2) for nid2 in range(3)] + [([0] * 128, [0] * 128)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def mix(i, q, phase):
    """Shift one sample down by the NCO phase (16 bits); 13-bit result."""
    address = phase >> 8
    sine = NCO_TABLE[address]
    cosine = NCO_TABLE[(address + 64) % 256]
    return (i * cosine + q * sine + 256) >> 9, (q * cosine - i * sine + 256) >> 9


def correlate(history, nid2):
    """Complex correlation of 128 samples (oldest first) with the replica."""
    replica_i, replica_q = REPLICAS[nid2]
    real = 0
    imag = 0
    for (xi, xq), ri, rq in zip(history, replica_i, replica_q):
        real += xi * int(ri) + xq * int(rq)
        imag += xq * int(ri) - xi * int(rq)
    return real, imag


def power(correlations):
    """Sum of squares of |C| >> 4 over both polarizations, >> 8, saturated to 21 bits."""
    total = 0
    for real, imag in correlations:
        total += (abs(real) >> 4) ** 2 + (abs(imag) >> 4) ** 2
    return min(total >> 8, POWER_MAX)


class SsbDetector:
    """State of bfe_ssb between two period starts.

    step_period() is called once a period, after its last cycle, with the
    register values sampled at the period's first cycle. It carries out what
    the RTL does at that period's start, then takes in the period's samples.
    """

    def __init__(self):
        self.averages = [None] * 64
        self.compute_reset()

    def compute_reset(self):
        self.loaded = [False] * 64
        self.window_open = False
        self.window_index = 0
        self.window_symbols = 0
        self.peak = 0
        self.overlap_events = 0
        self.running = False
        self.decimation_phase = 0
        self.updates = []
        self.flush()

    def flush(self):
        self.nco_phase = 0
        self.integrators = [[0, 0, 0] for _ in range(4)]
        self.combs = [[0, 0, 0] for _ in range(4)]
        self.history = []
        self.written = 0
        self.captured = None
        self.pending_powers = []

    def clear(self):
        self.loaded = [False] * 64

    def read(self, index):
        if not self.loaded[index]:
            return False, 0
        return True, self.averages[index]

    def step_period(self, regs, donor, frame_start, symbol_start, open_index, cut=False):
        """Advance by one period.

        regs: enable, pol0, pol1, nid2, alpha, offset as sampled at the
        period's first cycle. donor: the 8 (i, q) samples of the period as
        read, (0, 0) for a missing beat or a slot at or above LANES.
        open_index: SSB index of a window command whose state is in force
        from this period, or None. cut: a strobe ended this period early.
        """
        self.decimation_phase = 0 if frame_start else (self.decimation_phase + 1) % 8
        if not regs["enable"]:
            self.running = False
            self.window_open = False
            return
        first = not self.running
        self.running = True

        if first:
            self.flush()
        else:
            self._deliver_powers()
            if self.captured is not None:
                if self.captured["cut"]:
                    self.flush()
                else:
                    self._process(self.captured, regs)

        if self.window_open and symbol_start:
            self.window_symbols += 1
            if self.window_symbols == 2:
                self._update_average(self.window_index, self.peak, regs["alpha"])
                self.window_open = False
        if open_index is not None and not first:
            if self.window_open:
                self.overlap_events += 1
            else:
                self.window_open = True
                self.window_index = open_index
                self.window_symbols = 0
                self.peak = 0

        samples = []
        for stream in (regs["pol0"], regs["pol1"]):
            i, q = donor[stream]
            samples.append((int(i), int(q)))
        self.captured = {
            "samples": samples,
            "phase": self.decimation_phase,
            "cut": cut,
        }

    def _deliver_powers(self):
        remaining = []
        for count, value in self.pending_powers:
            if count == 1:
                if self.window_open:
                    self.peak = max(self.peak, value)
            else:
                remaining.append((count - 1, value))
        self.pending_powers = remaining

    def _process(self, captured, regs):
        streams = []
        for i, q in captured["samples"]:
            streams.extend(mix(i, q, self.nco_phase))
        self.nco_phase = (self.nco_phase + regs["offset"]) & 0xFFFF

        outputs = []
        for stream, x in enumerate(streams):
            first, second, third = self.integrators[stream]
            outputs.append(third)
            self.integrators[stream] = [(first + x) & CIC_MASK, (second + first) & CIC_MASK,
                                        (third + second) & CIC_MASK]
        if captured["phase"] != DECIMATION_PHASE:
            return

        sample = []
        for stream, value in enumerate(outputs):
            delays = self.combs[stream]
            difference = value
            for stage in range(3):
                delayed = delays[stage]
                delays[stage] = difference
                difference = (difference - delayed) & CIC_MASK
            sample.append(signed(difference, CIC_BITS) >> HISTORY_SHIFT)
        self.history.append(((sample[0], sample[1]), (sample[2], sample[3])))
        if len(self.history) > pss.REPLICA_LENGTH:
            self.history.pop(0)
        self.written = min(self.written + 1, FILL_VALID)

        # The first three outputs after a flush depend on the comb delays'
        # old contents, so a power needs 131 outputs since the flush.
        value = 0
        if self.written == FILL_VALID:
            correlations = [correlate([h[pol] for h in self.history], regs["nid2"]) for pol in range(2)]
            value = power(correlations)
        self.pending_powers.append((POWER_DELAY, value))

    def _update_average(self, index, peak, alpha):
        if self.loaded[index]:
            average = self.averages[index]
            value = average + ((peak - average) >> alpha)
        else:
            value = peak
        self.averages[index] = value & AVERAGE_MASK
        self.loaded[index] = True
        self.updates.append((index, self.averages[index]))
