#!/usr/bin/env python3
"""Input frames and expected outputs for tests/unit/fbank_fft16_tb.sv, from the fixed-point model.

The expected values are the model's engine (radix4_engine) with the filter
bank's arithmetic. --guard and --extra give other word lengths, whose
vectors the RTL must fail.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import irx_model as model  # noqa: E402

FULL_SCALE = (-32768, 32767)


def extreme_frames():
    """Full-scale frames: constants, alternations, and each bin's sign pattern."""
    n = np.arange(16)
    frames = []
    for value in FULL_SCALE:
        frames.append((np.full(16, value), np.full(16, value)))
        frames.append((np.full(16, value), np.full(16, -1 - value)))
    frames.append((np.where(n % 2 == 0, 32767, -32768), np.zeros(16, dtype=np.int64)))
    for k in range(16):
        angle = 2 * np.pi * k * n / 16
        frames.append((np.where(np.cos(angle) >= 0, 32767, -32768),
                       np.where(np.sin(angle) > 0, -32768, 32767)))
    return [(np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64)) for re, im in frames]


def random_frames(rng, count):
    frames = []
    for f in range(count):
        if f % 4 == 0:
            # full-scale values mixed with random ones
            choice = rng.integers(0, 4, (2, 16))
            values = np.where(choice == 0, -32768, np.where(choice == 1, 32767, rng.integers(-32768, 32768, (2, 16))))
        elif f % 4 == 1:
            # small values, where the truncated digits decide the low bits
            values = rng.integers(-64, 64, (2, 16))
        else:
            values = rng.integers(-32768, 32768, (2, 16))
        frames.append((values[0].astype(np.int64), values[1].astype(np.int64)))
    return frames


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frames", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--guard", type=int, default=2)
    parser.add_argument("--extra", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    arithmetic = model.Arithmetic(engine_guard=args.guard, engine_rounding="digit", digit_extra=args.extra)
    rng = np.random.default_rng(args.seed)
    frames = extreme_frames()
    frames += random_frames(rng, args.frames - len(frames))
    a_re = np.array([re for re, _ in frames])
    a_im = np.array([im for _, im in frames])
    sums_re, sums_im = model.engine_sums(a_re, a_im, arithmetic)
    out_re, out_im = model.engine(a_re, a_im, arithmetic)

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "in.hex", "w") as in_file, open(args.out / "out.hex", "w") as out_file:
        for f in range(len(frames)):
            for n in range(16):
                in_file.write(f"{int(a_im[f, n]) & 0xffff:04x}{int(a_re[f, n]) & 0xffff:04x}\n")
                out_file.write(f"{int(out_im[f, n]) & 0xffff:04x}{int(out_re[f, n]) & 0xffff:04x}\n")
    saturated = np.count_nonzero(sums_re != out_re) + np.count_nonzero(sums_im != out_im)
    print(f"{len(frames)} frames, guard {args.guard}, extra {args.extra}: "
          f"{saturated} of {2 * 16 * len(frames)} output parts saturated")


if __name__ == "__main__":
    main()
