"""Tests of the reference model: metric bounds, permutation, decoding, framing, cases."""

import itertools
import sys
from pathlib import Path

import numpy as np
import pytest

# The model package sits at the repository root, which plain pytest leaves off the path
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import generate, generate_a1, generate_a2, laurent, modulator, permutation
from model import receiver as rx
from model.config import Config
from model.framing import frame

STEPS = 512
SATURATED = 127

# Metric-spread bounds of the specification's table
# The settled figures are those from depth D on, the early ones those of the first D steps.
INNER_DEPTH = 2
OUTER_DEPTH = 3
INNER_BOUNDS = {"spread": 84, "spread_first": 74, "spread_settled": 84,
                "compared": 126, "compared_early": 116, "compared_settled": 126}
OUTER_BOUNDS = {"spread": 92, "spread_first": 62, "spread_settled": 90,
                "compared": 122, "compared_early": 122, "compared_settled": 120}


# Saturated input patterns

def inner_path(count, start_parity, rng):
    """Symbols of a random path with the K0, K1 phases and bits of each step."""
    symbols = rng.choice(rx.SYMBOLS, count)
    k0, k1 = modulator.pseudo_phases(symbols, 2 * int(rng.integers(0, 4)) + start_parity)
    bits = np.array([rx.SYMBOL_BITS[int(a)] for a in symbols])
    return k0, k1, bits


def phase_vector(k):
    """Observation at full scale pointing at phase k, components in -127, 0, 127."""
    angle = np.pi / 4 * np.asarray(k)
    return np.stack([np.rint(np.cos(angle)), np.rint(np.sin(angle))], -1).astype(int) * SATURATED


def inner_patterns(start_parity, rng):
    """Observation and a-priori patterns of 512 steps at plus and minus 127."""
    k0, k1, bits = inner_path(STEPS, start_parity, rng)
    matched = np.concatenate([phase_vector(k0), phase_vector(k1)], -1)
    signs = np.array([1, -1, 1, -1])
    alternate = np.where(np.arange(STEPS)[:, None] % 2 == 0, 1, -1) * signs * SATURATED
    observations = [
        np.full((STEPS, 4), SATURATED),
        np.full((STEPS, 4), -SATURATED),
        np.broadcast_to(signs * SATURATED, (STEPS, 4)),
        alternate,
        matched,
        -matched,
        rng.choice([-SATURATED, SATURATED], (STEPS, 4)),
        rng.choice([-SATURATED, 0, SATURATED], (STEPS, 4)),
        rng.integers(-SATURATED, SATURATED + 1, (STEPS, 4)),
    ]
    priors = [
        np.zeros((STEPS, 2), dtype=int),
        np.full((STEPS, 2), SATURATED),
        np.full((STEPS, 2), -SATURATED),
        np.broadcast_to([SATURATED, -SATURATED], (STEPS, 2)),
        (2 * bits - 1) * SATURATED,
        (1 - 2 * bits) * SATURATED,
        rng.choice([-SATURATED, SATURATED], (STEPS, 2)),
    ]
    pairs = list(itertools.product(observations, priors))
    return np.stack([o for o, _ in pairs]), np.stack([p for _, p in pairs])


def outer_patterns(rng):
    bits = rng.integers(0, 2, STEPS)
    c1, c2 = modulator.encode(bits)
    matched = np.stack([2 * c1 - 1, 2 * c2 - 1], -1) * SATURATED
    return np.stack([
        np.full((STEPS, 2), SATURATED),
        np.full((STEPS, 2), -SATURATED),
        np.broadcast_to([SATURATED, -SATURATED], (STEPS, 2)),
        np.where(np.arange(STEPS)[:, None] % 2 == 0, SATURATED, -SATURATED) * np.ones((1, 2), int),
        matched,
        -matched,
        rng.choice([-SATURATED, SATURATED], (STEPS, 2)),
        rng.choice([-SATURATED, 0, SATURATED], (STEPS, 2)),
        rng.integers(-SATURATED, SATURATED + 1, (STEPS, 2)),
    ])


# Greedy adversary

INNER_CANDIDATES = (
    np.array(list(itertools.product((-SATURATED, 0, SATURATED), repeat=4)) * 9),
    np.repeat(np.array(list(itertools.product((-SATURATED, 0, SATURATED), repeat=2))), 81, 0),
)
OUTER_CANDIDATES = np.array(list(itertools.product((-SATURATED, 0, SATURATED), repeat=2)))


def adversary(candidate_gammas, sections, start, backward, objective):
    """Pick, step by step, the input that maximizes the spread or the compared difference.

    candidate_gammas[n] holds the branch metrics of every candidate input at step n, and
    start is a batch of start vectors. Returns the chosen candidate index per step.
    """
    metric = np.array(start, dtype=np.int64)
    choices = np.zeros((len(metric), len(sections)), dtype=int)
    order = range(len(sections) - 1, -1, -1) if backward else range(len(sections))
    for n in order:
        section = sections[n]
        ends, groups = (section.target, section.outgoing) if backward else (section.source,
                                                                           section.incoming)
        grouped = (metric[:, None, ends] + candidate_gammas[n][None])[..., groups]
        following = grouped.max(-1)
        if objective == "spread":
            score = following.max(-1) - following.min(-1)
        else:
            score = (grouped.max(-1) - grouped.min(-1)).max(-1)
        choices[:, n] = score.argmax(-1)
        metric = following[np.arange(len(metric)), choices[:, n]]
    return choices


