"""Bit-exact model of a decoding lane: Laurent filter, inner and outer SISO, iterations."""

from dataclasses import dataclass, field

import numpy as np

from . import permutation

OBSERVATION_CLIP = 14
INNER_PRIOR_CLIP = 7
OUTER_PRIOR_CLIP = 15
LLR_CLIP = 127
START_OFFSET = 32
STATES = 8

# Inner start state that the delivered A1 is wired for (specification, "Respin A1")
A1_START_STATE = 0

# Outer start offset of A2 on the encoder's start state (specification, "Respin A2")
OUTER_START_OFFSET = 32
OUTER_START_STATE = 0

# Symbols in branch order, with their Gray bits (b1, b0)
SYMBOLS = (-3, -1, 1, 3)
SYMBOL_BITS = {-3: (0, 0), -1: (0, 1), 1: (1, 1), 3: (1, 0)}
BITS_SYMBOL = {bits: symbol for symbol, bits in SYMBOL_BITS.items()}


def sat(value, clip):
    return np.clip(value, -clip, clip)


def sdiff8(a, b):
    """(a - b) mod 256 read as a signed 8-bit number."""
    return ((np.asarray(a) - b + 128) & 0xFF) - 128


def modulo_max(values):
    """Modulo-256 maximum over the last axis, as a tree of pairwise selections."""
    while values.shape[-1] > 1:
        left = values[..., 0::2]
        right = values[..., 1::2]
        values = np.where(sdiff8(left, right) >= 0, left, right)
    return values[..., 0]


# Laurent filter

