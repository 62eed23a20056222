#!/usr/bin/env python3
"""Implementation loss of the soft values, and saturation against release 1.1."""

import argparse
import dataclasses
import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

import irx_model as model  # noqa: E402
import make_cases  # noqa: E402
import signal_gen as sg  # noqa: E402

SYMBOLS = 4000
CHUNK = 200
SEED = 77
BACKOFFS = (12.0, 9.0)
SATURATION_BACKOFF = 6.0
LOSS_BOUND = 0.25
STAGES = ("z", "pre", "pass1", "inter", "pass2", "post", "X", "out")

# Written out in full so that a change of the model's defaults leaves it alone
RELEASE_1_1 = model.Arithmetic(win_shift=13, pass_shift=2, lane_shift=0, twiddle_bits=16,
                               engine_bits=16, engine_guard=None)

# Combinations for the candidate table
COMBINATIONS = [
    ("E1 g=2, W1 s=8", dict(engine_guard=2, lane_shift=8)),
    ("E1 g=3, W1 s=8", dict(engine_guard=3, lane_shift=8)),
    ("E2 g=3, W1 s=8", dict(engine_guard=3, engine_rounding="product", lane_shift=8)),
    ("E3 g=3 t=2, W1 s=8", dict(engine_guard=3, engine_rounding="digit", digit_extra=2, lane_shift=8)),
    ("E3 g=2 t=3, W1 s=8", dict(engine_guard=2, engine_rounding="digit", digit_extra=3, lane_shift=8)),
    ("E1 g=2, W1 s=8, C1 15", dict(engine_guard=2, lane_shift=8, twiddle_bits=15)),
    ("E3 g=3 t=2, W1 s=8, C1 15", dict(engine_guard=3, engine_rounding="digit", digit_extra=2, lane_shift=8,
                                       twiddle_bits=15)),
    ("E1 g=2, E4 14", dict(engine_guard=2, engine_bits=14)),
    ("E1 g=1, W1 s=9, C1 15", dict(engine_guard=1, lane_shift=9, twiddle_bits=15)),
]

# Inputs that the check must reject: the window sums rounded one bit
# coarser, and the passes with one bit less headroom
BAD_INPUTS = {
    "guard": lambda a: dataclasses.replace(a, win_shift=a.win_shift + 1),
    "headroom": lambda a: dataclasses.replace(a, pass_shift=a.pass_shift - 1),
}


class Signal:
    """Noise-free port signals at unit scale, cut into symbol windows."""

    def __init__(self, symbols, seed=SEED):
        tx = sg.Transmitter(symbols + 3, seed=seed)
        front_end = sg.FrontEnd(tx, 0.0, 0.0, snr_db=300.0, rms=1.0, seed=seed + 1)
        # Without offset or delay every sample falls on a whole line, where the
        # front end's interpolator returns the port signal itself, so we skip it
        lines = tx.margin + np.arange(sg.FIRST_MARK + 512 * (symbols + 3))
        self.analog = front_end.ports[:, lines].T * front_end.scale
        self.starts = sg.FIRST_MARK + 512 * np.arange(3, symbols + 3) + 512 - model.WINDOW
        self.symbols = symbols
        self.seed = seed

    def at(self, backoff):
        """The signal within the converter's range, the signal as it is, the
        12-bit samples, and the share of samples that clip."""
        rms = 2048 * 10 ** (-backoff / 20)
        values = self.analog * rms
        samples = sg.FrontEnd.convert(values)
        clipped = float(np.mean(np.abs(values) > 2047.5))
        return np.clip(values, -2048, 2047), values, samples, clipped

    def windows(self, values):
        """Windows of every symbol and port, shape (symbols, 4, 2048), in chunks."""
        view = np.lib.stride_tricks.sliding_window_view(values, model.WINDOW, axis=0)
        for first in range(0, self.symbols, CHUNK):
            yield view[self.starts[first:first + CHUNK]]


def soft_values(weights, ports):
    k = np.arange(model.FIRST_ACTIVE, model.LAST_ACTIVE + 1)
    return sum(weights[k, d, p] / 16384 * ports[:, p, k - 1 + d] for d in range(3) for p in range(4))


def snr(reference, value):
    return 10 * np.log10(np.sum(reference ** 2) / np.sum((value - reference) ** 2))


