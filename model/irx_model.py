"""Bit-exact model of the inner receiver datapath (doc/plan.rst, Arithmetic)."""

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


# fixed-point primitives

def rnd(x, shift):
    return (x + (1 << (shift - 1))) >> shift


def sat(x, bits=16):
    return np.clip(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def q16(w):
    w = np.asarray(w, dtype=complex)
    return (sat(np.round(32768 * w.real).astype(np.int64)),
            sat(np.round(32768 * w.imag).astype(np.int64)))


def cmul(ar, ai, wr, wi):
    return (sat(rnd(ar * wr - ai * wi, 15)), sat(rnd(ar * wi + ai * wr, 15)))


# constants

_m = np.arange(256)
PRE_TWIDDLE = q16(np.exp(-1j * np.pi * (4 * _m + 1) / 2048))
POST_TWIDDLE = q16(np.exp(-1j * np.pi * _m / 512))
_n2, _k1 = np.meshgrid(np.arange(16), np.arange(16), indexing="ij")
PASS_TWIDDLE = q16(np.exp(-2j * np.pi * _n2 * _k1 / 256))
_c = np.arange(16)
ENGINE_ROOT = (np.round(32768 * np.cos(2 * np.pi * _c / 16)).astype(np.int64),
               np.round(-32768 * np.sin(2 * np.pi * _c / 16)).astype(np.int64))
_nk = np.outer(np.arange(16), np.arange(16)) % 16
ENGINE_RE = ENGINE_ROOT[0][_nk]
ENGINE_IM = ENGINE_ROOT[1][_nk]


def engine(ar, ai, pass_shift=PASS_SHIFT):
    """16-point engine over the last axis; the sums are exact in int64."""
    sr = ar @ ENGINE_RE - ai @ ENGINE_IM
    si = ar @ ENGINE_IM + ai @ ENGINE_RE
    shift = 15 + pass_shift
    return sat(rnd(sr, shift)), sat(rnd(si, shift))


def full_prototype(taps):
    taps = np.asarray(taps, dtype=np.int64)
    return np.concatenate([taps, taps[::-1]])


# window, fold and DCT-IV of one port

def fold_sums(h, x):
    """Exact sums of four products for z[0..511]."""
    u = h * np.asarray(x, dtype=np.int64)
    v = u[:1024] - u[1024:]
    n = np.arange(256)
    late = -v[767 - n] - v[768 + n]
    early = v[n] - v[511 - n]
    return np.concatenate([late, early])


def analyze(h, x, win_shift=WIN_SHIFT, pass_shift=PASS_SHIFT, stages=None, clipped=None):
    """Subbands X[0..511] of one window x[0..2047] (x[2047] newest).

    With a dict in clipped, the number of saturated values of each stage is
    added to it.
    """
    def clamp(name, value):
        result = sat(value)
        if clipped is not None:
            clipped[name] = clipped.get(name, 0) + int(np.count_nonzero(result != value))
        return result

    z = clamp("z", rnd(fold_sums(h, x), win_shift))

    m = np.arange(256)
    cr = z[2 * m]
    ci = z[511 - 2 * m]
    tr, ti = cmul(cr, ci, *PRE_TWIDDLE)

    # pass 1: rows n2, engine over n1
    shift = 15 + pass_shift
    sr = tr.reshape(16, 16).T @ ENGINE_RE - ti.reshape(16, 16).T @ ENGINE_IM
    si = tr.reshape(16, 16).T @ ENGINE_IM + ti.reshape(16, 16).T @ ENGINE_RE
    ar = clamp("pass1", rnd(sr, shift))
    ai = clamp("pass1", rnd(si, shift))
    ar, ai = cmul(ar, ai, *PASS_TWIDDLE)

    # pass 2: column k1, engine over n2, result index k1 + 16 k2
    sr = ar.T @ ENGINE_RE - ai.T @ ENGINE_IM
    si = ar.T @ ENGINE_IM + ai.T @ ENGINE_RE
    br = clamp("pass2", rnd(sr, shift))
    bi = clamp("pass2", rnd(si, shift))
    big_t_r = br.T.reshape(256)
    big_t_i = bi.T.reshape(256)
    yr, yi = cmul(big_t_r, big_t_i, *POST_TWIDDLE)

    X = np.zeros(SUBBANDS, dtype=np.int64)
    X[2 * m] = yr
    X[511 - 2 * m] = sat(-yi)
    if stages is not None:
        stages.update(z=z, t=tr + 1j * ti, pass1=(ar + 1j * ai).reshape(256),
                      pass2=big_t_r + 1j * big_t_i, post=yr + 1j * yi, X=X)
    return X


def analyze_float(h, x, win_shift=WIN_SHIFT, pass_shift=PASS_SHIFT, stages=None):
    """Same steps without rounding, with exact twiddles."""
    z = fold_sums(h, x).astype(float) / 2.0 ** win_shift
    m = np.arange(256)
    t = (z[2 * m] + 1j * z[511 - 2 * m]) * np.exp(-1j * np.pi * (4 * m + 1) / 2048)
    a = np.fft.fft(t.reshape(16, 16).T, axis=1) / 2.0 ** pass_shift
    a = a * np.exp(-2j * np.pi * _n2 * _k1 / 256)
    b = np.fft.fft(a.T, axis=1) / 2.0 ** pass_shift
    big_t = b.T.reshape(256)
    y = big_t * np.exp(-1j * np.pi * m / 512)
    X = np.zeros(SUBBANDS)
    X[2 * m] = y.real
    X[511 - 2 * m] = -y.imag
    if stages is not None:
        stages.update(z=z, t=t, pass1=a.reshape(256), pass2=big_t, post=y, X=X)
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


def analyze_buffer(h, x, win_shift=WIN_SHIFT, pass_shift=PASS_SHIFT):
    """Runs one symbol slot through the stash, join and in-place passes.

    Every word carries a tag of what it holds, and every read checks the tag,
    so an overwrite of a word still needed raises an error.
    """
    z = sat(rnd(fold_sums(h, x), win_shift))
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
            tr, ti = cmul(np.int64(re), np.int64(im), PRE_TWIDDLE[0][m], PRE_TWIDDLE[1][m])
            word[swap_nibbles(m)] = (tr, ti)
            tag[swap_nibbles(m)] = ("t", m)

    # pass 1 in place
    for n2 in range(16):
        values = [read(16 * n2 + n1, ("t", 16 * n1 + n2)) for n1 in range(16)]
        ar, ai = engine(np.array([v[0] for v in values]), np.array([v[1] for v in values]), pass_shift)
        ar, ai = cmul(ar, ai, PASS_TWIDDLE[0][n2], PASS_TWIDDLE[1][n2])
        for k1 in range(16):
            word[16 * n2 + k1] = (ar[k1], ai[k1])
            tag[16 * n2 + k1] = ("A", n2, k1)

    # pass 2 in pair order, whole words
    for first in range(8):
        held = {}
        for k1 in (first, 15 - first):
            values = [read(16 * n2 + k1, ("A", n2, k1)) for n2 in range(16)]
            br, bi = engine(np.array([v[0] for v in values]), np.array([v[1] for v in values]), pass_shift)
            index = k1 + 16 * np.arange(16)
            held[k1] = cmul(br, bi, POST_TWIDDLE[0][index], POST_TWIDDLE[1][index])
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

def combine(weights, ports):
    """weights[k][d][p] (Q2.14), ports[p][k]; returns out[41..472]."""
    k = np.arange(FIRST_ACTIVE, LAST_ACTIVE + 1)
    total = np.zeros(k.size, dtype=np.int64)
    for d in range(3):
        for p in range(4):
            total += weights[k, d, p] * ports[p][k - 1 + d]
    return sat(rnd(total, 14))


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
                 win_shift=WIN_SHIFT, pass_shift=PASS_SHIFT, polarity=1, detector="band",
                 whole_sense=1):
        self.h = full_prototype(taps)
        self.polarity = polarity
        self.detector = detector
        self.weights = np.asarray(weights, dtype=np.int64)
        self.win_shift = win_shift
        self.pass_shift = pass_shift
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
        ports = [analyze(self.h, window[:, p], self.win_shift, self.pass_shift) for p in range(4)]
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
