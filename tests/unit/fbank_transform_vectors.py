#!/usr/bin/env python3
"""Random folded values and their subbands for tests/unit/fbank_transform_tb.sv.

The subbands are computed here from the plan's arithmetic (sections Window
and fold, DCT-IV through the 256-point FFT and 16-point engine), separately
from the fixed-point model, and the two are compared once on a random window
before the files are written.
"""

import argparse
import pathlib
import sys

import numpy as np


def rnd(x, shift):
    return (x + (1 << (shift - 1))) >> shift


def sat16(x):
    return np.clip(x, -32768, 32767)


def q16(w):
    return (sat16(np.round(32768 * w.real).astype(np.int64)),
            sat16(np.round(32768 * w.imag).astype(np.int64)))


def cmul(ar, ai, w):
    wr, wi = q16(w)
    return sat16(rnd(ar * wr - ai * wi, 15)), sat16(rnd(ar * wi + ai * wr, 15))


# Signed digits (sign, exponent) of the engine's constants
DIGITS = {
    32768: [(1, 15)],
    30274: [(1, 15), (-1, 11), (-1, 9), (1, 6), (1, 1)],
    23170: [(1, 15), (-1, 13), (-1, 11), (1, 9), (1, 7), (1, 1)],
    12540: [(1, 14), (-1, 12), (1, 8), (-1, 2)],
}


def digit_terms(v, w):
    """D(v, w): the constant's digit terms, each truncated at bit 12."""
    total = np.zeros_like(v)
    for sign, exponent in DIGITS[abs(w)]:
        term = v << (exponent - 12) if exponent >= 12 else v >> (12 - exponent)
        total = total + sign * term
    return total if w > 0 else -total


def twiddled(x, y, c):
    """Re and Im of B C[c] at four times their value, by the plan's table."""
    def part(*products):
        return rnd(sum(digit_terms(v, w) for v, w in products), 1)

    if c == 0:
        return 4 * x, 4 * y
    if c == 4:
        return 4 * y, -4 * x
    if c == 1:
        return part((x, 30274), (y, 12540)), part((x, -12540), (y, 30274))
    if c == 2:
        return part((x + y, 23170)), part((x - y, -23170))
    if c == 3:
        return part((x, 12540), (y, 30274)), part((x, -30274), (y, 12540))
    if c == 6:
        return part((x - y, -23170)), part((x + y, -23170))
    if c == 9:
        return part((x, -30274), (y, -12540)), part((x, 12540), (y, -30274))
    raise ValueError(c)


def rotate(re, im, m):
    """(re + j im) (-j)^m, exact."""
    for _ in range(m % 4):
        re, im = im, -re
    return re, im


def engine(ar, ai):
    """Radix 4 by radix 4 with n = n2 + 4 n1 and k = k1 + 4 k2."""
    kr = np.zeros(16, dtype=np.int64)
    ki = np.zeros(16, dtype=np.int64)
    for k1 in range(4):
        p = []
        for n2 in range(4):
            br = np.int64(0)
            bi = np.int64(0)
            for n1 in range(4):
                re, im = rotate(ar[n2 + 4 * n1], ai[n2 + 4 * n1], n1 * k1)
                br += re
                bi += im
            p.append(twiddled(np.array([br]), np.array([bi]), n2 * k1))
        for k2 in range(4):
            sr = np.int64(0)
            si = np.int64(0)
            for n2 in range(4):
                re, im = rotate(p[n2][0][0], p[n2][1][0], n2 * k2)
                sr += re
                si += im
            kr[k1 + 4 * k2] = sr
            ki[k1 + 4 * k2] = si
    return sat16(rnd(kr, 4)), sat16(rnd(ki, 4))


def fold(taps, window):
    """Folded values z[0..511] with each product rounded by 8 and the sums by 5."""
    h = np.concatenate([taps, taps[::-1]])
    u = rnd(h * window, 8)
    v = u[:1024] - u[1024:]
    n = np.arange(256)
    return sat16(rnd(np.concatenate([-v[767 - n] - v[768 + n], v[n] - v[511 - n]]), 5))


def subbands(z):
    z = np.asarray(z, dtype=np.int64)
    m = np.arange(256)
    tr, ti = cmul(z[2 * m], z[511 - 2 * m], np.exp(-1j * np.pi * (4 * m + 1) / 2048))
    a_r = np.zeros((16, 16), dtype=np.int64)
    a_i = np.zeros((16, 16), dtype=np.int64)
    for n2 in range(16):
        er, ei = engine(tr[16 * np.arange(16) + n2], ti[16 * np.arange(16) + n2])
        a_r[n2], a_i[n2] = cmul(er, ei, np.exp(-2j * np.pi * n2 * np.arange(16) / 256))
    t_r = np.zeros(256, dtype=np.int64)
    t_i = np.zeros(256, dtype=np.int64)
    for k1 in range(16):
        er, ei = engine(a_r[:, k1], a_i[:, k1])
        t_r[k1 + 16 * np.arange(16)] = er
        t_i[k1 + 16 * np.arange(16)] = ei
    yr, yi = cmul(t_r, t_i, np.exp(-1j * np.pi * m / 512))
    x = np.zeros(512, dtype=np.int64)
    x[2 * m] = yr
    x[511 - 2 * m] = sat16(-yi)
    return x


def check_against_model(rng):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
    import irx_model
    taps = rng.integers(-32768, 32768, 1024)
    window = rng.integers(-2048, 2048, 2048)
    h = irx_model.full_prototype(taps)
    if not np.array_equal(subbands(fold(taps, window)), irx_model.analyze(h, window)):
        raise SystemExit("subbands differ from the fixed-point model")


def random_z(rng, symbol):
    z = rng.integers(-32768, 32768, 512)
    if symbol % 3 == 1:
        # full-scale patterns, to reach saturation in the passes
        z = np.where(rng.random(512) < 0.5, 32767, -32768) * np.sign(np.cos(np.arange(512) * 0.3 * symbol))
        z = np.clip(z, -32768, 32767).astype(np.int64)
    return z


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--symbols", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    check_against_model(rng)
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "z.hex", "w") as z_file, open(args.out / "x.hex", "w") as x_file:
        for symbol in range(args.symbols):
            z = random_z(rng, symbol)
            x = subbands(z)
            z_file.writelines(f"{int(v) & 0xffff:04x}\n" for v in z)
            x_file.writelines(f"{int(v) & 0xffff:04x}\n" for v in x[40:474])


if __name__ == "__main__":
    main()
