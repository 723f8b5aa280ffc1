"""Bit-accurate arithmetic of the RLS engine."""

TAPS = 4

P_BITS = 24
P_FRAC = 16
PI_BITS = 24
KINT_BITS = 20
GAIN_BITS = 18
RECIP_FRAC = 18

DELTA = 16 << P_FRAC
BOUND = 64 << P_FRAC

SEED_INDEX_BITS = 8
SEED_FRAC = 12
MANT_FRAC = 20


def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat_flag(value, bits):
    clamped = sat(value, bits)
    return clamped, clamped != value


def seed(index):
    # reciprocal of the interval midpoint 1 + (index + 0.5) / 256, rounded
    denominator = 2 * (1 << SEED_INDEX_BITS) + 2 * index + 1
    numerator = 1 << (SEED_FRAC + SEED_INDEX_BITS + 1)
    return (2 * numerator + denominator) // (2 * denominator)


def reciprocal(value):
    """Return (G, steps) with G ~ 2^49 / value, the reciprocal at scale 2^-18
    of a value at scale 2^-31. value must be at least 2^30."""
    msb = value.bit_length() - 1
    mant = value >> (msb - MANT_FRAC)
    index = (mant >> (MANT_FRAC - SEED_INDEX_BITS)) & ((1 << SEED_INDEX_BITS) - 1)
    y0 = seed(index)

    # one Newton step, y1 = y0 (2 - m y0), written as y0 + y0 (1 - m y0)
    product = mant * y0
    error = (1 << (MANT_FRAC + SEED_FRAC)) - product
    y1_full = (y0 << (MANT_FRAC + SEED_FRAC)) + y0 * error

    # y1_full is 1 / m at 2^-44; scale to 2^-18 with one rounding
    return rnd(y1_full, msb - 5)


def inverse_lambda(lam):
    return reciprocal(lam << 15)


class RlsState:
    """P is kept as its upper triangle: diag[i] (real) and off[(i, j)] for
    i < j as (re, im)."""

    def __init__(self):
        self.load()

    def load(self):
        self.diag = [DELTA] * TAPS
        self.off = {(i, j): (0, 0) for i in range(TAPS) for j in range(i + 1, TAPS)}

    def entry(self, i, j):
        if i == j:
            return (self.diag[i], 0)
        if i < j:
            return self.off[(i, j)]
        re, im = self.off[(j, i)]
        return (re, -im)


def update(state, taps, lam):
    """One RLS update. taps: 4 complex (re, im) integers at 2^-15.
    Returns (gain, event) where gain is 4 (re, im) at 2^-16 or None when the
    update is discarded, and event tells that a bound or saturation acted."""
    event = False
    linv = inverse_lambda(lam)

    positive = all(d > 0 for d in state.diag)

    # pi = P x
    pi = []
    for i in range(TAPS):
        acc_re = 0
        acc_im = 0
        for j in range(TAPS):
            pr, pim = state.entry(i, j)
            xr, xi = taps[j]
            acc_re += pr * xr - pim * xi
            acc_im += pr * xi + pim * xr
        re, flag_re = sat_flag(rnd(acc_re, 15), PI_BITS)
        im, flag_im = sat_flag(rnd(acc_im, 15), PI_BITS)
        event |= flag_re or flag_im
        pi.append((re, im))

    # s = x^H pi, alpha = lambda + s
    s = sum(taps[i][0] * pi[i][0] + taps[i][1] * pi[i][1] for i in range(TAPS))

    if s < 0 or not positive:
        state.load()
        return None, True

    alpha = (lam << 15) + s
    g = reciprocal(alpha)

    # gain and pi / lambda
    kint = []
    gain = []
    pil = []
    for i in range(TAPS):
        k_pair = []
        out_pair = []
        pil_pair = []
        for part in pi[i]:
            k, flag = sat_flag(rnd(part * g, RECIP_FRAC), KINT_BITS)
            event |= flag
            k_pair.append(k)
            out, flag = sat_flag(k, GAIN_BITS)
            event |= flag
            out_pair.append(out)
            p, flag = sat_flag(rnd(part * linv, RECIP_FRAC), PI_BITS)
            event |= flag
            pil_pair.append(p)
        kint.append(tuple(k_pair))
        gain.append(tuple(out_pair))
        pil.append(tuple(pil_pair))

    # P / lambda, then P' = P / lambda - k (pi / lambda)^H
    def scaled(value):
        return sat_flag(rnd(value * linv, RECIP_FRAC), P_BITS)

    def less(value, product):
        return sat_flag(value - rnd(product, 16), P_BITS)

    new_diag = []
    for i in range(TAPS):
        kr, ki = kint[i]
        lr, li = pil[i]
        value, flag_a = scaled(state.diag[i])
        value, flag_d = less(value, kr * lr + ki * li)
        event |= flag_a or flag_d
        new_diag.append(value)
    new_off = {}
    for (i, j), (pr, pim) in state.off.items():
        kr, ki = kint[i]
        lr, li = pil[j]
        re, flag_a = scaled(pr)
        im, flag_b = scaled(pim)
        re, flag_c = less(re, kr * lr + ki * li)
        im, flag_d = less(im, ki * lr - kr * li)
        event |= flag_a or flag_b or flag_c or flag_d
        new_off[(i, j)] = (re, im)
    state.diag = new_diag
    state.off = new_off

    if any(d >= BOUND for d in new_diag):
        state.load()
        event = True

    return gain, event
