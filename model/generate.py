"""Test inputs and expected outputs for the testbench, written to tests/cases/."""

import textwrap
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from . import laurent, modulator
from .config import Config, signed
from .framing import frame
from .receiver import decode

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

RECORD_WORDS = 8
CONFIG_WORDS = 8
EXPECT_WORDS = 16
NO_CONFIG = 0xFFFFFFFF
PASS_OVERHEAD = 16
BURST_OVERHEAD = 100
LANES = 3

SCALING_SEED = 1
DEFAULT_F1 = 31
DEFAULT_F2 = 64


def control_word(iterations, start_parity, shift):
    return (iterations & 0xF) | (start_parity << 4) | ((shift & 0xF) << 8)


def permutation_word(f1, f2):
    return (f1 & 0x1FF) | ((f2 & 0x1FF) << 16)


def register_words(taps0, taps1, iterations, start_parity, shift, f1, f2):
    """The six staging register values, written as given (no forcing)."""
    words = Config(taps0=tuple(taps0), taps1=tuple(taps1)).registers()[:4]
    return words + [control_word(iterations, start_parity, shift), permutation_word(f1, f2)]


def lane_cycles(n, iterations):
    """Rough lane time of a burst by the decode schedule."""
    inner = 2 * (n + PASS_OVERHEAD)
    cycles = iterations * (inner + 2 * (512 + PASS_OVERHEAD)) + BURST_OVERHEAD
    if iterations > 1:
        cycles += max(0, 512 - n - inner)
    return cycles


@dataclass
class Record:
    lines: list
    config: int
    alternative: int = None


