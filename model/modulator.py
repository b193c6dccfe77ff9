"""Outer encoder, quaternary 2RC CPM modulator (h = 1/4) and the AWGN channel."""

import numpy as np

from . import permutation
from .receiver import BITS_SYMBOL

SAMPLES_PER_SYMBOL = 2
PULSE_SYMBOLS = 2
PREAMBLE = 4

# Sample 0 of a burst is taken one symbol after the start of symbol 0's pulse, so the
# two samples of symbol n lie at its pulse centre and the last symbol's peak is inside.
SAMPLE_DELAY = 2


def encode(bits):
    """Code bits (c1, c2) of the (15,17) encoder started in state zero."""
    c1, c2 = [], []
    u1 = u2 = u3 = 0
    for u in bits:
        c1.append(u ^ u2 ^ u3)
        c2.append(u ^ u1 ^ u2 ^ u3)
        u1, u2, u3 = u, u1, u2
    return np.array(c1, dtype=np.int64), np.array(c2, dtype=np.int64)


def channel_symbols(bits, f1, f2):
    """Symbols in channel order: the code pair of step k goes to position pi(k)."""
    count = len(bits)
    c1, c2 = encode(bits)
    _, positions = permutation.pruned(count, f1, f2)
    symbols = np.zeros(count, dtype=np.int64)
    for k, position in enumerate(positions):
        symbols[position] = BITS_SYMBOL[(int(c1[k]), int(c2[k]))]
    return symbols


def phase_pulse(t):
    """Integral of the 2RC frequency pulse, normalized to rise from 0 to 1."""
    length = PULSE_SYMBOLS
    t = np.clip(t, 0.0, length)
    return t / length - np.sin(2 * np.pi * t / length) / (2 * np.pi)


def waveform(symbols, preamble, start_phase, extra=0, delay=SAMPLE_DELAY):
    """Unit-amplitude complex samples of the symbols, preceded by preamble symbols.

    start_phase is PHI[-1] in steps of pi/4, the phase after the last preamble
    symbol. Sample m is taken at t = (m + delay) T/2 from the start of symbol 0's
    pulse, for m = 0 .. 2N-1+extra.
    """
    preamble = np.asarray(preamble, dtype=np.int64)
    allsymbols = np.concatenate([preamble, np.asarray(symbols, dtype=np.int64)])
    count = len(allsymbols)
    settled = np.concatenate([[0], np.cumsum(allsymbols)])
    samples = np.arange(SAMPLES_PER_SYMBOL * len(symbols) + extra)
    times = (samples + delay) / SAMPLES_PER_SYMBOL + len(preamble)

    # Only the last PULSE_SYMBOLS symbols are still moving the phase at a sample
    latest = np.floor(times).astype(np.int64)
    done = np.clip(latest - PULSE_SYMBOLS + 1, 0, count)
    phase = start_phase - preamble.sum() + settled[done]
    for back in range(PULSE_SYMBOLS):
        index = latest - back
        valid = (index >= 0) & (index < count)
        moving = np.where(valid, allsymbols[np.clip(index, 0, count - 1)], 0)
        phase = phase + moving * phase_pulse(times - index)
    return np.exp(1j * np.pi / 4 * phase)


def pseudo_phases(symbols, start_phase):
    """K0[n] and K1[n] of the two principal Laurent components."""
    phi = (start_phase + np.cumsum(symbols)) % 8
    signs = np.where(np.asarray(symbols) > 0, 1, -1)
    return phi, (phi - 2 * signs) % 8


def random_burst(count, f1, f2, start_parity, rng, start_state=None):
    """Information bits, channel symbols, preamble and start phase of one burst.

    start_state gives the inner state S = 2p + v that a revised preamble leaves the
    modulator in: PHI[-1] = 2p + start_parity, and the last preamble symbol is positive
    for v = 1. The random draws are the same either way.
    """
    bits = rng.integers(0, 2, count)
    symbols = channel_symbols(bits, f1, f2)
    preamble = rng.choice([-3, -1, 1, 3], PREAMBLE)
    start_phase = 2 * int(rng.integers(0, 4)) + start_parity
    if start_state is not None:
        if (preamble[-1] > 0) != bool(start_state & 1):
            preamble[-1] = -preamble[-1]
        start_phase = 2 * (start_state >> 1) + start_parity
    return bits, symbols, preamble, start_phase


def quantize(signal, amplitude, esn0_db, rng):
    """Scale, add complex white noise at Es/N0 and round to 10-bit (i, q) samples.

    Es is the signal energy of the two samples of a symbol, and N0 the noise
    variance of one complex sample. esn0_db of None gives a noiseless burst.
    """
    signal = amplitude * np.asarray(signal)
    if esn0_db is not None:
        variance = SAMPLES_PER_SYMBOL * amplitude ** 2 / 10 ** (esn0_db / 10)
        noise = rng.normal(size=signal.shape) + 1j * rng.normal(size=signal.shape)
        signal = signal + noise * np.sqrt(variance / 2)
    samples = np.stack([np.rint(signal.real), np.rint(signal.imag)], axis=-1)
    return np.clip(samples, -512, 511).astype(np.int64)
