"""Floating-point model of the SSB detector, in units of the 12-bit input LSB."""

import numpy as np

import pss

CIC_ORDER = 3
HISTORY_GAIN = 2.0


def cic_taps(order=CIC_ORDER, decimation=pss.DECIMATION):
    taps = np.ones(1)
    for _ in range(order):
        taps = np.convolve(taps, np.ones(decimation))
    return taps


def cic_response(frequency, order=CIC_ORDER, decimation=pss.DECIMATION):
    """Amplitude of the normalized CIC filter at a frequency in Hz."""
    x = np.pi * np.asarray(frequency, dtype=float) / pss.SAMPLE_RATE
    with np.errstate(invalid="ignore", divide="ignore"):
        ratio = np.sin(decimation * x) / (decimation * np.sin(x))
    ratio = np.where(np.abs(x) < 1e-12, 1.0, ratio)
    return np.abs(ratio) ** order


def mix(samples, offset):
    """Shift down by offset / 65536 of the sample rate."""
    n = np.arange(samples.size)
    return samples * np.exp(-2j * np.pi * offset * n / 65536)


def decimate(mixed, phase, taps=None):
    """Filter and keep input samples 8k + phase, scaled to the history's gain of 2."""
    if taps is None:
        taps = cic_taps()
    filtered = np.convolve(mixed, taps)[:mixed.size] * HISTORY_GAIN / taps.sum()
    return filtered[phase::pss.DECIMATION]


def correlate(history, replica):
    """C[k] = sum over n of x[k - 127 + n] conj(r[n]), for every full history."""
    return np.correlate(history, replica, mode="valid")


def detect(streams, offset, nid2, phase, taps=None, replica=None):
    """Power |C0|^2 + |C1|^2 for each decimated sample with a full history.

    Returns the power and the index of the decimated sample that completed
    each history, together with the nodes that the range analysis tracks.
    """
    if replica is None:
        replica = pss.pss_replica(nid2)
    nodes = {}
    correlations = []
    for stream in streams:
        mixed = mix(stream, offset)
        history = decimate(mixed, phase, taps)
        c = correlate(history, replica)
        correlations.append(c)
        for name, value in (("mixer", mixed), ("history", history), ("correlation", c)):
            peak = max(np.abs(value.real).max(), np.abs(value.imag).max())
            nodes[name] = max(nodes.get(name, 0.0), peak)
    power = sum(np.abs(c) ** 2 for c in correlations)
    nodes["power"] = power.max()
    index = np.arange(power.size) + pss.REPLICA_LENGTH - 1
    return power, index, nodes