# Bound checks

def measure(recursion, depth, backward=False):
    """Largest spread and compared difference, and whether the modulo metrics are exact.

    Steps are counted in the order that the pass computes them. The spread settles from
    step depth - 1 on, the vector that has seen depth steps, and the compared difference
    one step later.
    """
    exact = np.array_equal(recursion.vectors, recursion.true_vectors & 0xFF)
    spread, compared = recursion.spread, recursion.compared
    if backward:
        spread, compared = spread[..., ::-1], compared[..., ::-1]
    return {
        "spread": int(spread.max()),
        "spread_first": int(spread[..., 0].max()),
        "spread_settled": int(spread[..., depth - 1:].max()),
        "compared": int(compared.max()),
        "compared_early": int(compared[..., :depth].max()),
        "compared_settled": int(compared[..., depth:].max()),
        "exact": exact,
    }


def violations(figures, bounds):
    found = [f"{key} {figures[key]} > {bound}" for key, bound in bounds.items()
             if figures[key] > bound]
    if not figures["exact"]:
        found.append("modulo metrics differ from the true metrics")
    return found


def merge(figures):
    merged = {key: max(f[key] for f in figures) for key in figures[0] if key != "exact"}
    merged["exact"] = all(f["exact"] for f in figures)
    return merged


def inner_starts():
    """A0's zeros and A1's offset on each of the eight states."""
    return np.stack([rx.start_vector()] + [rx.start_vector(state) for state in range(8)])


def inner_spread_figures(start_parity, rng, observation_clip=rx.OBSERVATION_CLIP):
    """Spread figures of the inner SISO over patterns and the adversary, both directions."""
    sections = [rx.INNER[q][0] for q in rx.inner_parities(STEPS, start_parity)]
    starts = inner_starts()
    figures = []

    observations, priors = inner_patterns(start_parity, rng)
    gammas = rx.inner_branch_metrics(observations, priors, start_parity, observation_clip)
    batched = np.broadcast_to(gammas, (len(starts),) + gammas.shape)
    figures.append(measure(rx.forward_recursion(batched, sections, starts[:, None], track=True), INNER_DEPTH))
    figures.append(measure(rx.backward_recursion(gammas, sections, track=True), INNER_DEPTH, backward=True))

    observation_set, prior_set = (values[:, None] for values in INNER_CANDIDATES)
    candidates = [
        rx.inner_branch_metrics(observation_set, prior_set, int(q), observation_clip)[:, 0]
        for q in rx.inner_parities(STEPS, start_parity)
    ]
    for objective in ("spread", "compared"):
        choices = adversary(candidates, sections, starts, False, objective)
        chosen = np.stack([candidates[n][choices[:, n]] for n in range(STEPS)], 1)
        figures.append(measure(rx.forward_recursion(chosen, sections, starts, track=True), INNER_DEPTH))
        choices = adversary(candidates, sections, starts[:1], True, objective)
        chosen = np.stack([candidates[n][choices[:, n]] for n in range(STEPS)], 1)
        figures.append(measure(rx.backward_recursion(chosen, sections, track=True), INNER_DEPTH, backward=True))
    return merge(figures)


def outer_starts(offset=rx.OUTER_START_OFFSET):
    """A0's and A1's zeros and A2's offset on the encoder's start state."""
    return np.stack([rx.start_vector(), rx.start_vector(rx.OUTER_START_STATE, offset)])


def outer_spread_figures(rng, offset=rx.OUTER_START_OFFSET):
    """Spread figures of the outer SISO over patterns and the adversary, both directions."""
    sections = [rx.OUTER] * STEPS
    starts = outer_starts(offset)
    figures = []

    gammas = rx.outer_branch_metrics(outer_patterns(rng))
    batched = np.broadcast_to(gammas, (len(starts),) + gammas.shape)
    figures.append(measure(rx.forward_recursion(batched, sections, starts[:, None], track=True), OUTER_DEPTH))
    figures.append(measure(rx.backward_recursion(gammas, sections, track=True), OUTER_DEPTH, backward=True))

    candidates = [rx.outer_branch_metrics(OUTER_CANDIDATES)] * STEPS
    for objective in ("spread", "compared"):
        choices = adversary(candidates, sections, starts, False, objective)
        chosen = np.stack([candidates[n][choices[:, n]] for n in range(STEPS)], 1)
        figures.append(measure(rx.forward_recursion(chosen, sections, starts, track=True), OUTER_DEPTH))
        choices = adversary(candidates, sections, starts[:1], True, objective)
        chosen = np.stack([candidates[n][choices[:, n]] for n in range(STEPS)], 1)
        figures.append(measure(rx.backward_recursion(chosen, sections, track=True), OUTER_DEPTH, backward=True))
    return merge(figures)


@pytest.mark.parametrize("siso,start_parity", [("inner", 0), ("inner", 1), ("outer", None)])
def test_metric_spread(siso, start_parity):
    if siso == "inner":
        figures = inner_spread_figures(start_parity, np.random.default_rng(100 + start_parity))
        bounds = INNER_BOUNDS
    else:
        figures = outer_spread_figures(np.random.default_rng(200))
        bounds = OUTER_BOUNDS
    print(f"{siso} SISO, start parity {start_parity}: {figures}")
    assert violations(figures, bounds) == []