class Case:
    """One directory of tests/cases: configurations, records and their expectations."""

    def __init__(self, name, purpose, seed, scaling):
        self.name = name
        self.purpose = purpose
        self.rng = np.random.default_rng(seed)
        self.scaling = scaling
        self.configs = []
        self.records = []

    def add_config(self, taps0=None, taps1=None, iterations=8, start_parity=0, shift=None,
                   f1=DEFAULT_F1, f2=DEFAULT_F2):
        taps0 = self.scaling.taps0 if taps0 is None else taps0
        taps1 = self.scaling.taps1 if taps1 is None else taps1
        shift = self.scaling.shift if shift is None else shift
        self.configs.append(register_words(taps0, taps1, iterations, start_parity, shift, f1, f2))
        return len(self.configs) - 1

    def config(self, index):
        return Config.from_registers(*self.configs[index])

    def random_config(self, iterations, random_taps=False):
        f1 = int(self.rng.integers(0, 512))
        f2 = int(self.rng.integers(0, 512))
        start_parity = int(self.rng.integers(0, 2))
        if random_taps:
            taps0 = self.rng.integers(-128, 128, 8)
            taps1 = self.rng.integers(-128, 128, 8)
            # Even shifts here, since the fitted taps all use an odd one
            shift = 2 * int(self.rng.integers(2, 7))
            return self.add_config(taps0, taps1, iterations, start_parity, shift, f1, f2)
        return self.add_config(iterations=iterations, start_parity=start_parity, f1=f1, f2=f2)

    def cpm(self, symbols, config, esn0_db, amplitude=None, start_state=None):
        """Samples of a coded burst of the given length under a configuration's settings."""
        settings = self.config(config)
        bits, channel, preamble, start_phase = modulator.random_burst(
            symbols, settings.f1, settings.f2, settings.start_parity, self.rng, start_state)
        signal = modulator.waveform(channel, preamble, start_phase)
        amplitude = self.scaling.amplitude if amplitude is None else amplitude
        return modulator.quantize(signal, amplitude, esn0_db, self.rng)

    def add_lines(self, samples, config, sob=True, eob=True, alternative=None):
        samples = [(int(i), int(q)) for i, q in samples]
        last = len(samples) - 1
        lines = [(i, q, int(sob and index == 0), int(eob and index == last))
                 for index, (i, q) in enumerate(samples)]
        self.records.append(Record(lines, config, alternative))

    def add_burst(self, symbols, config, esn0_db=12.0, alternative=None):
        self.add_lines(self.cpm(symbols, config, esn0_db), config, alternative=alternative)

    def expectations(self, start_state=None, changed_flag=False, outer_start=None):
        """Per record: first line, N, error, words and flags under both configs; and the counts.

        start_state and changed_flag are the receiver's A1 options, off for A0, and
        outer_start is A2's option, off for A0 and A1.
        """
        lines = [line for record in self.records for line in record.lines]
        framing = frame(lines)
        assert framing.open_burst is None
        starts = {burst.first_line: burst for burst in framing.bursts}

        results = []
        first = 0
        for record in self.records:
            end = first + len(record.lines)
            burst = starts.get(first)
            assert not any(first < line < end for line in starts)
            words = [[], []]
            flags = 0
            n = error = 0
            if burst is not None:
                assert burst.last_line < end
                n, error = burst.n, burst.error
                for slot, index in enumerate((record.config, record.alternative)):
                    if index is not None:
                        result = decode(burst.samples, self.config(index), start_state, changed_flag,
                                        outer_start=outer_start)
                        assert result.n == n
                        words[slot] = result.words
                        flags |= result.changed << slot
            results.append((first, n, error, words, flags))
            first = end
        return results, framing

    def write(self, root=CASES, start_state=None, changed_flag=False, outer_start=None):
        results, framing = self.expectations(start_state, changed_flag, outer_start)
        directory = Path(root) / self.name
        directory.mkdir(parents=True, exist_ok=True)
        lines = [line for record in self.records for line in record.lines]

        samples = [(eob << 21) | (sob << 20) | ((q & 0x3FF) << 10) | (i & 0x3FF)
                   for i, q, sob, eob in lines]
        configs = [word for registers in self.configs for word in registers + [0, 0]]
        bursts = []
        expect = []
        for record, (first, n, error, words, flags) in zip(self.records, results):
            alternative = NO_CONFIG if record.alternative is None else record.alternative
            bursts += [first, len(record.lines), record.config, n, error, alternative,
                       (n + 31) // 32, flags]
            for slot in words:
                expect += slot + [0] * (EXPECT_WORDS - len(slot))

        write_hex(directory / "info.hex", [len(self.records), len(self.configs), len(lines)])
        write_hex(directory / "configs.hex", configs)
        write_hex(directory / "samples.hex", samples)
        write_hex(directory / "bursts.hex", bursts)
        write_hex(directory / "expect.hex", expect)

        cycles = sum(lane_cycles(n, self.config(record.config).iterations)
                     for record, (_, n, _, _, _) in zip(self.records, results) if n)
        return {
            "name": self.name,
            "purpose": self.purpose,
            "records": len(self.records),
            "configs": len(self.configs),
            "lines": len(lines),
            "dropped": framing.dropped,
            "errors": framing.errors,
            "cycles": cycles // LANES + len(lines),
        }


def write_hex(path, words):
    path.write_text("".join(f"{word & 0xFFFFFFFF:08X}\n" for word in words))


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def load_case(name, root=CASES):
    """Read a case back: configs as Config, lines as (i, q, sob, eob), records as dicts."""
    directory = Path(root) / name
    records, config_count, line_count = read_hex(directory / "info.hex")
    words = read_hex(directory / "configs.hex")
    configs = [Config.from_registers(*words[CONFIG_WORDS * c:CONFIG_WORDS * c + 6])
               for c in range(config_count)]
    lines = [(signed(word, 10), signed(word >> 10, 10), (word >> 20) & 1, (word >> 21) & 1)
             for word in read_hex(directory / "samples.hex")]
    assert len(lines) == line_count
    table = read_hex(directory / "bursts.hex")
    expect = read_hex(directory / "expect.hex")
    keys = ("first", "lines", "config", "n", "error", "alternative", "words", "flags")
    result = []
    for r in range(records):
        record = dict(zip(keys, table[RECORD_WORDS * r:RECORD_WORDS * (r + 1)]))
        record["expect"] = expect[2 * EXPECT_WORDS * r:2 * EXPECT_WORDS * r + EXPECT_WORDS]
        record["expect_alternative"] = expect[2 * EXPECT_WORDS * r + EXPECT_WORDS:
                                              2 * EXPECT_WORDS * (r + 1)]
        result.append(record)
    return configs, lines, result


# Cases

def workload(scaling):
    case = Case("workload", "throughput, 512 symbols at 8 iterations", 11, scaling)
    config = case.add_config(iterations=8)
    for _ in range(6):
        case.add_burst(512, config)
    return case


def random_settings(scaling):
    case = Case("random", "random lengths and settings, some random taps", 12, scaling)
    lengths = [1, 3, 17, 32, 33, 512] + list(case.rng.integers(34, 512, 6))
    case.rng.shuffle(lengths)
    for index, symbols in enumerate(lengths):
        random_taps = index % 4 == 1
        config = case.random_config(int(case.rng.integers(1, 5)), random_taps)
        esn0 = float(case.rng.uniform(4.0, 12.0))
        case.add_burst(int(symbols), config, esn0)
    return case


def stalls(scaling):
    case = Case("stalls", "short bursts at one iteration, output stalls", 13, scaling)
    config = case.add_config(iterations=1, start_parity=1)
    lengths = [1, 64] + list(case.rng.integers(1, 65, 8))
    for symbols in lengths:
        case.add_burst(int(symbols), config)
    return case


def commits(scaling):
    case = Case("commits", "two settings alternating, for commit races", 14, scaling)
    first = case.add_config(iterations=2, start_parity=0, f1=31, f2=64)
    second = case.add_config(iterations=2, start_parity=1, f1=105, f2=38)
    for index in range(9):
        config, other = (first, second) if index % 2 == 0 else (second, first)
        case.add_burst(int(case.rng.integers(190, 211)), config, alternative=other)
    for _, _, _, (words, alternative_words), _ in case.expectations()[0]:
        assert words != alternative_words
    return case


def malformed(scaling):
    case = Case("malformed", "every malformed input of the framing rules", 15, scaling)
    config = case.add_config(iterations=1)

    def samples(symbols):
        return case.cpm(symbols, config, 12.0)

    # Good burst, odd count, sob and eob on one sample
    case.add_lines(samples(6), config)
    case.add_lines(samples(5)[:-1], config)
    case.add_lines(samples(1)[:1], config)

    # Missing eob with an even and an odd count, then a good burst
    case.add_lines(samples(4), config, eob=False)
    case.add_lines(samples(4)[:-1], config, eob=False)
    case.add_lines(samples(3), config)

    # Samples and an eob outside a burst
    case.add_lines(samples(2), config, sob=False, eob=False)
    case.add_lines(samples(1)[:1], config, sob=False)

    # Too long with eob, exactly 1,024 samples, too long without eob
    case.add_lines(samples(515), config)
    case.add_lines(samples(512), config)
    case.add_lines(samples(514)[:-1], config, eob=False)
    case.add_lines(samples(2), config)

    # Stray samples ending in eob, missing eob followed by a one-sample burst
    case.add_lines(samples(2)[:3], config, sob=False)
    case.add_lines(samples(3)[:-1], config, eob=False)
    case.add_lines(samples(1)[:1], config)
    case.add_lines(samples(7), config)
    return case


def iterations(scaling):
    case = Case("iterations", "iteration counts 1, 2, 3, 8, 15 and a 0 written", 16, scaling)
    for count, symbols in ((1, 128), (2, 128), (8, 128), (15, 128), (15, 40), (0, 33), (3, 96)):
        start_parity = int(case.rng.integers(0, 2))
        f1, f2 = (int(value) for value in case.rng.integers(0, 512, 2))
        config = case.add_config(iterations=count, start_parity=start_parity, f1=f1, f2=f2)
        case.add_burst(symbols, config, 6.0)
    return case


def fullscale(scaling):
    case = Case("fullscale", "full-scale samples, saturated observations", 17, scaling)
    # Pulse 1 takes pulse 0's taps as well, because its fitted taps can be all zero
    peak = max(map(abs, scaling.taps0))
    taps = [round(tap * 127 / peak) for tap in scaling.taps0]
    fitted = case.add_config(taps, taps, iterations=8, start_parity=1, shift=4)
    extreme = case.add_config(case.rng.choice([-128, 127], 8), case.rng.choice([-128, 127], 8),
                              iterations=8, start_parity=0, shift=0)
    case.add_lines(case.cpm(512, fitted, 12.0, amplitude=511), fitted)
    case.add_lines(case.rng.choice([-512, 511], (1024, 2)), extreme)
    return case


def resets(scaling):
    case = Case("resets", "short bursts for the reset runs", 18, scaling)
    once = case.add_config(iterations=1, start_parity=0)
    twice = case.add_config(iterations=2, start_parity=1, f1=57, f2=94)
    for index in range(10):
        case.add_burst(int(case.rng.integers(1, 129)), (once, twice)[index % 2])
    return case


BUILDERS = {
    "workload": workload,
    "random": random_settings,
    "stalls": stalls,
    "commits": commits,
    "malformed": malformed,
    "iterations": iterations,
    "fullscale": fullscale,
    "resets": resets,
}


README = """\
Test cases
==========

Generated by ``model/generate.py``. Regenerate with ``python3 -m model.generate`` from the
repository root. The generator uses fixed seeds, so the files only change with the model.

Each case directory holds text files of one 32-bit hex word a line, readable by
``$readmemh``:

=============  ==========================================================================
file           contents
=============  ==========================================================================
info.hex       number of records B, number of configurations C, number of sample lines S
configs.hex    eight words a configuration: TAPS0_LO, TAPS0_HI, TAPS1_LO, TAPS1_HI,
               CONTROL, PERMUTATION as written to the staging registers, then two zeros
samples.hex    one transfer a line in driving order: bit 21 eob, bit 20 sob, bits 19:10
               q, bits 9:0 i (10-bit two's complement)
bursts.hex     eight words a record: first line, number of lines, configuration index,
               expected N (0 if the lines produce no output), expected error flag,
               alternative configuration index (FFFFFFFF if none), expected number of
               output words, zero
expect.hex     32 words a record: the output words under the configuration (0 to 15),
               then under the alternative one (16 to 31), each zero-padded
=============  ==========================================================================

A record is a group of consecutive lines that the testbench drives as one unit. A burst
that ends by the next sob (its eob missing) is one record and the next burst another.
The register values are given as written, so the testbench must apply the register
file's forcing (``f1`` bit 0 set, ``f2`` bit 0 clear, an iteration count of 0 stored as 1)
just as the model does.

Cases
-----

The cycle figure is a rough estimate of the simulated time: the lane cycles of the
decode schedule spread over three lanes, plus one cycle a sample line.

{cases}

Channel and pulses
------------------

The bursts are coded with the outer (15,17) code and the permutation of their
configuration, modulated as quaternary 2RC CPM with h = 1/4 at two samples a symbol, and
sent through white Gaussian noise at the given Es/N0 (signal energy of a symbol's two
samples against the noise variance of one complex sample). Sample m is taken at
(m/2 + 1) T after the start of symbol 0's frequency pulse, four random preamble symbols
come before the burst, and the phase before symbol 0 is random with the start parity of
the configuration. The samples are rounded and saturated to 10 bits.

{fit_paragraph}

{pulses}

{scale_paragraph}
"""


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def write_readme(summaries, scaling):
    cases = table(
        ("case", "records", "configs", "lines", "dropped", "errors", "cycles", "purpose"),
        [(s["name"], s["records"], s["configs"], s["lines"], s["dropped"], s["errors"],
          s["cycles"], s["purpose"]) for s in summaries])
    pulses = table(
        ("tap", "h0", "h1", "taps0", "taps1"),
        [(j, f"{scaling.h0[j]:+.4f}", f"{scaling.h1[j]:+.4f}", scaling.taps0[j], scaling.taps1[j])
         for j in range(laurent.TAPS)])
    fit = (f"The pulses below are the least-squares fit over {laurent.FIT_SYMBOLS:,} random"
           f" symbols, with a relative residual power of {scaling.nmse:.4f}.")
    if not any(scaling.taps1):
        ratio = np.abs(scaling.h1).max() / np.abs(scaling.h0).max()
        fit += (f" The second pulse peaks at {ratio:.1%} of the first, so its taps round to"
                " zero, and only the random-tap and full-scale configurations drive pulse 1"
                " of the filter.")
    scale = (f"Sample amplitude {scaling.amplitude}, tap scale {scaling.tap_scale:.2f},"
             f" observation shift {scaling.shift}. The noiseless observations then have a"
             f" {laurent.OBSERVATION_QUANTILE:.0%} quantile of {scaling.quantile:.1f} in magnitude"
             f" and a largest magnitude of {scaling.largest}.")
    text = README.format(cases=cases, pulses=pulses, fit_paragraph=textwrap.fill(fit, 89),
                         scale_paragraph=textwrap.fill(scale, 89))
    (CASES / "README.rst").write_text(text)


def main():
    scaling = laurent.choose_scaling(np.random.default_rng(SCALING_SEED))
    summaries = []
    for builder in BUILDERS.values():
        summary = builder(scaling).write()
        summaries.append(summary)
        print(f"{summary['name']:12s} {summary['records']:3d} records {summary['lines']:6d} lines"
              f" {summary['cycles']:7d} cycles")
    write_readme(summaries, scaling)


if __name__ == "__main__":
    main()
