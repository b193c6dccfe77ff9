"""Least-squares fit of the two principal Laurent pulses and their quantization."""

from dataclasses import dataclass

import numpy as np

from . import modulator
from .config import Config
from .receiver import filter

TAPS = 8
OBSERVATION_TARGET = 12
OBSERVATION_QUANTILE = 0.99
FIT_SYMBOLS = 20000
AMPLITUDE = 128


def fit_pulses(rng, symbols=FIT_SYMBOLS, delay=modulator.SAMPLE_DELAY):
    """Real pulses h0 and h1 (eight samples each) and the relative residual power.

    The received samples of a long random symbol sequence are fitted by
    sum_n B0[n] h0[m - 2n] + B1[n] h1[m - 2n] in the least-squares sense.
    """
    sequence = rng.choice([-3, -1, 1, 3], symbols)
    preamble = rng.choice([-3, -1, 1, 3], modulator.PREAMBLE)
    start_phase = int(rng.integers(0, 8))
    signal = modulator.waveform(sequence, preamble, start_phase, delay=delay)
    k0, k1 = modulator.pseudo_phases(sequence, start_phase)
    b0 = np.exp(1j * np.pi / 4 * k0)
    b1 = np.exp(1j * np.pi / 4 * k1)

    rows = np.arange(TAPS, 2 * symbols - TAPS)
    design = np.zeros((len(rows), 2 * TAPS), dtype=complex)
    for j in range(TAPS):
        source = rows - j
        even = source % 2 == 0
        design[even, j] = b0[source[even] // 2]
        design[even, TAPS + j] = b1[source[even] // 2]
    target = signal[rows]

    stacked = np.concatenate([design.real, design.imag])
    observed = np.concatenate([target.real, target.imag])
    solution = np.linalg.lstsq(stacked, observed, rcond=None)[0]
    residual = target - design @ solution
    nmse = np.mean(np.abs(residual) ** 2) / np.mean(np.abs(target) ** 2)
    return solution[:TAPS], solution[TAPS:], nmse


@dataclass
class Scaling:
    """Fitted pulses, their quantized taps and the scale chosen for them."""

    h0: np.ndarray
    h1: np.ndarray
    nmse: float
    amplitude: int
    tap_scale: float
    shift: int
    taps0: tuple
    taps1: tuple
    quantile: float
    largest: int

    def config(self, **settings):
        return Config(taps0=self.taps0, taps1=self.taps1, shift=self.shift, **settings)


def random_signal(rng, symbols):
    sequence = rng.choice([-3, -1, 1, 3], symbols)
    preamble = rng.choice([-3, -1, 1, 3], modulator.PREAMBLE)
    return modulator.waveform(sequence, preamble, int(rng.integers(0, 8)))


def unrounded_observations(h0, h1, amplitude, rng, symbols=4000):
    """Noiseless observations with the float pulses as taps and no rounding."""
    signal = amplitude * random_signal(rng, symbols)
    padded = np.concatenate([np.stack([signal.real, signal.imag], -1), np.zeros((TAPS, 2))])
    pulses = [sum(tap * padded[j:j + 2 * symbols:2] for j, tap in enumerate(taps))
              for taps in (h0, h1)]
    return np.concatenate(pulses, -1)[:-4]


def noiseless_observations(config, amplitude, rng, symbols=4000):
    """Noiseless observations of the bit-exact filter."""
    samples = modulator.quantize(random_signal(rng, symbols), amplitude, None, rng)
    return filter(samples, config)[:-4]


def choose_scaling(rng, amplitude=AMPLITUDE):
    """Quantize the fitted pulses to 8-bit taps and pick the observation shift.

    We take the largest shift whose taps still fit in 8 bits with the tap scale
    that puts the chosen quantile of the noiseless observations at the target.
    The largest shift keeps the most tap resolution.
    """
    h0, h1, nmse = fit_pulses(rng)
    unit = unrounded_observations(h0, h1, amplitude, rng)
    per_unit = np.quantile(np.abs(unit), OBSERVATION_QUANTILE)
    peak = max(np.abs(h0).max(), np.abs(h1).max())
    for shift in range(15, -1, -1):
        tap_scale = OBSERVATION_TARGET * 2 ** shift / per_unit
        if tap_scale * peak <= 127:
            break
    taps0 = tuple(int(v) for v in np.rint(h0 * tap_scale))
    taps1 = tuple(int(v) for v in np.rint(h1 * tap_scale))
    check = noiseless_observations(Config(taps0=taps0, taps1=taps1, shift=shift), amplitude, rng)
    return Scaling(h0, h1, nmse, amplitude, tap_scale, shift, taps0, taps1,
                   float(np.quantile(np.abs(check), OBSERVATION_QUANTILE)),
                   int(np.abs(check).max()))