def siso_bounds(depth, branch_spread, start_spread):
    """Spread and compared bounds of one SISO from D, G and W0.

    Before D steps a vector spreads at most W0 + n*G after n steps, from then on D*G,
    and a comparison sees the spread of the entering vector plus G.
    """
    early_spread = start_spread + (depth - 1) * branch_spread
    settled_spread = depth * branch_spread
    return {"spread": max(early_spread, settled_spread), "spread_first": start_spread + branch_spread,
            "spread_settled": settled_spread,
            "compared": max(early_spread, settled_spread) + branch_spread,
            "compared_early": early_spread + branch_spread,
            "compared_settled": settled_spread + branch_spread}


def table_bounds(observation_clip=rx.OBSERVATION_CLIP, inner_prior_clip=rx.INNER_PRIOR_CLIP,
                 outer_prior_clip=rx.OUTER_PRIOR_CLIP, start_offset=rx.START_OFFSET,
                 outer_start_offset=rx.OUTER_START_OFFSET):
    """The spread table derived from the clips and the start offsets."""
    inner_g = 2 * observation_clip + 2 * inner_prior_clip
    outer_g = 2 * outer_prior_clip
    return (siso_bounds(INNER_DEPTH, inner_g, start_offset),
            siso_bounds(OUTER_DEPTH, outer_g, outer_start_offset))


def table_violations(inner, outer):
    return [f"{name} {key} {value} >= 128" for name, table in (("inner", inner), ("outer", outer))
            for key, value in table.items() if value >= 128]


def test_table_bounds():
    inner, outer = table_bounds()
    assert inner == INNER_BOUNDS and outer == OUTER_BOUNDS
    assert table_violations(inner, outer) == []


def test_table_check_detects_wider_clip():
    assert table_violations(*table_bounds(observation_clip=15)) == [
        "inner compared 132 >= 128", "inner compared_settled 132 >= 128"]


def test_table_check_detects_larger_outer_offset():
    assert table_violations(*table_bounds(outer_start_offset=38)) == [
        "outer compared 128 >= 128", "outer compared_early 128 >= 128"]


def test_spread_check_detects_unclipped_observations():
    figures = inner_spread_figures(0, np.random.default_rng(100), observation_clip=180)
    print(f"inner without the observation clip: {figures}")
    assert "modulo metrics differ from the true metrics" in violations(figures, INNER_BOUNDS)


def test_spread_check_detects_larger_outer_offset():
    figures = outer_spread_figures(np.random.default_rng(200), offset=100)
    print(f"outer with a start offset of 100: {figures}")
    assert "modulo metrics differ from the true metrics" in violations(figures, OUTER_BOUNDS)


def test_modulo_max_order_free():
    rng = np.random.default_rng(7)
    base = rng.integers(0, 1 << 16, (1000, 1))
    values = base + rng.integers(0, 128, (1000, 4))
    for order in itertools.permutations(range(4)):
        assert np.array_equal(rx.modulo_max(values[:, order] & 0xFF), values.max(-1) & 0xFF)


# Trellises

def reachable(sections):
    reach = np.eye(8, dtype=bool)
    for section in sections:
        step = np.zeros((8, 8), dtype=bool)
        step[section.source, section.target] = True
        reach = (reach.astype(int) @ step.astype(int)) > 0
    return reach


@pytest.mark.parametrize("start_parity", [0, 1])
def test_inner_trellis_depth(start_parity):
    sections = [rx.INNER[q][0] for q in rx.inner_parities(3, start_parity)]
    assert not reachable(sections[:1]).all()
    assert reachable(sections[:2]).all()
    for section in sections:
        assert section.incoming.shape == (8, 4) and section.outgoing.shape == (8, 4)


def test_outer_trellis_depth():
    assert not reachable([rx.OUTER] * 2).all()
    assert reachable([rx.OUTER] * 3).all()


def test_inner_trellis_follows_phase():
    rng = np.random.default_rng(3)
    for start_parity in (0, 1):
        symbols = rng.choice(rx.SYMBOLS, 200)
        start_phase = 2 * int(rng.integers(0, 4)) + start_parity
        previous = rng.choice([-1, 1])
        k0, k1 = modulator.pseudo_phases(symbols, start_phase)
        state = 2 * (start_phase >> 1) + int(previous > 0)
        for n, symbol in enumerate(symbols):
            q = start_parity ^ (n & 1)
            section, phases0, phases1 = rx.INNER[q]
            branch = 4 * state + rx.SYMBOLS.index(int(symbol))
            assert (phases0[branch], phases1[branch]) == (k0[n], k1[n])
            state = section.target[branch]


def test_projection():
    values = np.arange(-127, 128)
    xi, xq = np.meshgrid(values, values)
    for k in range(8):
        projected = rx.project(xi, xq, k)
        exact = xi * np.cos(np.pi * k / 4) + xq * np.sin(np.pi * k / 4)
        assert np.abs(projected - exact).max() < 1.5
        assert projected.min() >= -180 and projected.max() <= 179


# Scalar reference of the SISO equations

