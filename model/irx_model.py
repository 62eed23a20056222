"""Bit-exact model of the inner receiver datapath (doc/plan.rst, Arithmetic)."""

from dataclasses import dataclass
from functools import lru_cache

import numpy as np

SUBBANDS = 512
WINDOW = 2048
TAPS = 1024
FIRST_OUT = 40
LAST_OUT = 473
FIRST_ACTIVE = 41
LAST_ACTIVE = 472
PILOTS = 41 + 16 * np.arange(27)
TIMING_SUBBAND = 458
TIMING_FIRST = 42
TIMING_LAST = 105
ACQUIRE_UPDATES = 8
ACQUIRE_WAIT = 2
ACQUIRE_RATIO = 3
ACQUIRE_RATIO_SHIFT = 6
WIN_SHIFT = 13
PASS_SHIFT = 2
PROPORTIONAL_LIMIT = 1 << 14
INTEGRATOR_LIMIT = 1 << 13


@dataclass(frozen=True)
class Arithmetic:
    """Word lengths of the filter bank. The defaults are the plan's.

    lane_shift rounds each window product before the four are summed.
    engine_guard None forms the 16-point sums exactly; a number g rounds each
    twiddled value of the radix-4 engine to g bits below the final rounding,
    per complex part (part), per real product (product), or by truncated
    canonical signed digits with digit_extra more bits (digit).
    """

    win_shift: int = WIN_SHIFT
    pass_shift: int = PASS_SHIFT
    lane_shift: int = 8
    twiddle_bits: int = 16
    engine_bits: int = 16
    engine_guard: int | None = 2
    engine_rounding: str = "digit"
    digit_extra: int = 1


ARITHMETIC = Arithmetic()

# Exact window sums and exact 16-point sums, kept for comparison
RELEASE_1_1 = Arithmetic(win_shift=13, pass_shift=2, lane_shift=0, twiddle_bits=16, engine_bits=16,
                         engine_guard=None, engine_rounding="part", digit_extra=0)


# fixed-point primitives

