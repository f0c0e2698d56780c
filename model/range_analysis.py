#!/usr/bin/env python3
"""Ranges, quantization losses and detection margins behind the SSB detector's word lengths."""

import math

import numpy as np

import pss
import ssb_fixed
import ssb_float

TABLE_AMPLITUDE = max(math.hypot(ssb_fixed.NCO_TABLE[k], ssb_fixed.NCO_TABLE[(k + 64) % 256]) for k in range(256))
MIXER_BOUND = math.floor((2048 * math.sqrt(2) * TABLE_AMPLITUDE + 256) / 512)


def bits_signed(value):
    return int(math.ceil(math.log2(value + 1))) + 1


def fixed_detect(polarizations, offset, nid2):
    """Vector form of ssb_fixed for one run from a flush at period 0, frame start at period 0.

    Returns the powers of the full histories, their launch periods and the
    largest magnitude seen at each node.
    """
    nodes = {}
    correlations = []
    table = np.array(ssb_fixed.NCO_TABLE, dtype=np.int64)
    for i, q in polarizations:
        n = np.arange(i.size, dtype=np.int64)
        address = ((n * offset) % 65536) >> 8
        sine = table[address]
        cosine = table[(address + 64) % 256]
        mixed_i = (i * cosine + q * sine + 256) >> 9
        mixed_q = (q * cosine - i * sine + 256) >> 9
        history = []
        for x in (mixed_i, mixed_q):
            first = np.cumsum(x)
            second = np.concatenate([[0], np.cumsum(first)[:-1]])
            third = np.concatenate([[0], np.cumsum(second)[:-1]])
            before = np.concatenate([[0], third[:-1]])
            picked = before[ssb_fixed.DECIMATION_PHASE::8]
            difference = picked
            for _ in range(3):
                difference = difference - np.concatenate([[0], difference[:-1]])
            difference = (difference + (1 << 21)) % (1 << 22) - (1 << 21)
            nodes["cic"] = max(nodes.get("cic", 0), int(np.abs(difference[3:]).max()))
            history.append(difference >> ssb_fixed.HISTORY_SHIFT)
        nodes["mixer"] = max(nodes.get("mixer", 0), int(np.abs(mixed_i).max()), int(np.abs(mixed_q).max()))
        samples = history[0] + 1j * history[1]
        nodes["history"] = max(nodes.get("history", 0), int(np.abs(history[0][3:]).max()), int(np.abs(history[1][3:]).max()))
        replica_i, replica_q = pss.replica_table(nid2)
        replica = replica_i + 1j * replica_q
        c = np.correlate(samples, replica, mode="valid")
        c = np.round(c.real).astype(np.int64) + 1j * np.round(c.imag).astype(np.int64)
        nodes["correlation"] = max(nodes.get("correlation", 0), int(np.abs(c.real[3:]).max()), int(np.abs(c.imag[3:]).max()))
        correlations.append(c)
    squares = 0
    for c in correlations:
        squares = squares + (np.abs(c.real).astype(np.int64) >> 4) ** 2 + (np.abs(c.imag).astype(np.int64) >> 4) ** 2
    nodes["power"] = int(squares[3:].max() >> 8)
    power = np.minimum(squares >> 8, ssb_fixed.POWER_MAX)
    launch = np.arange(power.size) * 8 + 127 * 8 + ssb_fixed.DECIMATION_PHASE + 1
    return power[3:], launch[3:], nodes


def margin_db(power, launch, expected):
    """Peak near the expected launch period against the largest power elsewhere, in dB."""
    near = np.abs(launch - expected) <= 16
    peak = power[near].max()
    rest = power[~near].max()
    return 10 * math.log10(peak / max(rest, 1)), int(launch[near][np.argmax(power[near])])


def replica_losses():
    rows = []
    for limit, scale in ((1, 0.11), (2, pss.REPLICA_SCALE), (3, 0.23), (7, 0.40)):
        worst = 0.0
        for nid2 in range(3):
            r = pss.pss_replica(nid2)
            rq = np.clip(np.round(r.real * scale), -limit, limit) + 1j * np.clip(np.round(r.imag * scale), -limit, limit)
            rho = abs(np.vdot(rq, r)) / np.linalg.norm(rq) / np.linalg.norm(r)
            worst = max(worst, -20 * math.log10(rho))
        rows.append((2 * limit + 1, worst))
    return rows


def droop_loss_db():
    """Correlation gain lost to the CIC droop across the PSS, against white noise."""
    response = ssb_float.cic_response((np.arange(pss.PSS_LENGTH) - 63) * pss.SUBCARRIER_SPACING)
    return -10 * math.log10(response.sum() ** 2 / (response.size * (response ** 2).sum()))


def nco_spur_db(offset=4133, length=65536):
    """Largest spur of the table NCO against its carrier, in dB."""
    n = np.arange(length)
    address = ((n * offset) % 65536) >> 8
    table = np.array(ssb_fixed.NCO_TABLE)
    tone = table[(address + 64) % 256] - 1j * table[address]
    spectrum = np.abs(np.fft.fft(tone * np.hanning(length)))
    carrier = np.argmax(spectrum)
    spectrum[max(carrier - 8, 0):carrier + 9] = 0
    return 20 * math.log10(spectrum.max() / np.abs(np.fft.fft(tone * np.hanning(length)))[carrier])