def scalar_projection(xi, xq, k):
    return [xi, ((xi + xq) * 181) >> 8, xq, ((xq - xi) * 181) >> 8,
            -xi, ((-xi - xq) * 181) >> 8, -xq, ((xi - xq) * 181) >> 8][k]


def clip(value, limit):
    return max(-limit, min(limit, value))


def signed8(value):
    return ((value + 128) & 0xFF) - 128


def scalar_siso(branches, steps, start, prior_clips, decide):
    """Forward, backward and extrinsic pass written straight from the equations.

    branches(n) lists (S, S', label bits, g) of step n.
    """
    alpha = [list(start)]
    for n in range(steps):
        following = [None] * 8
        for state, target, _, g in branches(n):
            candidate = (alpha[-1][state] + g) % 256
            if following[target] is None or signed8(candidate - following[target]) >= 0:
                following[target] = candidate
        alpha.append(following)

    beta = [[0] * 8]
    for n in range(steps - 1, 0, -1):
        previous = [None] * 8
        for state, target, _, g in branches(n):
            candidate = (beta[0][target] + g) % 256
            if previous[state] is None or signed8(candidate - previous[state]) >= 0:
                previous[state] = candidate
        beta.insert(0, previous)

    extrinsic, decisions = [], []
    for n in range(steps):
        best = {}
        for state, target, labels, g in branches(n):
            m = (signed8(alpha[n][state] - alpha[n][0]) + g
                 + signed8(beta[n][target] - beta[n][0]))
            for bit, value in enumerate(labels):
                best[bit, value] = max(best.get((bit, value), -1024), m)
        differences = [best[bit, 1] - best[bit, 0] for bit in range(len(labels))]
        if decide:
            decisions.append(int(differences[0] > 0))
            differences = differences[1:]
        extrinsic.append([clip(d - p, 127) for d, p in zip(differences, prior_clips(n))])
    return alpha[:-1], beta, extrinsic, decisions