class Bench:
    """Float references once per backoff and scaling; fixed chains on demand."""

    def __init__(self, symbols=SYMBOLS, seed=SEED):
        taps = sg.prototype_taps()
        self.h = model.full_prototype(taps)
        self.weights = make_cases.train_weights(taps)
        self.signal = Signal(symbols, seed)
        self.inputs = {}
        self.references = {}
        self.release = {}

    def backoff(self, backoff):
        if backoff not in self.inputs:
            self.inputs[backoff] = self.signal.at(backoff)
        return self.inputs[backoff]

    def reference(self, backoff, arithmetic):
        """Soft values of the float chain on the signal within the converter's
        range, on the signal as it is, and on the 12-bit samples."""
        key = (backoff, arithmetic.win_shift, arithmetic.pass_shift)
        if key not in self.references:
            self.references[key] = [
                np.concatenate([soft_values(self.weights, model.analyze_float(
                    self.h, x, arithmetic.win_shift, arithmetic.pass_shift)) for x in self.signal.windows(signal)])
                for signal in self.backoff(backoff)[:3]]
        return self.references[key]

    def fixed(self, backoff, arithmetic, saturated=None):
        """Soft values of the fixed-point chain; with a dict in saturated, the
        saturation masks of each stage, as lists over the chunks."""
        samples = self.backoff(backoff)[2]
        out = []
        for x in self.signal.windows(samples):
            masks = {} if saturated is not None else None
            ports = model.analyze(self.h, x, arithmetic, saturated=masks)
            combined = [] if saturated is not None else None
            out.append(model.combine(self.weights, [ports[:, p] for p in range(4)], combined))
            if saturated is not None:
                masks["out"] = combined
                for name in STAGES:
                    saturated.setdefault(name, []).append(np.concatenate([m.ravel() for m in masks[name]]))
        return np.concatenate(out)

    def loss(self, backoff, arithmetic):
        ideal, unclipped, converted = self.reference(backoff, arithmetic)
        fixed = self.fixed(backoff, arithmetic)
        float_snr = snr(ideal, converted)
        fixed_snr = snr(ideal, fixed)
        return dict(clipped=self.backoff(backoff)[3], float_snr=float_snr, fixed_snr=fixed_snr,
                    arithmetic_snr=snr(converted, fixed), loss=float_snr - fixed_snr,
                    unclipped_loss=snr(unclipped, converted) - snr(unclipped, fixed),
                    converter_noise=np.mean((converted - ideal) ** 2),
                    arithmetic_noise=np.mean((fixed - converted) ** 2))

    def saturation(self, arithmetic, backoff=SATURATION_BACKOFF):
        """Values of each stage that the arithmetic saturates and release 1.1 does not."""
        if backoff not in self.release:
            masks = {}
            self.fixed(backoff, RELEASE_1_1, masks)
            self.release[backoff] = {name: np.concatenate(masks[name]) for name in STAGES}
        masks = {}
        self.fixed(backoff, arithmetic, masks)
        new = {}
        total = {}
        for name in STAGES:
            ours = np.concatenate(masks[name])
            theirs = self.release[backoff][name]
            new[name] = int(np.count_nonzero(ours & ~theirs))
            total[name] = int(np.count_nonzero(theirs))
        return new, total


def describe(arithmetic):
    parts = [f"WIN_SHIFT {arithmetic.win_shift}", f"PASS_SHIFT {arithmetic.pass_shift}"]
    parts.append(f"lane products rounded by {arithmetic.lane_shift}" if arithmetic.lane_shift
                 else "exact window sums")
    if arithmetic.engine_guard is None:
        parts.append("exact 16-point sums")
    else:
        parts.append(f"engine rounding per {arithmetic.engine_rounding}, {arithmetic.engine_guard} guard bits"
                     + (f", {arithmetic.digit_extra} extra" if arithmetic.engine_rounding == "digit" else ""))
    parts.append(f"engine constants {arithmetic.engine_bits} bits")
    parts.append(f"twiddles {arithmetic.twiddle_bits} bits")
    return ", ".join(parts)


def check(bench, arithmetic, label):
    report = [f"implementation loss of the soft values: {bench.signal.symbols} symbols, "
              f"seed {bench.signal.seed}",
              f"arithmetic: {label}{describe(arithmetic)}", "",
              "backoff  converter clips  SNR float  SNR fixed  arithmetic alone  loss dB  bound    "
              "loss against the unclipped signal"]
    problems = []
    for backoff in BACKOFFS:
        r = bench.loss(backoff, arithmetic)
        passed = bool(r["loss"] <= LOSS_BOUND)
        verdict = "ok" if passed else "FAIL"
        report.append(f"{backoff:4.0f} dB  {100 * r['clipped']:12.4f} %  {r['float_snr']:9.2f}  {r['fixed_snr']:9.2f}"
                      f"  {r['arithmetic_snr']:16.2f}  {r['loss']:7.3f}  {LOSS_BOUND:.2f} {verdict:4s}  "
                      f"{r['unclipped_loss']:7.3f}")
        print(report[-1], flush=True)
        if not passed:
            problems.append(f"loss {r['loss']:.3f} dB at {backoff:.0f} dB backoff, above {LOSS_BOUND} dB")

    new, total = bench.saturation(arithmetic)
    report.append("")
    report.append(f"saturated at {SATURATION_BACKOFF:.0f} dB backoff and not by release 1.1 (release 1.1 itself):")
    report.append("  " + "  ".join(f"{name} {new[name]} ({total[name]})" for name in STAGES))
    print(report[-1], flush=True)
    for name in STAGES:
        if new[name]:
            problems.append(f"{new[name]} values saturate in {name} at {SATURATION_BACKOFF:.0f} dB backoff "
                            "that release 1.1 does not saturate")
    report.append("")
    report.extend(f"FAIL {problem}" for problem in problems)
    report.append("FAIL" if problems else "PASS")
    return report, problems


