"""NR primary synchronization signal and a synthesized SSB donor stream."""

import numpy as np

SAMPLE_RATE = 122.88e6
FFT_SIZE = 1024
DECIMATION = 8
REPLICA_LENGTH = 128
PSS_LENGTH = 127
SUBCARRIER_SPACING = 120e3
CP_NORMAL = 72
CP_LONG = 136
HALF_SUBFRAME_SYMBOLS = 56


def pss_sequence(nid2):
    """BPSK sequence d(n) of TS 38.211 section 7.4.2.2, as +1 and -1."""
    x = [0, 1, 1, 0, 1, 1, 1]
    for i in range(PSS_LENGTH - 7):
        x.append((x[i + 4] + x[i]) % 2)
    return np.array([1 - 2 * x[(n + 43 * nid2) % PSS_LENGTH] for n in range(PSS_LENGTH)])


def pss_bins(fft_size):
    """IFFT bin of each PSS subcarrier, with subcarrier 63 on DC."""
    return (np.arange(PSS_LENGTH) - 63) % fft_size


def pss_replica(nid2):
    """Time-domain PSS at 15.36 Msps: a 128-point IFFT without scaling."""
    spectrum = np.zeros(REPLICA_LENGTH, dtype=complex)
    spectrum[pss_bins(REPLICA_LENGTH)] = pss_sequence(nid2)
    return np.fft.ifft(spectrum) * REPLICA_LENGTH


def symbol_length(symbol):
    cp = CP_LONG if symbol % HALF_SUBFRAME_SYMBOLS == 0 else CP_NORMAL
    return FFT_SIZE + cp


def symbol_starts(symbols):
    starts = [0]
    for s in range(symbols - 1):
        starts.append(starts[-1] + symbol_length(s))
    return starts


def ofdm_symbol(grid, symbol):
    """One OFDM symbol at 122.88 Msps from a 1024-bin grid, with its cyclic prefix."""
    body = np.fft.ifft(grid) * np.sqrt(FFT_SIZE)
    cp = symbol_length(symbol) - FFT_SIZE
    return np.concatenate([body[-cp:], body])


def donor_waveform(symbols, ssb_symbols, nid2, ssb_bin=0, data_subcarriers=792,
                   ssb_gain_db=0.0, seed=1):
    """Complex baseband of a carrier at 122.88 Msps, one RE of unit power.

    An SSB starts at each symbol in ssb_symbols, with its PSS centre on FFT
    bin ssb_bin (a frequency of ssb_bin * 120 kHz). Data REs fill the
    carrier's data_subcarriers except the 240 subcarriers of the SSB during
    its four symbols. PBCH and SSS carry random QPSK, the PSS its sequence.
    """
    if isinstance(ssb_symbols, int):
        ssb_symbols = [ssb_symbols]
    rng = np.random.default_rng(seed)
    half = data_subcarriers // 2
    data_bins = np.arange(-half, half) % FFT_SIZE
    ssb_bins = (np.arange(240) - 119 + ssb_bin) % FFT_SIZE
    gain = 10 ** (ssb_gain_db / 20)
    parts = []
    for s in range(symbols):
        grid = np.zeros(FFT_SIZE, dtype=complex)
        qpsk = (rng.choice([-1, 1], data_bins.size) + 1j * rng.choice([-1, 1], data_bins.size))
        grid[data_bins] = qpsk / np.sqrt(2)
        relative = min((s - first for first in ssb_symbols if s >= first), default=-1)
        if 0 <= relative < 4:
            grid[ssb_bins] = 0
            pbch = (rng.choice([-1, 1], 240) + 1j * rng.choice([-1, 1], 240)) / np.sqrt(2)
            if relative == 0:
                grid[ssb_bins[56:183]] = pss_sequence(nid2) * gain
            elif relative == 2:
                grid[ssb_bins[56:183]] = rng.choice([-1, 1], PSS_LENGTH) * gain
                grid[ssb_bins[:48]] = pbch[:48] * gain
                grid[ssb_bins[192:]] = pbch[192:] * gain
            else:
                grid[ssb_bins] = pbch * gain
        parts.append(ofdm_symbol(grid, s))
    return np.concatenate(parts)


def two_polarizations(signal, snr_db, delay=0, seed=2):
    """Two polarizations with independent complex gains, a common delay and white noise.

    snr_db is the ratio of the carrier's power to the noise power over the
    full 122.88 MHz band.
    """
    rng = np.random.default_rng(seed)
    gains = np.exp(2j * np.pi * rng.random(2)) * np.array([1.0, 0.7])
    delayed = np.concatenate([np.zeros(delay, dtype=complex), signal])
    power = np.mean(np.abs(signal) ** 2)
    sigma = np.sqrt(power * 10 ** (-snr_db / 10) / 2)
    streams = []
    for g in gains:
        noise = sigma * (rng.standard_normal(delayed.size) + 1j * rng.standard_normal(delayed.size))
        streams.append(g * delayed + noise)
    return streams


def donor_streams(symbols, ssb_symbols, nid2, ssb_bin, snr_db, rms_dbfs, delay=0, seed=1,
                  ssb_gain_db=0.0):
    """Both polarizations as 12-bit (i, q) integer arrays, one sample a period.

    rms_dbfs sets the rms of a component of polarization 0 against 12-bit
    full scale. Polarization 1 has the same scale and saturates alike.
    """
    signal = donor_waveform(symbols, ssb_symbols, nid2, ssb_bin=ssb_bin, ssb_gain_db=ssb_gain_db, seed=seed)
    streams = two_polarizations(signal, snr_db, delay=delay, seed=seed + 1)
    scale = 2048 * 10 ** (rms_dbfs / 20) / np.sqrt(np.mean(np.abs(streams[0]) ** 2) / 2)
    result = []
    for stream in streams:
        i = np.clip(np.round(stream.real * scale), -2048, 2047).astype(np.int64)
        q = np.clip(np.round(stream.imag * scale), -2048, 2047).astype(np.int64)
        result.append((i, q))
    return result


REPLICA_SCALE = 0.17
REPLICA_LIMIT = 2


def replica_table(nid2):
    """Replica quantized to five levels, -2 to 2, as (I, Q) integer arrays."""
    replica = pss_replica(nid2) * REPLICA_SCALE
    i = np.clip(np.round(replica.real), -REPLICA_LIMIT, REPLICA_LIMIT).astype(int)
    q = np.clip(np.round(replica.imag), -REPLICA_LIMIT, REPLICA_LIMIT).astype(int)
    return i, q