def scalar_inner(observations, priors, start_parity, start):
    def branches(n):
        x0i, x0q, x1i, x1q = (int(v) for v in observations[n])
        a1, a0 = clip(int(priors[n][0]), 7), clip(int(priors[n][1]), 7)
        q = start_parity ^ (n % 2)
        for state in range(8):
            p = state >> 1
            for symbol in (-3, -1, 1, 3):
                b1, b0 = rx.SYMBOL_BITS[symbol]
                k0 = (2 * p + q + symbol) % 8
                k1 = (k0 - 4 * b1 + 2) % 8
                o = clip(scalar_projection(x0i, x0q, k0) + scalar_projection(x1i, x1q, k1), 14)
                target = 2 * ((p + (symbol + 2 * q - 1) // 2) % 4) + b1
                yield state, target, (b1, b0), o + b1 * a1 + b0 * a0

    def prior_clips(n):
        return [clip(int(v), 7) for v in priors[n]]

    return scalar_siso(branches, len(observations), start, prior_clips, False)


def scalar_outer(priors, start=(0,) * 8):
    def branches(k):
        e1, e2 = clip(int(priors[k][0]), 15), clip(int(priors[k][1]), 15)
        for state in range(8):
            u1, u2, u3 = state >> 2, (state >> 1) & 1, state & 1
            for u in (0, 1):
                c1, c2 = u ^ u2 ^ u3, u ^ u1 ^ u2 ^ u3
                yield state, 4 * u + (state >> 1), (u, c1, c2), c1 * e1 + c2 * e2

    def prior_clips(k):
        return [clip(int(v), 15) for v in priors[k]]

    return scalar_siso(branches, len(priors), list(start), prior_clips, True)


@pytest.mark.parametrize("start_parity,start_state", [(0, None), (1, None), (0, 3), (1, 6)])
def test_inner_pass_matches_scalar_reference(start_parity, start_state):
    rng = np.random.default_rng(30 + start_parity)
    observations = rng.integers(-40, 41, (41, 4))
    observations[::7] = rng.choice([-127, 127], (6, 4))
    priors = rng.integers(-127, 128, (41, 2))
    forward = rx.inner_forward(observations, priors, start_parity, start_state)
    backward = rx.inner_backward(forward, start_parity)
    alpha, beta, extrinsic, _ = scalar_inner(observations, priors, start_parity,
                                             rx.start_vector(start_state))
    assert forward.alpha.tolist() == alpha
    assert backward.beta.tolist() == beta
    assert backward.extrinsic.tolist() == extrinsic


@pytest.mark.parametrize("outer_start", [None, rx.OUTER_START_STATE])
def test_outer_pass_matches_scalar_reference(outer_start):
    rng = np.random.default_rng(40)
    priors = rng.integers(-127, 128, (57, 2))
    priors[::5] = rng.choice([-127, 127], (12, 2))
    forward = rx.outer_forward(priors, outer_start)
    backward = rx.outer_backward(forward)
    alpha, beta, extrinsic, decisions = scalar_outer(priors, rx.outer_start_vector(outer_start))
    assert forward.alpha.tolist() == alpha
    assert backward.beta.tolist() == beta
    assert backward.extrinsic.tolist() == extrinsic
    assert backward.decisions.tolist() == decisions


def test_trace_links_the_stores():
    rng = np.random.default_rng(41)
    config = Config(taps0=(55, 82, 55, 9, 0, 0, 0, 0), shift=11, iterations=3, f1=105, f2=38)
    result = rx.decode(rng.integers(-200, 200, (90, 2)), config, trace=True)
    _, positions = permutation.pruned(45, 105, 38)
    for (inner, outer), (following, _) in zip(result.passes, result.passes[1:]):
        assert np.array_equal(outer.priors, rx.sat(inner.extrinsic[positions], 15))
        stored = np.zeros((45, 2), dtype=int)
        stored[positions] = outer.extrinsic
        assert np.array_equal(following.priors, rx.sat(stored, 7))
    assert not result.passes[0][0].priors.any()
    assert rx.metric_word([1, 2, 3, 4, 5, 6, 7, 255]) == 0xFF07060504030201
    assert rx.llr_word((-1, 2)) == 0xFF02


# Filter and configuration

def test_filter_rounding_and_packing():
    config = Config(taps0=(1, 0, 0, 0, 0, 0, 0, 0), taps1=(0, -1, 0, 0, 0, 0, 0, 0), shift=2)
    samples = [(5, -6), (6, 7), (-2, 2), (511, -512)]
    observations = rx.filter(samples, config)
    assert observations.tolist() == [[1, -1, -1, -2], [0, 1, -127, 127]]
    assert rx.observation_words(observations) == [0xFEFFFF01 | (0x7F810100 << 32)]

    config = Config(taps0=(127,) * 8, taps1=(-128,) * 8, shift=0)
    observations = rx.filter([(511, -512)] * 7, config)
    assert observations[0].tolist() == [127, -127, -127, 127]
    assert len(observations) == 4 and len(rx.observation_words(observations)) == 2

    config = Config(taps0=(3,) + (0,) * 7, taps1=(0,) * 8, shift=1)
    assert rx.filter([(1, -1), (0, 0)], config)[0, :2].tolist() == [2, -1]


def test_register_forcing():
    config = Config.from_registers(0x807F0102, 0, 0xFF, 0, 0x0B10, 0x00410020)
    assert config.taps0[:4] == (2, 1, 127, -128) and config.taps1[0] == -1
    assert (config.iterations, config.start_parity, config.shift) == (1, 1, 11)
    assert (config.f1, config.f2) == (33, 64)
    assert Config.from_registers(*config.registers()) == config
    assert config.bus() >> 150 == 0x11


# Permutation

SETTINGS = [(31, 64), (0, 0), (1, 0), (511, 510), (105, 38), (2, 65), (17, 1), (256, 257)]


@pytest.mark.parametrize("f1_raw,f2_raw", SETTINGS)
def test_pruned_permutation_is_bijection(f1_raw, f2_raw):
    config = Config.from_registers(0, 0, 0, 0, 8, f1_raw | (f2_raw << 16))
    assert config.f1 % 2 == 1 and config.f2 % 2 == 0
    values = np.array(permutation.direct(config.f1, config.f2))
    assert sorted(values) == list(range(512))
    for n in range(1, 513):
        raw, positions = permutation.pruned(n, config.f1, config.f2)
        assert sorted(positions) == list(range(n))
        assert raw == sorted(raw)
        assert np.array_equal(values[raw], positions)


@pytest.mark.parametrize("f1_raw,f2_raw", SETTINGS)
def test_recurrence_matches_direct(f1_raw, f2_raw):
    config = Config.from_registers(0, 0, 0, 0, 8, f1_raw | (f2_raw << 16))
    direct = permutation.direct(config.f1, config.f2)
    assert permutation.recurrence_forward(config.f1, config.f2) == direct
    assert permutation.recurrence_backward(config.f1, config.f2) == direct[::-1]


def test_recurrence_all_settings():
    for f1 in range(1, 512, 2):
        for f2 in range(0, 512, 34):
            direct = permutation.direct(f1, f2)
            assert permutation.recurrence_forward(f1, f2) == direct
            assert permutation.recurrence_backward(f1, f2) == direct[::-1]


# Decoding

@pytest.fixture(scope="module")
def scaling():
    return laurent.choose_scaling(np.random.default_rng(generate.SCALING_SEED))


def bit_errors(scaling, symbols, esn0_db, iterations, seed, **settings):
    rng = np.random.default_rng(seed)
    config = scaling.config(iterations=iterations, **settings)
    bits, channel, preamble, start_phase = modulator.random_burst(
        symbols, config.f1, config.f2, config.start_parity, rng)
    samples = modulator.quantize(modulator.waveform(channel, preamble, start_phase),
                                 scaling.amplitude, esn0_db, rng)
    result = rx.decode(samples, config)
    assert result.n == symbols and result.error == 0
    assert result.words == rx.pack_words(result.bits)
    return [int((history != bits).sum()) for history in result.history]


def test_scaling(scaling):
    assert scaling.nmse < 0.1
    assert 10 <= scaling.quantile <= 12 and scaling.largest <= 16
    assert max(map(abs, scaling.taps0 + scaling.taps1)) <= 127


@pytest.mark.parametrize("symbols,start_parity,f1,f2",
                         [(512, 0, 31, 64), (512, 1, 105, 38), (300, 0, 31, 64), (200, 1, 17, 2),
                          (128, 0, 255, 130), (100, 1, 31, 64)])
def test_decode_high_snr(scaling, symbols, start_parity, f1, f2):
    errors = bit_errors(scaling, symbols, 12.0, 8, symbols + start_parity,
                        start_parity=start_parity, f1=f1, f2=f2)
    assert errors[-1] == 0


def test_iterations_reduce_errors(scaling):
    totals = np.zeros(8, dtype=int)
    for seed in range(3):
        totals += bit_errors(scaling, 512, 8.0, 8, 50 + seed)
    print(f"bit errors at 8 dB over 3 x 512 bits, iterations 1 to 8: {totals.tolist()}")
    assert totals[-1] < totals[0] / 4


def test_output_words_zero_beyond_n():
    config = Config(taps0=(64,) * 8, taps1=(0,) * 8, shift=0, iterations=1)
    rng = np.random.default_rng(9)
    for count in (1, 31, 33, 63, 64):
        result = rx.decode(rng.integers(-512, 512, (count, 2)), config)
        assert len(result.words) == (result.n + 31) // 32
        assert result.words[-1] >> (result.n - 32 * (len(result.words) - 1)) == 0


def test_changed_flag(scaling):
    rng = np.random.default_rng(21)
    config = scaling.config(iterations=4)
    bits, channel, preamble, start_phase = modulator.random_burst(256, 31, 64, 0, rng)
    samples = modulator.quantize(modulator.waveform(channel, preamble, start_phase),
                                 scaling.amplitude, 6.0, rng)
    result = rx.decode(samples, config, changed_flag=True)
    assert result.changed == int(np.any(result.history[-1] != result.history[-2]))
    assert rx.decode(samples, config).changed == 0
    single = Config(**{**config.__dict__, "iterations": 1})
    assert rx.decode(samples, single, changed_flag=True).changed == 0


def test_start_offset_reaches_outputs(scaling):
    rng = np.random.default_rng(22)
    config = scaling.config(iterations=1)
    samples = rng.integers(-200, 200, (40, 2))
    observations = rx.filter(samples, config)
    plain = rx.inner_forward(observations, np.zeros((20, 2), int), 0)
    offset = rx.inner_forward(observations, np.zeros((20, 2), int), 0, start_state=5)
    assert offset.alpha[0].tolist() == [0, 0, 0, 0, 0, 32, 0, 0]
    assert plain.alpha[0].tolist() == [0] * 8


# Respin A1

def noisy_burst(scaling, rng, symbols, esn0_db, start_state=None, **settings):
    config = scaling.config(**settings)
    bits, channel, preamble, start_phase = modulator.random_burst(
        symbols, config.f1, config.f2, config.start_parity, rng, start_state)
    samples = modulator.quantize(modulator.waveform(channel, preamble, start_phase),
                                 scaling.amplitude, esn0_db, rng)
    return bits, samples, config


def register_flag(result, stale, combine=np.bitwise_xor):
    """Decision-changed flag formed in the decision register, as the A1 flop forms it.

    Every outer backward pass shifts its decisions in at position 511, bit N-1 first, and
    512-N zeros go in before the final pass when there are several iterations. stale is
    the register and flag left by the lane's previous burst. Returns the flag and the
    output words read from the register.
    """
    register, flag = list(stale[0]), stale[1]
    iterations = len(result.history)
    for iteration, decisions in enumerate(result.history, 1):
        final = iteration == iterations
        if final and iterations > 1:
            register = register[512 - result.n:] + [0] * (512 - result.n)
        for shift, k in enumerate(range(result.n - 1, -1, -1)):
            leaving, entering = register[0], int(decisions[k])
            if final:
                flag = (flag and shift != 0) or bool(combine(leaving, entering) and iterations > 1)
            register = register[1:] + [entering]
    return int(flag), rx.pack_words([register[511 - k] for k in range(result.n)])


def flag_bursts(scaling):
    rng = np.random.default_rng(61)
    stale = (list(rng.integers(0, 2, 512)), True)
    bursts = []
    for symbols, iterations, esn0 in ((512, 2, 1.5), (512, 4, 12.0), (300, 3, 2.0), (300, 4, 5.0), (170, 2, 2.0),
                                      (171, 8, 12.0), (40, 2, 1.0), (17, 1, 2.0), (1, 2, 2.0),
                                      (200, 1, 12.0), (96, 4, 1.0)):
        _, samples, config = noisy_burst(scaling, rng, symbols, esn0, iterations=iterations)
        bursts.append((rx.decode(samples, config, changed_flag=True), stale))
        stale = (list(rng.integers(0, 2, 512)), bool(rng.integers(0, 2)))
    return bursts


def test_changed_flag_follows_decision_register(scaling):
    seen = set()
    settled = 0
    for result, stale in flag_bursts(scaling):
        flag, words = register_flag(result, stale)
        assert words == result.words
        assert flag == result.changed
        seen.add((len(result.history) > 1, flag))
        settled += flag == 0 and np.any(result.history[0] != result.history[-1])
    assert seen == {(False, 0), (True, 0), (True, 1)}
    assert settled


def test_changed_flag_register_detects_and(scaling):
    misses = [result.changed for result, stale in flag_bursts(scaling)
              if register_flag(result, stale, np.bitwise_and)[0] != result.changed]
    assert misses


def test_revised_preamble_leaves_start_state():
    for start_parity in (0, 1):
        for state in range(8):
            rng = np.random.default_rng(70 + state)
            plain = modulator.random_burst(20, 31, 64, start_parity, rng)
            after_plain = rng.integers(0, 1 << 30)
            rng = np.random.default_rng(70 + state)
            bits, symbols, preamble, start_phase = modulator.random_burst(20, 31, 64, start_parity, rng, state)
            assert rng.integers(0, 1 << 30) == after_plain
            assert np.array_equal(bits, plain[0]) and np.array_equal(symbols, plain[1])
            assert start_phase == 2 * (state >> 1) + start_parity
            assert 2 * (start_phase >> 1) + int(preamble[-1] > 0) == state
            assert np.array_equal(np.abs(preamble), np.abs(plain[2]))


def test_start_offset_twin_states_decode_alike(scaling):
    rng = np.random.default_rng(80)
    for start_parity in (0, 1):
        _, samples, config = noisy_burst(scaling, rng, 24, 4.0, iterations=2, start_parity=start_parity)
        for state in range(0, 8, 2):
            even = rx.decode(samples, config, state, trace=True)
            odd = rx.decode(samples, config, state + 1, trace=True)
            assert even.words == odd.words
            for (inner_even, _), (inner_odd, _) in zip(even.passes, odd.passes):
                assert np.array_equal(inner_even.extrinsic, inner_odd.extrinsic)
                assert np.array_equal(inner_even.alpha[1:], inner_odd.alpha[1:])
                assert not np.array_equal(inner_even.alpha[0], inner_odd.alpha[0])


def test_start_offset_favours_its_phase(scaling):
    rng = np.random.default_rng(81)
    errors = {name: 0 for name in ("start", "twin", "quarter", "three_quarters")}
    for trial in range(96):
        state = (trial // 2) % 8
        bits, samples, config = noisy_burst(scaling, rng, 16, 6.0, state, iterations=1,
                                            start_parity=trial % 2)
        for name, offset in (("start", state), ("twin", state ^ 1), ("quarter", (state + 2) % 8),
                             ("three_quarters", (state + 6) % 8)):
            errors[name] += int((rx.decode(samples, config, offset).bits != bits).sum())
    print(f"bit errors over 96 bursts of 16 symbols at 6 dB, one iteration: {errors}")
    assert errors["twin"] == errors["start"]
    assert errors["start"] < min(errors["quarter"], errors["three_quarters"])


# Respin A2

def outer_start_bursts(scaling, seed, count, symbols, esn0_db, iterations):
    rng = np.random.default_rng(seed)
    return [noisy_burst(scaling, rng, symbols, esn0_db, rx.A1_START_STATE, iterations=iterations,
                        start_parity=trial % 2) for trial in range(count)]


def a2_decode(samples, config, **changes):
    options = {"outer_start": rx.OUTER_START_STATE, **changes}
    return rx.decode(samples, config, rx.A1_START_STATE, changed_flag=True, **options)


def test_outer_start_offset_reaches_outputs(scaling):
    priors = np.zeros((20, 2), int)
    assert rx.outer_forward(priors, rx.OUTER_START_STATE).alpha[0].tolist() == [32, 0, 0, 0, 0, 0, 0, 0]
    assert rx.outer_forward(priors).alpha[0].tolist() == [0] * 8
    changed = [a2_decode(samples, config).words != a2_decode(samples, config, outer_start=None).words
               for _, samples, config in outer_start_bursts(scaling, 90, 12, 24, 3.0, 2)]
    print(f"bursts of 24 symbols at 3 dB whose words change with the outer offset: {sum(changed)} of 12")
    assert any(changed)


def test_outer_backward_offset_changes_outputs(scaling):
    backward_start = rx.outer_start_vector(rx.OUTER_START_STATE)
    changed = [a2_decode(samples, config).words
               != a2_decode(samples, config, outer_backward_start=backward_start).words
               for _, samples, config in outer_start_bursts(scaling, 91, 12, 24, 3.0, 2)]
    print(f"bursts of 24 symbols at 3 dB whose words change with a backward offset: {sum(changed)} of 12")
    assert any(changed)


def test_outer_start_offset_favours_encoder_start(scaling):
    errors = {name: 0 for name in ("start", "equal", "other")}
    for bits, samples, config in outer_start_bursts(scaling, 92, 96, 16, 4.0, 1):
        for name, outer_start in (("start", rx.OUTER_START_STATE), ("equal", None),
                                  ("other", generate_a2.WRONG_OUTER_STATE)):
            errors[name] += int((a2_decode(samples, config, outer_start=outer_start).bits != bits).sum())
    print(f"bit errors over 96 bursts of 16 symbols at 4 dB, one iteration: {errors}")
    assert errors["start"] < errors["equal"] < errors["other"]


# Framing

def lines_of(count, sob=True, eob=True, value=1):
    return [(value, -value, int(sob and k == 0), int(eob and k == count - 1)) for k in range(count)]


def outcome(lines):
    framing = frame(lines)
    return [(b.first_line, b.n, b.error) for b in framing.bursts], framing.dropped, framing.errors


def test_framing_good_burst():
    assert outcome(lines_of(10)) == ([(0, 5, 0)], 0, 0)


def test_framing_odd_count():
    framing = frame(lines_of(9))
    assert [(b.n, b.error) for b in framing.bursts] == [(5, 1)]
    assert rx.filter(framing.bursts[0].samples, Config(taps0=(0,) * 7 + (1,), shift=0))[-1, 0] == 0


def test_framing_sob_and_eob_on_one_sample():
    assert outcome(lines_of(1)) == ([(0, 1, 1)], 0, 1)


def test_framing_sob_inside_burst():
    assert outcome(lines_of(6, eob=False) + lines_of(4)) == ([(0, 3, 1), (6, 2, 0)], 0, 1)
    assert outcome(lines_of(7, eob=False) + lines_of(1)) == ([(0, 4, 1), (7, 1, 1)], 0, 2)


def test_framing_too_long():
    assert outcome(lines_of(1030)) == ([(0, 512, 1)], 6, 1)
    assert outcome(lines_of(1024)) == ([(0, 512, 0)], 0, 0)
    assert outcome(lines_of(1025)) == ([(0, 512, 1)], 1, 1)
    assert outcome(lines_of(1027, eob=False) + lines_of(2)) == ([(0, 512, 1), (1027, 1, 0)], 3, 1)


def test_framing_orphans_and_stray_eob():
    assert outcome(lines_of(3, sob=False, eob=False) + lines_of(2)) == ([(3, 1, 0)], 3, 0)
    assert outcome(lines_of(1, sob=False) + lines_of(2)) == ([(1, 1, 0)], 1, 0)
    assert outcome(lines_of(4) + lines_of(2, sob=False)) == ([(0, 2, 0)], 2, 0)


def test_framing_open_burst():
    framing = frame(lines_of(5, eob=False))
    assert framing.bursts == [] and framing.open_burst.n == 3


# Generated cases

@pytest.mark.parametrize("name", list(generate.BUILDERS))
def test_case_files(name):
    configs, lines, records = generate.load_case(name)
    framing = frame(lines)
    bursts = {burst.first_line: burst for burst in framing.bursts}
    assert framing.open_burst is None
    assert sum(record["lines"] for record in records) == len(lines)
    checked = False
    for record in records:
        burst = bursts.get(record["first"])
        assert record["n"] == (burst.n if burst else 0)
        assert record["error"] == (burst.error if burst else 0)
        assert record["words"] == (record["n"] + 31) // 32
        if burst and not checked and burst.n * configs[record["config"]].iterations <= 1024:
            words = rx.decode(burst.samples, configs[record["config"]]).words
            assert record["expect"] == words + [0] * (16 - len(words))
            checked = True
    assert checked or name in ("workload", "fullscale")


@pytest.mark.parametrize("name", list(generate_a1.BUILDERS))
def test_a1_case_files(name):
    configs, lines, records = generate.load_case(name, generate_a1.A1_CASES)
    bursts = {burst.first_line: burst for burst in frame(lines).bursts}
    checked = 0
    for record in records:
        burst = bursts.get(record["first"])
        if burst is None or burst.n * configs[record["config"]].iterations > 2048:
            continue
        result = rx.decode(burst.samples, configs[record["config"]], rx.A1_START_STATE, changed_flag=True)
        assert record["expect"] == result.words + [0] * (16 - len(result.words))
        assert record["flags"] & 1 == result.changed
        checked += 1
        if checked == 3:
            break
    assert checked or name in ("workload", "fullscale")


@pytest.mark.parametrize("name", list(generate_a2.BUILDERS))
def test_a2_case_files(name):
    configs, lines, records = generate.load_case(name, generate_a2.A2_CASES)
    if name in generate_a1.BUILDERS:
        assert lines == generate.load_case(name, generate_a1.A1_CASES)[1]
    bursts = {burst.first_line: burst for burst in frame(lines).bursts}
    checked = 0
    for record in records:
        burst = bursts.get(record["first"])
        if burst is None or burst.n * configs[record["config"]].iterations > 2048:
            continue
        result = a2_decode(burst.samples, configs[record["config"]])
        assert record["expect"] == result.words + [0] * (16 - len(result.words))
        assert record["flags"] & 1 == result.changed
        checked += 1
        if checked == 3:
            break
    assert checked or name in ("workload", "fullscale")


def test_a2_start_case(monkeypatch):
    configs, lines, records = generate.load_case("a2_start", generate_a2.A2_CASES)
    backward_start = rx.outer_start_vector(rx.OUTER_START_STATE)
    bursts = list(zip(frame(lines).bursts, records))
    classes = set()
    for burst, record in bursts:
        config = configs[record["config"]]
        words = a2_decode(burst.samples, config).words
        assert record["expect"] == words + [0] * (16 - len(words))
        for changes in ({"outer_start": None}, {"outer_backward_start": backward_start},
                        {"outer_start": generate_a2.WRONG_OUTER_STATE}):
            assert a2_decode(burst.samples, config, **changes).words != words, changes
        classes.add((config.iterations, burst.n == 512, config.start_parity))
    assert classes == set(itertools.product((1, 2, 8), (False, True), (0, 1)))

    # Half the offset is not required to change every burst, but it must change one.
    monkeypatch.setattr(rx, "OUTER_START_OFFSET", 16)
    changed = [a2_decode(burst.samples, configs[record["config"]]).words != record["expect"][:record["words"]]
               for burst, record in bursts]
    print(f"a2_start bursts whose words change with an offset of 16: {sum(changed)} of {len(changed)}")
    assert any(changed)
