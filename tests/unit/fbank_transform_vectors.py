#!/usr/bin/env python3
"""Random folded values and their subbands for tests/unit/fbank_transform_tb.sv.

The subbands are computed from the folded values with the fixed-point model's
twiddle multiplier and engine at the filter bank's arithmetic, and the steps
are checked once against the model's whole analysis of a random window before
the files are written. --guard gives the engine other guard bits, whose
vectors the RTL must fail.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import irx_model as model  # noqa: E402


def filter_bank_arithmetic(guard):
    return model.Arithmetic(lane_shift=8, engine_guard=guard, engine_rounding="digit", digit_extra=1)


def subbands(z, arithmetic):
    """The DCT-IV of the plan from folded values z[0..511]."""
    pre, inter, post = model.twiddles(arithmetic.twiddle_bits)
    tr, ti = model.cmul(*model.pairs(np.asarray(z, dtype=np.int64)), *pre)
    ar, ai = model.engine(model.columns(tr), model.columns(ti), arithmetic)
    ar, ai = model.cmul(ar, ai, *inter)
    br, bi = model.engine(ar.T, ai.T, arithmetic)
    yr, yi = model.cmul(br.T.reshape(256), bi.T.reshape(256), *post)
    return model.sat(model.subbands(yr, yi))


def check_against_model(rng, arithmetic):
    taps = rng.integers(-32768, 32768, 1024)
    window = rng.integers(-2048, 2048, 2048)
    h = model.full_prototype(taps)
    shift = arithmetic.win_shift - arithmetic.lane_shift
    z = model.sat(model.rnd(model.fold_sums(h, window, arithmetic.lane_shift), shift))
    if not np.array_equal(subbands(z, arithmetic), model.analyze(h, window, arithmetic)):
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
    parser.add_argument("--guard", type=int, default=2)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    arithmetic = filter_bank_arithmetic(args.guard)
    rng = np.random.default_rng(args.seed)
    check_against_model(rng, arithmetic)
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "z.hex", "w") as z_file, open(args.out / "x.hex", "w") as x_file:
        for symbol in range(args.symbols):
            z = random_z(rng, symbol)
            x = subbands(z, arithmetic)
            z_file.writelines(f"{int(v) & 0xffff:04x}\n" for v in z)
            x_file.writelines(f"{int(v) & 0xffff:04x}\n" for v in x[40:474])


if __name__ == "__main__":
    main()
