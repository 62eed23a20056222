#!/usr/bin/env python3
"""Random folded values and their subbands for tests/unit/fbank_transform_tb.sv.

The subbands are computed here from the plan's arithmetic (section DCT-IV
through the 256-point FFT), separately from the fixed-point model, and the
two are compared once on a random window before the files are written.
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


ROOT = np.arange(16)
C_RE = np.round(32768 * np.cos(2 * np.pi * ROOT / 16)).astype(np.int64)
C_IM = np.round(-32768 * np.sin(2 * np.pi * ROOT / 16)).astype(np.int64)


def engine(ar, ai):
    kr = np.zeros(16, dtype=np.int64)
    ki = np.zeros(16, dtype=np.int64)
    for k in range(16):
        index = (np.arange(16) * k) % 16
        kr[k] = np.sum(ar * C_RE[index] - ai * C_IM[index])
        ki[k] = np.sum(ar * C_IM[index] + ai * C_RE[index])
    return sat16(rnd(kr, 17)), sat16(rnd(ki, 17))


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
    z = irx_model.sat(irx_model.rnd(irx_model.fold_sums(h, window), irx_model.WIN_SHIFT))
    if not np.array_equal(subbands(z), irx_model.analyze(h, window)):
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