def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat(x, bits=16):
    return np.clip(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def quantize(w, bits):
    w = np.asarray(w, dtype=complex)
    scale = 1 << (bits - 1)
    return (sat(np.round(scale * w.real).astype(np.int64), bits),
            sat(np.round(scale * w.imag).astype(np.int64), bits))


def q16(w):
    return quantize(w, 16)


def cmul(ar, ai, wr, wi, shift=15):
    return (sat(rnd(ar * wr - ai * wi, shift)), sat(rnd(ar * wi + ai * wr, shift)))


# constants

_m = np.arange(256)
_n2, _k1 = np.meshgrid(np.arange(16), np.arange(16), indexing="ij")


@lru_cache(maxsize=None)
def twiddles(bits=16):
    """Pre-, inter-pass and post-twiddles of the shared multiplier."""
    return (quantize(np.exp(-1j * np.pi * (4 * _m + 1) / 2048), bits),
            quantize(np.exp(-2j * np.pi * _n2 * _k1 / 256), bits),
            quantize(np.exp(-1j * np.pi * _m / 512), bits))


PRE_TWIDDLE, PASS_TWIDDLE, POST_TWIDDLE = twiddles()


@lru_cache(maxsize=None)
def engine_root(bits=16):
    """C[c] for c = 0 to 15, scaled by 2^(bits-1); C[0] needs bits + 1 bits."""
    c = np.arange(16)
    scale = 1 << (bits - 1)
    return (np.round(scale * np.cos(2 * np.pi * c / 16)).astype(np.int64),
            np.round(-scale * np.sin(2 * np.pi * c / 16)).astype(np.int64))


_nk = np.outer(np.arange(16), np.arange(16)) % 16
ENGINE_ROOT = engine_root()
ENGINE_RE = ENGINE_ROOT[0][_nk]
ENGINE_IM = ENGINE_ROOT[1][_nk]

# (-j)^(n k) for the radix-4 stages
_quarter = np.outer(np.arange(4), np.arange(4)) % 4
QUARTER_RE = np.array([1, 0, -1, 0], dtype=np.int64)[_quarter]
QUARTER_IM = np.array([0, -1, 0, 1], dtype=np.int64)[_quarter]


def signed_digits(value):
    """Canonical signed digits of an integer as (sign, exponent), lowest first."""
    digits = []
    exponent = 0
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((digit, exponent))
            value -= digit
        value >>= 1
        exponent += 1
    return digits


def digit_product(x, constant, position):
    """Sum of the signed digits' shifted terms of x times constant, each
    truncated (floor) at the given bit position."""
    total = np.zeros_like(x)
    for sign, exponent in signed_digits(int(constant)):
        if exponent >= position:
            term = x << (exponent - position)
        else:
            term = x >> (position - exponent)
        total = total + sign * term
    return total


def twiddled_part(x, y, cx, cy, arithmetic, shift):
    """cx x + cy y at 2^shift below the constants' scale, rounded as the
    arithmetic says. Where |cx| = |cy| the part is one product of the sum or
    difference, as in the engine's hardware."""
    if arithmetic.engine_rounding == "part" or cx == 0 or cy == 0:
        products = [(x * cx + y * cy, 1)]
    elif abs(cx) == abs(cy):
        products = [(x + (cy // cx) * y, cx)]
    else:
        products = [(x, cx), (y, cy)]
    if arithmetic.engine_rounding == "digit":
        extra = arithmetic.digit_extra
        total = sum(digit_product(operand, constant, shift - extra) for operand, constant in products)
        return rnd(total, extra)
    return sum(rnd(operand * constant, shift) for operand, constant in products)


def radix4_engine(ar, ai, arithmetic):
    """Radix 4 by radix 4 over the last axis, with n = n2 + 4 n1 and
    k = k1 + 4 k2: B[n2][k1] exactly, each B[n2][k1] C[n2 k1] rounded to
    engine_guard bits below the output, four of them summed exactly."""
    shape = ar.shape[:-1]
    a_re = ar.reshape(*shape, 4, 4)
    a_im = ai.reshape(*shape, 4, 4)
    b_re = (np.einsum("...ab,ac->...bc", a_re, QUARTER_RE)
            - np.einsum("...ab,ac->...bc", a_im, QUARTER_IM))
    b_im = (np.einsum("...ab,ac->...bc", a_re, QUARTER_IM)
            + np.einsum("...ab,ac->...bc", a_im, QUARTER_RE))

    root_re, root_im = engine_root(arithmetic.engine_bits)
    shift = arithmetic.engine_bits - 1 - arithmetic.engine_guard
    p_re = np.zeros_like(b_re)
    p_im = np.zeros_like(b_im)
    for n2 in range(4):
        for k1 in range(4):
            cr = int(root_re[n2 * k1])
            ci = int(root_im[n2 * k1])
            x = b_re[..., n2, k1]
            y = b_im[..., n2, k1]
            p_re[..., n2, k1] = twiddled_part(x, y, cr, -ci, arithmetic, shift)
            p_im[..., n2, k1] = twiddled_part(x, y, ci, cr, arithmetic, shift)

    s_re = (np.einsum("...ab,ac->...cb", p_re, QUARTER_RE)
            - np.einsum("...ab,ac->...cb", p_im, QUARTER_IM))
    s_im = (np.einsum("...ab,ac->...cb", p_re, QUARTER_IM)
            + np.einsum("...ab,ac->...cb", p_im, QUARTER_RE))
    final = arithmetic.pass_shift + arithmetic.engine_guard
    return rnd(s_re.reshape(*shape, 16), final), rnd(s_im.reshape(*shape, 16), final)


def engine_sums(ar, ai, arithmetic=ARITHMETIC):
    """Rounded 16-point sums over the last axis, before saturation."""
    if arithmetic.engine_guard is not None:
        return radix4_engine(ar, ai, arithmetic)
    root_re, root_im = engine_root(arithmetic.engine_bits)
    sr = ar @ root_re[_nk] - ai @ root_im[_nk]
    si = ar @ root_im[_nk] + ai @ root_re[_nk]
    shift = arithmetic.engine_bits - 1 + arithmetic.pass_shift
    return rnd(sr, shift), rnd(si, shift)


def engine(ar, ai, arithmetic=ARITHMETIC):
    """16-point engine over the last axis."""
    sr, si = engine_sums(ar, ai, arithmetic)
    return sat(sr), sat(si)


def full_prototype(taps):
    taps = np.asarray(taps, dtype=np.int64)
    return np.concatenate([taps, taps[::-1]])


# window, fold and DCT-IV of one port

def fold_sums(h, x, lane_shift=0):
    """Sums of four products for z[0..511] over the last axis, exact unless
    each product is first rounded by lane_shift."""
    u = h * np.asarray(x)
    if lane_shift:
        u = rnd(u, lane_shift)
    v = u[..., :1024] - u[..., 1024:]
    n = np.arange(256)
    late = -v[..., 767 - n] - v[..., 768 + n]
    early = v[..., n] - v[..., 511 - n]
    return np.concatenate([late, early], axis=-1)


def pairs(z):
    m = np.arange(256)
    return z[..., 2 * m], z[..., 511 - 2 * m]


def columns(values):
    """Index 16 i + j over the last axis as rows j, columns i."""
    return np.swapaxes(values.reshape(*values.shape[:-1], 16, 16), -1, -2)


def subbands(yr, yi):
    m = np.arange(256)
    X = np.zeros(yr.shape[:-1] + (SUBBANDS,), dtype=yr.dtype)
    X[..., 2 * m] = yr
    X[..., 511 - 2 * m] = -yi
    return X


def analyze(h, x, arithmetic=ARITHMETIC, stages=None, clipped=None, saturated=None):
    """Subbands X[0..511] of windows x[..., 0..2047] (x[..., 2047] newest).

    With a dict in clipped, the number of saturated values of each stage is
    added to it, and with a dict in saturated, each stage's mask is appended
    to its list.
    """
    def clamp(name, value):
        result = sat(value)
        if clipped is not None:
            clipped[name] = clipped.get(name, 0) + int(np.count_nonzero(result != value))
        if saturated is not None:
            saturated.setdefault(name, []).append(result != value)
        return result

    def multiply(name, ar, ai, w):
        shift = arithmetic.twiddle_bits - 1
        return (clamp(name, rnd(ar * w[0] - ai * w[1], shift)),
                clamp(name, rnd(ar * w[1] + ai * w[0], shift)))

    pre, inter, post = twiddles(arithmetic.twiddle_bits)
    x = np.asarray(x, dtype=np.int64)
    z = clamp("z", rnd(fold_sums(h, x, arithmetic.lane_shift), arithmetic.win_shift - arithmetic.lane_shift))
    tr, ti = multiply("pre", *pairs(z), pre)

    # pass 1: rows n2, engine over n1
    ar, ai = engine_sums(columns(tr), columns(ti), arithmetic)
    ar = clamp("pass1", ar)
    ai = clamp("pass1", ai)
    ar, ai = multiply("inter", ar, ai, inter)

    # pass 2: column k1, engine over n2, result index k1 + 16 k2
    br, bi = engine_sums(np.swapaxes(ar, -1, -2), np.swapaxes(ai, -1, -2), arithmetic)
    br = clamp("pass2", br)
    bi = clamp("pass2", bi)
    big_t_r = np.swapaxes(br, -1, -2).reshape(*br.shape[:-2], 256)
    big_t_i = np.swapaxes(bi, -1, -2).reshape(*bi.shape[:-2], 256)
    yr, yi = multiply("post", big_t_r, big_t_i, post)

    X = clamp("X", subbands(yr, yi))
    if stages is not None:
        stages.update(z=z, t=tr + 1j * ti, pass1=(ar + 1j * ai).reshape(*ar.shape[:-2], 256),
                      pass2=big_t_r + 1j * big_t_i, post=yr + 1j * yi, X=X)
    return X


def analyze_float(h, x, win_shift=WIN_SHIFT, pass_shift=PASS_SHIFT, stages=None):
    """Same steps without rounding, with exact twiddles; x may be unquantized."""
    z = fold_sums(h, np.asarray(x, dtype=float)) / 2.0 ** win_shift
    m = np.arange(256)
    re, im = pairs(z)
    t = (re + 1j * im) * np.exp(-1j * np.pi * (4 * m + 1) / 2048)
    a = np.fft.fft(columns(t), axis=-1) / 2.0 ** pass_shift
    a = a * np.exp(-2j * np.pi * _n2 * _k1 / 256)
    b = np.fft.fft(np.swapaxes(a, -1, -2), axis=-1) / 2.0 ** pass_shift
    big_t = np.swapaxes(b, -1, -2).reshape(*b.shape[:-2], 256)
    y = big_t * np.exp(-1j * np.pi * m / 512)
    X = subbands(y.real, y.imag)
    if stages is not None:
        stages.update(z=z, t=t, pass1=a.reshape(*a.shape[:-2], 256), pass2=big_t, post=y, X=X)
    return X


def dct4_direct(z, pass_shift=PASS_SHIFT):
    """Reference DCT-IV from the cosine formula, scaled like the two passes."""
    n = np.arange(SUBBANDS) + 0.5
    basis = np.cos(np.pi / SUBBANDS * np.outer(n, n))
    return basis @ z / 2.0 ** (2 * pass_shift)


def filter_bank_direct(h, x, win_shift=WIN_SHIFT, pass_shift=PASS_SHIFT):
    """Analysis from the modulated prototype, without the fold."""
    n = np.arange(WINDOW)
    k = np.arange(SUBBANDS) + 0.5
    basis = np.cos(np.pi / SUBBANDS * np.outer(k, n + 256.5))
    return basis @ (h * np.asarray(x, dtype=float)) / 2.0 ** (win_shift + 2 * pass_shift)


# transform buffer, word by word

def swap_nibbles(m):
    return 16 * (m % 16) + m // 16


def analyze_buffer(h, x, arithmetic=ARITHMETIC):
    """Runs one symbol slot through the stash, join and in-place passes.

    Every word carries a tag of what it holds, and every read checks the tag,
    so an overwrite of a word still needed raises an error.
    """
    z = sat(rnd(fold_sums(h, x, arithmetic.lane_shift), arithmetic.win_shift - arithmetic.lane_shift))
    pre, inter, post = twiddles(arithmetic.twiddle_bits)
    shift = arithmetic.twiddle_bits - 1
    word = [None] * 256
    tag = [None] * 256

    def read(address, expected):
        if tag[address] != expected:
            raise AssertionError(f"word {address}: {tag[address]} read as {expected}")
        return word[address]

    # stash, r outer and c inner
    for r in range(8):
        for c in range(8):
            e = r + 8 * c
            word[swap_nibbles(128 + 2 * e)] = (z[256 + 4 * e], z[257 + 4 * e])
            tag[swap_nibbles(128 + 2 * e)] = ("stash", 2 * e)
            word[swap_nibbles(129 + 2 * e)] = (z[258 + 4 * e], z[259 + 4 * e])
            tag[swap_nibbles(129 + 2 * e)] = ("stash", 2 * e + 1)

    # join and pre-twiddle
    for g in range(64):
        early_low = read(swap_nibbles(254 - 2 * g), ("stash", 126 - 2 * g))
        early_high = read(swap_nibbles(255 - 2 * g), ("stash", 127 - 2 * g))
        # early_low holds z[508-4g], z[509-4g]; early_high z[510-4g], z[511-4g]
        pairs = {
            2 * g: (z[4 * g], early_high[1]),
            2 * g + 1: (z[4 * g + 2], early_low[1]),
            254 - 2 * g: (early_low[0], z[4 * g + 3]),
            255 - 2 * g: (early_high[0], z[4 * g + 1]),
        }
        for m, (re, im) in pairs.items():
            tr, ti = cmul(np.int64(re), np.int64(im), pre[0][m], pre[1][m], shift)
            word[swap_nibbles(m)] = (tr, ti)
            tag[swap_nibbles(m)] = ("t", m)

    # pass 1 in place
    for n2 in range(16):
        values = [read(16 * n2 + n1, ("t", 16 * n1 + n2)) for n1 in range(16)]
        ar, ai = engine(np.array([v[0] for v in values]), np.array([v[1] for v in values]), arithmetic)
        ar, ai = cmul(ar, ai, inter[0][n2], inter[1][n2], shift)
        for k1 in range(16):
            word[16 * n2 + k1] = (ar[k1], ai[k1])
            tag[16 * n2 + k1] = ("A", n2, k1)

    # pass 2 in pair order, whole words
    for first in range(8):
        held = {}
        for k1 in (first, 15 - first):
            values = [read(16 * n2 + k1, ("A", n2, k1)) for n2 in range(16)]
            br, bi = engine(np.array([v[0] for v in values]), np.array([v[1] for v in values]), arithmetic)
            index = k1 + 16 * np.arange(16)
            held[k1] = cmul(br, bi, post[0][index], post[1][index], shift)
        for k1 in (first, 15 - first):
            for k2 in range(16):
                m = k1 + 16 * k2
                low = held[k1][0][k2]
                high = sat(-held[15 - k1][1][15 - k2])
                word[m] = (low, high)
                tag[m] = ("X", m)

    # readout
    X = np.zeros(SUBBANDS, dtype=np.int64)
    for m in range(FIRST_OUT // 2, LAST_OUT // 2 + 1):
        low, high = read(m, ("X", m))
        X[2 * m] = low
        X[2 * m + 1] = high
    return X


# combiner and timing loop

def combine(weights, ports, saturated=None):
    """weights[k][d][p] (Q2.14), ports[p][..., k]; returns out[..., 41..472].

    With a list in saturated, the mask of saturated values is appended.
    """
    k = np.arange(FIRST_ACTIVE, LAST_ACTIVE + 1)
    total = sum(weights[k, d, p] * np.asarray(ports[p])[..., k - 1 + d] for d in range(3) for p in range(4))
    rounded = rnd(total, 14)
    out = sat(rounded)
    if saturated is not None:
        saturated.append(out != rounded)
    return out


def pilot_error(x0, polarity=1):
    """Earlier timing error over the pilots alone, kept for the loop study."""
    sign = np.where(x0[PILOTS] >= 0, 1, -1)
    return polarity * int(np.sum(sign * (x0[PILOTS - 1] - x0[PILOTS + 1])))


def timing_sums(out, polarity=1):
    """Timing error and level from the combined values out[k - 41] of subbands
    42 to 105; polarity -1 gives the opposite sign for the loop study.

    Each subband is taken as its own decision. Only subbands whose two
    neighbours have the same sign contribute, since their data then cancel
    in the difference.
    """
    k = np.arange(TIMING_FIRST, TIMING_LAST + 1) - FIRST_ACTIVE
    sign = np.where(out >= 0, 1, -1)
    term = np.where(sign[k - 1] == sign[k + 1], sign[k] * (out[k - 1] - out[k + 1]), 0)
    error = polarity * int(np.sum(term))
    level = int(np.sum(np.abs(out[k - 1])))
    return error, level


def timing_error(out, polarity=1):
    return timing_sums(out, polarity)[0]


def limit(value, bound):
    return max(-bound, min(bound - 1, value))


class TimingLoop:
    """Second-order loop with an acquisition block after every start.

    The first ACQUIRE_UPDATES updates hold the integrator, step the phase by
    the integrator alone and sum the error and level. The last of them adds
    one whole sample if the summed error exceeds ACQUIRE_RATIO /
    2^ACQUIRE_RATIO_SHIFT of the summed level, and after such a step the
    loop holds for ACQUIRE_WAIT more updates, whose windows were taken before
    the slip. The limits keep every tracking step below half a sample.
    """

    def __init__(self, kp_shift, ki_shift, acquire=True, whole_sense=1):
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.acquire = acquire
        self.whole_sense = whole_sense
        self.integrator = 0
        self.phase = 0
        self.error_sum = 0
        self.level_sum = 0
        self.held = 0

    def acquisition(self, error, level):
        """Whole-sample step of this update (+1, -1 or 0), or None once tracking."""
        if not self.acquire or self.held >= ACQUIRE_UPDATES + ACQUIRE_WAIT:
            return None
        self.held += 1
        if self.held < ACQUIRE_UPDATES:
            self.error_sum += error
            self.level_sum += level
            return 0
        if self.held > ACQUIRE_UPDATES:
            return 0
        total = self.error_sum + error
        limit = (ACQUIRE_RATIO * (self.level_sum + level)) >> ACQUIRE_RATIO_SHIFT
        whole = 1 if total > limit else -1 if total < -limit else 0
        if not whole:
            self.held = ACQUIRE_UPDATES + ACQUIRE_WAIT
        return self.whole_sense * whole

    def start(self):
        """Enable or restart: a new acquisition from the held phase and integrator."""
        self.error_sum = 0
        self.level_sum = 0
        self.held = 0

    def update(self, error, level=0):
        whole = self.acquisition(error, level)
        if whole is None:
            rounding = (1 << self.ki_shift) >> 1
            self.integrator = limit(self.integrator + ((error + rounding) >> self.ki_shift), INTEGRATOR_LIMIT)
            step = limit(error >> self.kp_shift, PROPORTIONAL_LIMIT) + self.integrator
        else:
            step = self.integrator + (whole << 16)
        slip, direction = 0, 0
        if step >= 32768:
            slip, direction = 1, 1
            step -= 65536
        elif step < -32768:
            slip, direction = 1, 0
            step += 65536
        self.phase = (self.phase + step) & 0xFFFF
        return slip, direction, self.phase


def loop_register(kp_shift, ki_shift):
    return (ki_shift << 8) | kp_shift


# receiver with symbol control

class Receiver:
    """Four partitions in lockstep, the combiner and the timing loop.

    Samples are pushed one symbol boundary at a time. After a start the
    partitions count symbols themselves; a slip from the update of symbol s
    sets the length of symbol s+3.
    """

    PRIMING = 3

    def __init__(self, taps, weights, kp_shift, ki_shift,
                 arithmetic=ARITHMETIC, polarity=1, detector="band",
                 whole_sense=1):
        self.h = full_prototype(taps)
        self.polarity = polarity
        self.detector = detector
        self.weights = np.asarray(weights, dtype=np.int64)
        self.arithmetic = arithmetic
        self.loop = TimingLoop(kp_shift, ki_shift, acquire=detector == "band", whole_sense=whole_sense)
        self.started = False
        self.line = 0
        self.history = []
        self.symbol = 0
        self.count = 0
        self.pending = {}
        self.delivered = []
        self.updates = []

    def symbol_length(self, symbol):
        return 512 + self.pending.get(symbol, 0)

    def push(self, samples, sym_start):
        """One adc line: samples of the four ports and the start flag."""
        if not self.started:
            if not sym_start:
                self.line += 1
                return None
            self.started = True
            self.start_line = self.line
        self.history.append(samples)
        if len(self.history) > WINDOW:
            self.history.pop(0)
        self.count += 1
        self.line += 1
        result = None
        if self.count == self.symbol_length(self.symbol):
            result = self.end_of_symbol()
            self.symbol += 1
            self.count = 0
        return result

    def end_of_symbol(self):
        if self.symbol < self.PRIMING:
            return None
        window = np.array(self.history, dtype=np.int64)
        ports = [analyze(self.h, window[:, p], self.arithmetic) for p in range(4)]
        out = combine(self.weights, ports)
        if self.detector == "band":
            error, level = timing_sums(out, self.polarity)
        else:
            error, level = pilot_error(ports[0], self.polarity), 0
        slip, direction, corr = self.loop.update(error, level)
        if slip:
            self.pending[self.symbol + 3] = 1 if direction else -1
        record = dict(symbol=self.symbol, end_line=self.line - 1, ports=ports, out=out,
                      error=error, level=level, slip=slip, direction=direction, corr=corr,
                      phase=self.loop.phase)
        self.delivered.append(record)
        return record