def check_against_model(polarizations, offset, nid2, periods):
    """The vector form must give the same powers as ssb_fixed."""
    detector = ssb_fixed.SsbDetector()
    regs = {"enable": 1, "pol0": 0, "pol1": 1, "nid2": nid2, "alpha": 0, "offset": offset}
    model = []
    for p in range(periods + 1):
        slots = [(0, 0)] * 8
        if p < periods:
            slots[0] = (int(polarizations[0][0][p]), int(polarizations[0][1][p]))
            slots[1] = (int(polarizations[1][0][p]), int(polarizations[1][1][p]))
        detector.step_period(regs, slots, p == 0, False, None)
        for count, value in detector.pending_powers:
            if count == ssb_fixed.POWER_DELAY:
                model.append((p, value))
    cut = [(p, v) for p, v in model if v or p >= 131 * 8]
    power, launch, _ = fixed_detect([(i[:periods], q[:periods]) for i, q in polarizations], offset, nid2)
    vector = list(zip(launch.tolist(), power.tolist()))
    return cut[:len(vector)] == vector[:len(cut)]


def main():
    starts = pss.symbol_starts(8)
    pss_end = starts[4] + pss.symbol_length(4)

    print("Replica quantization loss, worst of the three N_ID2")
    for levels, loss in replica_losses():
        print(f"  {levels} levels: {loss:.2f} dB")
    print(f"NCO table spur: {nco_spur_db():.1f} dBc")
    print(f"CIC droop at 7.62 MHz: {20 * math.log10(ssb_float.cic_response(7.62e6)):.1f} dB, "
          f"image rejection from 14.4 MHz: {-20 * math.log10(ssb_float.cic_response(14.4e6)):.0f} dB "
          f"and at worst past it: {-20 * math.log10(max(ssb_float.cic_response(np.linspace(14.4e6, 61.4e6, 4000)))):.0f} dB")
    print(f"CIC droop loss of correlation gain: {droop_loss_db():.2f} dB")

    realistic = [
        dict(snr_db=20, rms_dbfs=-15, ssb_bin=100),
        dict(snr_db=0, rms_dbfs=-15, ssb_bin=100),
        dict(snr_db=-6, rms_dbfs=-15, ssb_bin=100),
        dict(snr_db=0, rms_dbfs=-40, ssb_bin=-300),
        dict(snr_db=0, rms_dbfs=-25, ssb_bin=0),
        dict(snr_db=0, rms_dbfs=-9, ssb_bin=250, ssb_gain_db=6),
        dict(snr_db=0, rms_dbfs=-15, ssb_bin=100, delay=500),
    ]
    worst = [
        dict(snr_db=10, rms_dbfs=-3, ssb_bin=100, ssb_gain_db=6),
        dict(snr_db=40, rms_dbfs=0, ssb_bin=-200, ssb_gain_db=12),
    ]
    print("Detection, 8 symbols with the SSB at symbol 4 (margin: PSS peak over the largest other power)")
    print("  case                                               float dB  fixed dB  peak launch after PSS end  power")
    ranges = {}
    for kind, cases in (("realistic", realistic), ("worst", worst)):
        for case in cases:
            pols = pss.donor_streams(8, 4, 1, case["ssb_bin"], case["snr_db"], case["rms_dbfs"], case.get("delay", 0),
                         ssb_gain_db=case.get("ssb_gain_db", 0.0))
            offset = (64 * case["ssb_bin"]) % 65536
            power, launch, nodes = fixed_detect(pols, offset, 1)
            expected = pss_end + case.get("delay", 0) + 8
            fixed_margin, peak_launch = margin_db(power, launch, expected)
            float_power, index, _ = ssb_float.detect([i + 1j * q for i, q in pols], offset, 1,
                                                     ssb_fixed.DECIMATION_PHASE - 3)
            float_launch = index * 8 + ssb_fixed.DECIMATION_PHASE + 1
            float_margin, _ = margin_db(float_power, float_launch, expected)
            label = ", ".join(f"{k}={v}" for k, v in case.items())
            print(f"  {label:50s} {float_margin:8.1f}  {fixed_margin:8.1f}  {peak_launch - pss_end - case.get('delay', 0):6d} periods   {power.max():8d}")
            for name, value in nodes.items():
                ranges.setdefault(kind, {})[name] = max(ranges.get(kind, {}).get(name, 0), value)

    bounds = {
        "mixer": MIXER_BOUND,
        "cic": 512 * MIXER_BOUND,
        "history": 2 * MIXER_BOUND,
        "correlation": 128 * 2 * (2 * MIXER_BOUND) * pss.REPLICA_LIMIT,
        "power": 4 * ((128 * 2 * (2 * MIXER_BOUND) * pss.REPLICA_LIMIT) >> 4) ** 2 >> 8,
    }
    print("Ranges (largest magnitude of a component)")
    print("  node          bound      bits   realistic   worst case")
    for name in ("mixer", "cic", "history", "correlation", "power"):
        bits = bits_signed(bounds[name]) if name != "power" else int(math.ceil(math.log2(bounds[name])))
        print(f"  {name:12s} {bounds[name]:10d}  {bits:4d}  {ranges['realistic'][name]:10d}  {ranges['worst'][name]:10d}")

    pols = pss.donor_streams(3, 1, 2, -37, 3, -12, seed=7)
    same = check_against_model(pols, (64 * -37) % 65536, 2, 2400)
    print("Vector form against ssb_fixed:", "same powers" if same else "DIFFERENT")


if __name__ == "__main__":
    main()
