"""Residual bit errors of A0, A1 and A2 after eight iterations, as a table for the specification."""

import argparse
import multiprocessing
import time

import numpy as np

from . import generate, laurent, modulator
from .config import Config
from .receiver import A1_START_STATE, OUTER_START_STATE, decode

REVISIONS = {
    "A0": {"start_state": None, "outer_start": None},
    "A1": {"start_state": A1_START_STATE, "outer_start": None},
    "A2": {"start_state": A1_START_STATE, "outer_start": OUTER_START_STATE},
}

# Bursts of each point, in chunks of one seed each
POINTS = [
    (16, 8.0, 4000), (16, 12.0, 4000),
    (32, 8.0, 4000), (32, 12.0, 4000),
    (64, 6.0, 2000), (64, 8.0, 10000), (64, 12.0, 20000),
    (128, 6.0, 1000), (128, 8.0, 10000), (128, 12.0, 10000),
    (512, 6.0, 400), (512, 8.0, 2000), (512, 12.0, 2000),
]
CHUNK = 100
BASE_SEED = 7000


def chunk(task):
    """Bit and burst errors of one seed's bursts, the same samples for every revision."""
    symbols, esn0_db, seed, count = task
    scaling = laurent.choose_scaling(np.random.default_rng(generate.SCALING_SEED))
    rng = np.random.default_rng(seed)
    bit_errors = dict.fromkeys(REVISIONS, 0)
    burst_errors = dict.fromkeys(REVISIONS, 0)
    for _ in range(count):
        f1, f2 = (int(value) | 1 for value in rng.integers(0, 512, 2))
        config = Config(taps0=scaling.taps0, taps1=scaling.taps1, shift=scaling.shift, iterations=8,
                        start_parity=int(rng.integers(0, 2)), f1=f1, f2=f2 & 0x1FE)
        # The revised preamble leaves the modulator in A1's start state for every revision.
        bits, channel, preamble, start_phase = modulator.random_burst(
            symbols, config.f1, config.f2, config.start_parity, rng, A1_START_STATE)
        samples = modulator.quantize(modulator.waveform(channel, preamble, start_phase),
                                     scaling.amplitude, esn0_db, rng)
        for name, options in REVISIONS.items():
            wrong = int(np.count_nonzero(decode(samples, config, **options).bits != bits))
            bit_errors[name] += wrong
            burst_errors[name] += wrong > 0
    return symbols, esn0_db, count, bit_errors, burst_errors


# Where A2's decisions differ from A1's: bursts of each length at 8 dB, by quarter of the burst
DIFFERENCE_POINTS = [(32, 8.0, 600), (64, 8.0, 600), (128, 8.0, 600)]
DIFFERENCE_SEED = 99000


def difference_chunk(task):
    """Bursts whose A1 and A2 decisions differ, and the differing bits by quarter of the burst."""
    symbols, esn0_db, seed, count = task
    scaling = laurent.choose_scaling(np.random.default_rng(generate.SCALING_SEED))
    rng = np.random.default_rng(seed)
    quarters = np.zeros(4, dtype=np.int64)
    bursts = 0
    for _ in range(count):
        f1, f2 = (int(value) | 1 for value in rng.integers(0, 512, 2))
        config = Config(taps0=scaling.taps0, taps1=scaling.taps1, shift=scaling.shift, iterations=8,
                        start_parity=int(rng.integers(0, 2)), f1=f1, f2=f2 & 0x1FE)
        bits, channel, preamble, start_phase = modulator.random_burst(
            symbols, config.f1, config.f2, config.start_parity, rng, A1_START_STATE)
        samples = modulator.quantize(modulator.waveform(channel, preamble, start_phase),
                                     scaling.amplitude, esn0_db, rng)
        differ = decode(samples, config, **REVISIONS["A1"]).bits != decode(samples, config, **REVISIONS["A2"]).bits
        bursts += bool(differ.any())
        quarters += np.array([differ[part * symbols // 4:(part + 1) * symbols // 4].sum() for part in range(4)])
    return symbols, esn0_db, count, bursts, quarters


def differences(processes):
    chunks = [(symbols, esn0_db, DIFFERENCE_SEED + 10 * symbols + part, CHUNK)
              for symbols, esn0_db, bursts in DIFFERENCE_POINTS for part in range(bursts // CHUNK)]
    results = {}
    with multiprocessing.Pool(processes) as pool:
        for symbols, esn0_db, count, bursts, quarters in pool.imap_unordered(difference_chunk, chunks):
            total = results.setdefault((symbols, esn0_db), [0, 0, np.zeros(4, dtype=np.int64)])
            total[0] += count
            total[1] += bursts
            total[2] += quarters
    rows = [[str(symbols), f"{esn0_db:g} dB", str(results[symbols, esn0_db][0]), str(results[symbols, esn0_db][1]),
             str(int(results[symbols, esn0_db][2].sum()))] + [str(int(value)) for value in results[symbols, esn0_db][2]]
            for symbols, esn0_db, _ in DIFFERENCE_POINTS]
    return generate.table(("N", "Es/N0", "bursts", "bursts with A2 unlike A1", "bits unlike",
                           "1st quarter", "2nd quarter", "3rd quarter", "4th quarter"), rows)


def tasks(points):
    for index, (symbols, esn0_db, bursts) in enumerate(points):
        for part in range(bursts // CHUNK):
            yield symbols, esn0_db, BASE_SEED + 1000 * index + part, CHUNK


def table(results, points):
    header = ("N", "Es/N0", "bursts", "A0 bit errors", "A1 bit errors", "A2 bit errors",
              "A0 bursts in error", "A1 bursts in error", "A2 bursts in error")
    rows = []
    for symbols, esn0_db, bursts in points:
        bit_errors, burst_errors = results[symbols, esn0_db]
        rows.append([str(symbols), f"{esn0_db:g} dB", str(bursts)]
                    + [f"{bit_errors[name]} ({bit_errors[name] / (bursts * symbols):.1e})" for name in REVISIONS]
                    + [str(burst_errors[name]) for name in REVISIONS])
    return generate.table(header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--out")
    parser.add_argument("--differences", action="store_true",
                        help="where A2's decisions differ from A1's, instead of the error table")
    args = parser.parse_args()

    started = time.time()
    if args.differences:
        text = differences(args.processes)
        print(text)
        print(f"differences: seeds {DIFFERENCE_SEED} + 10 * N + chunk of {CHUNK}, {time.time() - started:.0f} s")
        if args.out:
            with open(args.out, "w") as out:
                out.write(text)
        return

    results = {(symbols, esn0_db): (dict.fromkeys(REVISIONS, 0), dict.fromkeys(REVISIONS, 0))
               for symbols, esn0_db, _ in POINTS}
    with multiprocessing.Pool(args.processes) as pool:
        for symbols, esn0_db, count, bit_errors, burst_errors in pool.imap_unordered(chunk, tasks(POINTS)):
            for name in REVISIONS:
                results[symbols, esn0_db][0][name] += bit_errors[name]
                results[symbols, esn0_db][1][name] += burst_errors[name]
    text = table(results, POINTS)
    print(text)
    print(f"gain: {sum(bursts for _, _, bursts in POINTS)} bursts a revision, seeds {BASE_SEED} + 1000 * point"
          f" + chunk of {CHUNK}, {time.time() - started:.0f} s")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
