"""Quadratic permutation on 512 positions, pruned to the burst length."""

SIZE = 512
MASK = SIZE - 1


def direct(f1, f2):
    """f(i) for i = 0 .. 511 from the polynomial."""
    return [(f1 * i + f2 * i * i) & MASK for i in range(SIZE)]


def recurrence_forward(f1, f2):
    """f(i) for i = 0 .. 511 by the adder recurrence of perm_addr, in increasing i."""
    values = []
    f = 0
    g = (f1 + f2) & MASK
    for _ in range(SIZE):
        values.append(f)
        f = (f + g) & MASK
        g = (g + 2 * f2) & MASK
    return values


def recurrence_backward(f1, f2):
    """f(i) for i = 511 down to 0 by the backward recurrence, in the order produced."""
    values = []
    f = (f2 - f1) & MASK
    g = (f1 - 3 * f2) & MASK
    for _ in range(SIZE):
        values.append(f)
        f = (f - g) & MASK
        g = (g - 2 * f2) & MASK
    return values


def raw_steps(n, f1, f2):
    """(i, f(i), skip) for every raw index of an outer pass, in forward order."""
    return [(i, f, f >= n) for i, f in enumerate(direct(f1, f2))]


def pruned(n, f1, f2):
    """Raw index i_k and channel position pi(k) of each real step k = 0 .. n-1."""
    steps = [(i, f) for i, f in enumerate(direct(f1, f2)) if f < n]
    return [i for i, _ in steps], [f for _, f in steps]