def candidates():
    """Release 1.1, each candidate alone, and combinations of them."""
    base = RELEASE_1_1
    replace = dataclasses.replace
    rows = [("release 1.1", base)]
    rows += [(f"E1 g={g}", replace(base, engine_guard=g)) for g in range(5)]
    rows += [(f"E2 g={g}", replace(base, engine_guard=g, engine_rounding="product")) for g in range(5)]
    rows += [(f"E3 g={g} t={t}", replace(base, engine_guard=g, engine_rounding="digit", digit_extra=t))
             for g in range(5) for t in range(4)]
    rows += [(f"E4 {bits} bits", replace(base, engine_bits=bits)) for bits in (14, 13)]
    rows += [(f"W1 s={s}", replace(base, lane_shift=s)) for s in range(4, 11)]
    rows += [(f"C1 {bits} bits", replace(base, twiddle_bits=bits)) for bits in (15, 14)]
    rows += [(label, replace(base, **settings)) for label, settings in COMBINATIONS]
    return rows


def factorization_holds(h):
    """The radix-4 engine with nothing rounded gives the exact sums, in every
    rounding mode, on full-scale random windows."""
    rng = np.random.default_rng(5)
    x = rng.integers(-2048, 2048, (8, model.WINDOW))
    exact = model.analyze(h, x, RELEASE_1_1)
    return all(np.array_equal(exact, model.analyze(h, x, dataclasses.replace(
        RELEASE_1_1, engine_guard=15, engine_rounding=mode, digit_extra=2))) for mode in ("part", "product", "digit"))


def study(bench):
    """Candidate table: loss at 12 and 9 dB, the arithmetic noise that each
    adds to release 1.1's in percent of the converter's, and new saturation."""
    if not factorization_holds(bench.h):
        raise SystemExit("the radix-4 engine without rounding differs from the exact sums")
    release_noise = None
    report = [f"candidates: {bench.signal.symbols} symbols, seed {bench.signal.seed}; added noise in % of the "
              "converter's at 12 dB (the bound allows 5.9 % in all)", "",
              f"{'candidate':24s} {'loss 12 dB':>10s} {'loss 9 dB':>10s} {'added 12 dB':>11s} {'saturated 6 dB':>15s}"
              f" {'unclipped 12 dB':>15s}"]
    print("\n".join(report), flush=True)
    for label, arithmetic in candidates():
        at_12 = bench.loss(12.0, arithmetic)
        loss_9 = bench.loss(9.0, arithmetic)["loss"]
        new, _ = bench.saturation(arithmetic)
        if release_noise is None:
            release_noise = at_12["arithmetic_noise"]
        added = 100 * (at_12["arithmetic_noise"] - release_noise) / at_12["converter_noise"]
        report.append(f"{label:24s} {at_12['loss']:10.3f} {loss_9:10.3f} {added:10.2f}%"
                      f" {sum(new.values()):15d} {at_12['unclipped_loss']:15.3f}")
        print(report[-1], flush=True)
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/model")
    parser.add_argument("--symbols", type=int, default=SYMBOLS)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--bad", choices=sorted(BAD_INPUTS), help="run with an input that the check must reject")
    parser.add_argument("--candidates", action="store_true", help="write the candidate table instead")
    args = parser.parse_args()

    bench = Bench(args.symbols, args.seed)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.candidates:
        (out / "loss_candidates.txt").write_text("\n".join(study(bench)) + "\n")
        return 0

    arithmetic = model.ARITHMETIC
    label = ""
    if args.bad:
        arithmetic = BAD_INPUTS[args.bad](arithmetic)
        label = f"bad input {args.bad}, "
    report, problems = check(bench, arithmetic, label)
    print("\n".join(report[-len(problems) - 1:]))
    (out / (f"loss_{args.bad}.txt" if args.bad else "loss.txt")).write_text("\n".join(report) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