def filter(samples, config):
    """Observations of a burst as an (N, 4) array of x0i, x0q, x1i, x1q.

    samples is a sequence of (i, q) pairs. An odd count is completed with a zero sample.
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    if samples.size and (samples.min() < -512 or samples.max() > 511):
        raise ValueError("samples must be 10-bit signed")
    count = (len(samples) + 1) // 2
    padded = np.zeros((2 * count + 8, 2), dtype=np.int64)
    padded[:len(samples)] = samples

    rounding = 1 << (config.shift - 1) if config.shift else 0
    observations = np.zeros((count, 4), dtype=np.int64)
    for pulse, taps in enumerate((config.taps0, config.taps1)):
        accumulator = np.zeros((count, 2), dtype=np.int64)
        for j, tap in enumerate(taps):
            accumulator += tap * padded[j:j + 2 * count:2]
        rounded = (accumulator + rounding) >> config.shift
        observations[:, 2 * pulse:2 * pulse + 2] = sat(rounded, 127)
    return observations


def observation_field(observation):
    """32-bit field {x1q, x1i, x0q, x0i} of one symbol."""
    x0i, x0q, x1i, x1q = (int(value) & 0xFF for value in observation)
    return x0i | (x0q << 8) | (x1i << 16) | (x1q << 24)


def observation_words(observations):
    """64-bit observation buffer words, symbol 2w in the low half of word w."""
    fields = [observation_field(row) for row in observations]
    if len(fields) % 2:
        fields.append(0)
    return [fields[2 * w] | (fields[2 * w + 1] << 32) for w in range(len(fields) // 2)]


# Branch metric projection

def project(xi, xq, k):
    """P(x, k) with 181/256 for 1/sqrt(2), elementwise."""
    table = projections(np.asarray(xi, dtype=np.int64), np.asarray(xq, dtype=np.int64))
    k = np.broadcast_to(np.asarray(k), table.shape[:-1])
    return np.take_along_axis(table, k[..., None], axis=-1)[..., 0]


def projections(xi, xq):
    """P(x, k) for k = 0 .. 7 along a new last axis."""
    return np.stack([
        xi,
        ((xi + xq) * 181) >> 8,
        xq,
        ((xq - xi) * 181) >> 8,
        -xi,
        ((-xi - xq) * 181) >> 8,
        -xq,
        ((xi - xq) * 181) >> 8,
    ], axis=-1)


# Trellises

@dataclass
class Trellis:
    """Branches of one trellis section, with their bit labels."""

    source: np.ndarray
    target: np.ndarray
    labels: np.ndarray
    incoming: np.ndarray = field(init=False)
    outgoing: np.ndarray = field(init=False)

    def __post_init__(self):
        branches = np.arange(len(self.source))
        self.incoming = np.array([branches[self.target == s] for s in range(STATES)])
        self.outgoing = np.array([branches[self.source == s] for s in range(STATES)])


def inner_section(parity):
    """Inner trellis at a step of phase parity q; branch 4*S + symbol index.

    Also returns the pseudo-symbol phases K0 and K1 of every branch.
    """
    source, target, labels, k0, k1 = [], [], [], [], []
    for state in range(STATES):
        p = state >> 1
        for symbol in SYMBOLS:
            b1, b0 = SYMBOL_BITS[symbol]
            p_next = (p + (symbol + 2 * parity - 1) // 2) % 4
            phase0 = (2 * p + parity + symbol) % 8
            source.append(state)
            target.append(2 * p_next + b1)
            labels.append((b1, b0))
            k0.append(phase0)
            k1.append((phase0 - 4 * b1 + 2) % 8)
    section = Trellis(np.array(source), np.array(target), np.array(labels))
    return section, np.array(k0), np.array(k1)


def outer_section():
    """Outer (15,17) trellis, branch 2*T + u, labels (u, c1, c2)."""
    source, target, labels = [], [], []
    for state in range(STATES):
        u1, u2, u3 = (state >> 2) & 1, (state >> 1) & 1, state & 1
        for u in (0, 1):
            source.append(state)
            target.append(4 * u + (state >> 1))
            labels.append((u, u ^ u2 ^ u3, u ^ u1 ^ u2 ^ u3))
    return Trellis(np.array(source), np.array(target), np.array(labels))


INNER = [inner_section(0), inner_section(1)]
OUTER = outer_section()


def inner_parities(count, start_parity):
    return (start_parity ^ (np.arange(count) & 1)).astype(np.int64)


# Branch metrics

def inner_branch_metrics(observations, priors, start_parity, observation_clip=OBSERVATION_CLIP):
    """g[n](S, a) of the inner SISO as an (..., N, 32) array.

    observations is (..., N, 4) and priors (..., N, 2) holds (L1, L0). The leading
    axes, if any, are a batch of bursts.
    """
    observations = np.asarray(observations, dtype=np.int64)
    priors = np.asarray(priors, dtype=np.int64)
    count = observations.shape[-2]
    parities = inner_parities(count, start_parity)
    k0 = np.stack([INNER[q][1] for q in parities])
    k1 = np.stack([INNER[q][2] for q in parities])
    labels = INNER[0][0].labels

    table0 = projections(observations[..., 0], observations[..., 1])
    table1 = projections(observations[..., 2], observations[..., 3])
    shape = observations.shape[:-1] + (32,)
    term0 = np.take_along_axis(table0, np.broadcast_to(k0, shape), axis=-1)
    term1 = np.take_along_axis(table1, np.broadcast_to(k1, shape), axis=-1)
    observation = sat(term0 + term1, observation_clip)

    clipped = sat(priors, INNER_PRIOR_CLIP)
    prior = labels[:, 0] * clipped[..., 0:1] + labels[:, 1] * clipped[..., 1:2]
    return observation + prior


def outer_branch_metrics(priors):
    """g[k](T, u) of the outer SISO as an (..., N, 16) array from (L1, L2) pairs."""
    clipped = sat(np.asarray(priors, dtype=np.int64), OUTER_PRIOR_CLIP)
    labels = OUTER.labels
    return labels[:, 1] * clipped[..., 0:1] + labels[:, 2] * clipped[..., 1:2]


# Recursions

@dataclass
class Recursion:
    """Metric vectors of a pass, one per step, with the true values when tracked.

    For a forward pass vectors[n] is alpha[n-1], the vector entering step n, and
    final is alpha[M-1]. For a backward pass vectors[n] is beta[n] and final is
    beta[-1]. spread[n] is the spread of the true vector computed at step n and
    compared[n] the largest difference between candidates of one state at step n.
    """

    vectors: np.ndarray
    final: np.ndarray
    true_vectors: np.ndarray = None
    spread: np.ndarray = None
    compared: np.ndarray = None


def _recursion(gammas, sections, start, backward, track):
    gammas = np.asarray(gammas, dtype=np.int64)
    batch_shape = gammas.shape[:-2]
    steps = gammas.shape[-2]
    metric = np.broadcast_to(np.asarray(start, dtype=np.int64), batch_shape + (STATES,)).copy()
    true = metric.copy()
    metric &= 0xFF
    vectors = np.zeros(batch_shape + (steps, STATES), dtype=np.int64)
    if track:
        true_vectors = np.zeros_like(vectors)
        spread = np.zeros(batch_shape + (steps,), dtype=np.int64)
        compared = np.zeros_like(spread)

    order = range(steps - 1, -1, -1) if backward else range(steps)
    for n in order:
        section = sections[n]
        vectors[..., n, :] = metric
        if backward:
            ends, groups = section.target, section.outgoing
        else:
            ends, groups = section.source, section.incoming
        candidates = (metric[..., ends] + gammas[..., n, :]) & 0xFF
        metric = modulo_max(candidates[..., groups])
        if track:
            true_vectors[..., n, :] = true
            grouped = (true[..., ends] + gammas[..., n, :])[..., groups]
            compared[..., n] = (grouped.max(-1) - grouped.min(-1)).max(-1)
            true = grouped.max(-1)
            spread[..., n] = true.max(-1) - true.min(-1)

    if track:
        return Recursion(vectors, metric, true_vectors, spread, compared)
    return Recursion(vectors, metric)


def forward_recursion(gammas, sections, start=0, track=False):
    """alpha recursion over gammas (..., M, B) with sections[n] the trellis of step n."""
    return _recursion(gammas, sections, start, False, track)


def backward_recursion(gammas, sections, track=False, start=0):
    """beta recursion from beta[M-1] = start (zeros) over gammas (..., M, B)."""
    return _recursion(gammas, sections, start, True, track)


def start_vector(start_state=None, offset=START_OFFSET):
    """Forward start: zeros, or an offset on one state (A1's inner, A2's outer)."""
    vector = np.zeros(STATES, dtype=np.int64)
    if start_state is not None:
        vector[start_state] = offset
    return vector


def outer_start_vector(outer_start=None):
    """Outer forward start: zeros in A0 and A1, 32 on state 0 in A2."""
    return start_vector(outer_start, OUTER_START_OFFSET)


# Extrinsic output

def max_by_label(metrics, labels):
    """M1 and M0 for every label bit, as two (..., steps, bits) arrays."""
    ones = []
    zeros = []
    for bit in range(labels.shape[1]):
        ones.append(metrics[..., labels[:, bit] == 1].max(-1))
        zeros.append(metrics[..., labels[:, bit] == 0].max(-1))
    return np.stack(ones, -1), np.stack(zeros, -1)


def branch_totals(alpha, beta, gammas, sources, targets):
    """The 10-bit metric m(S, a) of every branch at every step."""
    alpha_norm = sdiff8(alpha, alpha[..., :1])
    beta_norm = sdiff8(beta, beta[..., :1])
    totals = (np.take_along_axis(alpha_norm, sources, -1) + gammas
              + np.take_along_axis(beta_norm, targets, -1))
    if totals.size and (totals.min() < -512 or totals.max() > 511):
        raise OverflowError("branch metric outside 10 bits")
    return totals


# Memory words

def metric_word(vector):
    """64-bit metric store word, state 0 in bits 7:0."""
    return sum((int(value) & 0xFF) << (8 * state) for state, value in enumerate(vector))


def llr_word(pair):
    """16-bit LLR store word {e1, e0} or {e1, e2}, the second value in bits 7:0."""
    return ((int(pair[0]) & 0xFF) << 8) | (int(pair[1]) & 0xFF)


# SISO passes

@dataclass
class InnerPass:
    """One inner forward or backward pass, per step n of the burst."""

    gammas: np.ndarray
    priors: np.ndarray
    alpha: np.ndarray
    beta: np.ndarray = None
    extrinsic: np.ndarray = None


@dataclass
class OuterPass:
    """One outer forward or backward pass, per real step k."""

    gammas: np.ndarray
    priors: np.ndarray
    alpha: np.ndarray
    beta: np.ndarray = None
    extrinsic: np.ndarray = None
    decisions: np.ndarray = None


def inner_forward(observations, priors, start_parity, start_state=None):
    """Inner forward pass. alpha[n] is the vector written to the metric store at address n."""
    gammas = inner_branch_metrics(observations, priors, start_parity)
    sections = [INNER[q][0] for q in inner_parities(len(gammas), start_parity)]
    recursion = forward_recursion(gammas, sections, start_vector(start_state))
    return InnerPass(gammas, sat(np.asarray(priors), INNER_PRIOR_CLIP), recursion.vectors)


def inner_backward(forward, start_parity):
    """Inner backward pass. extrinsic[n] = (e1, e0) is written to llr_io at address n."""
    gammas = forward.gammas
    parities = inner_parities(len(gammas), start_parity)
    sections = [INNER[q][0] for q in parities]
    beta = backward_recursion(gammas, sections).vectors

    sources = np.stack([section.source for section in sections])
    targets = np.stack([section.target for section in sections])
    totals = branch_totals(forward.alpha, beta, gammas, sources, targets)
    ones, zeros = max_by_label(totals, INNER[0][0].labels)
    extrinsic = sat(ones - zeros - forward.priors, LLR_CLIP)
    return InnerPass(gammas, forward.priors, forward.alpha, beta, extrinsic)


def outer_forward(priors, outer_start=None):
    """Outer forward pass over the real steps; priors[k] is llr_io at pi(k).

    outer_start is the state that A2's start offset favours, None for equal metrics.
    """
    gammas = outer_branch_metrics(priors)
    recursion = forward_recursion(gammas, [OUTER] * len(gammas), outer_start_vector(outer_start))
    return OuterPass(gammas, sat(np.asarray(priors), OUTER_PRIOR_CLIP), recursion.vectors)


def outer_backward(forward, backward_start=0):
    """Outer backward pass. extrinsic[k] = (e1, e2) goes to llr_oi at pi(k).

    backward_start is only for tests of a wrong design, the block starts from zeros.
    """
    gammas = forward.gammas
    steps = len(gammas)
    beta = backward_recursion(gammas, [OUTER] * steps, start=backward_start).vectors
    sources = np.broadcast_to(OUTER.source, gammas.shape)
    targets = np.broadcast_to(OUTER.target, gammas.shape)
    totals = branch_totals(forward.alpha, beta, gammas, sources, targets)
    ones, zeros = max_by_label(totals, OUTER.labels)
    extrinsic = sat(ones[:, 1:] - zeros[:, 1:] - forward.priors, LLR_CLIP)
    decisions = (ones[:, 0] > zeros[:, 0]).astype(np.int64)
    return OuterPass(gammas, forward.priors, forward.alpha, beta, extrinsic, decisions)


# Decoding a burst

@dataclass
class Decoded:
    """Result of one burst: output words, symbol count, odd-count error and decisions.

    error is the odd-count rule only, the other framing errors come from framing.frame.
    history holds the decisions of every iteration, the last one equal to bits.
    changed is the A1 decision-changed flag, computed only when asked for. passes
    holds the (inner, outer) backward passes of every iteration when traced.
    """

    words: list
    n: int
    error: int
    bits: np.ndarray
    history: list
    changed: int = 0
    observations: np.ndarray = None
    passes: list = None


def pack_words(bits):
    """32-bit output words, bit 32w of the burst in bit 0 of word w."""
    words = []
    for start in range(0, len(bits), 32):
        word = 0
        for offset, bit in enumerate(bits[start:start + 32]):
            word |= int(bit) << offset
        words.append(word)
    return words


def decode(samples, config, start_state=None, changed_flag=False, trace=False, outer_start=None,
           outer_backward_start=0):
    """Decode one burst of (i, q) samples under a Config.

    start_state selects the A1 start offset of the inner forward pass, and
    changed_flag computes the A1 decision-changed flag. Both are off in A0.
    outer_start selects A2's start offset of the outer forward pass (OUTER_START_STATE
    in A2, None before). outer_backward_start is a start vector of the outer backward
    pass for tests of a wrong design. trace keeps the observations and every pass.
    """
    observations = filter(samples, config)
    count = len(observations)
    _, positions = permutation.pruned(count, config.f1, config.f2)
    positions = np.array(positions)

    to_inner = np.zeros((count, 2), dtype=np.int64)
    history = []
    passes = []
    for iteration in range(config.iterations):
        priors = to_inner if iteration else np.zeros_like(to_inner)
        forward = inner_forward(observations, priors, config.start_parity, start_state)
        inner = inner_backward(forward, config.start_parity)
        outer = outer_backward(outer_forward(inner.extrinsic[positions], outer_start), outer_backward_start)
        to_inner = np.zeros_like(to_inner)
        to_inner[positions] = outer.extrinsic
        history.append(outer.decisions)
        if trace:
            passes.append((inner, outer))

    bits = history[-1]
    changed = 0
    if changed_flag and config.iterations > 1:
        changed = int(np.any(history[-1] != history[-2]))
    result = Decoded(pack_words(bits), count, len(samples) % 2, bits, history, changed)
    if trace:
        result.observations = observations
        result.passes = passes
    return result


def descriptor(n, iterations, lane, error, sequence, changed=0):
    """24-bit burst descriptor."""
    return ((n & 0x3FF) | (iterations << 10) | (lane << 14) | (error << 16)
            | (changed << 17) | ((sequence & 0x3F) << 18))
