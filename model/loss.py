#!/usr/bin/env python3
"""Implementation loss of the soft values, the noise that the arithmetic adds
to release 1.1's, and saturation against release 1.1."""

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
ADDED_BOUND = 1.5
STAGES = ("z", "pre", "pass1", "inter", "pass2", "post", "X", "out")

RELEASE_1_1 = model.RELEASE_1_1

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

# Inputs that the check must reject: one guard bit too few in the engine,
# the window sums rounded one bit coarser, and the passes with one bit less
# headroom
BAD_INPUTS = {
    "guard": lambda a: dataclasses.replace(a, engine_guard=a.engine_guard - 1),
    "window": lambda a: dataclasses.replace(a, win_shift=a.win_shift + 1),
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
        """The signal as it is, the signal clipped to the converter's range,
        the 12-bit samples, and the share of samples that clip."""
        rms = 2048 * 10 ** (-backoff / 20)
        values = self.analog * rms
        samples = sg.FrontEnd.convert(values)
        clipped = float(np.mean(np.abs(values) > 2047.5))
        return values, np.clip(values, -2048, 2047), samples, clipped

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
        self.results = {}
        self.release = {}

    def backoff(self, backoff):
        if backoff not in self.inputs:
            self.inputs[backoff] = self.signal.at(backoff)
        return self.inputs[backoff]

    def reference(self, backoff, arithmetic):
        """Soft values of the float chain on the signal as it is (the ideal
        chain), on the signal clipped to the converter's range, and on the
        12-bit samples."""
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
        """The judged loss against the ideal chain, the loss against the
        clipped but unrounded signal (the converter's quantization alone),
        and the arithmetic noise in parts of that quantization noise."""
        key = (backoff, arithmetic)
        if key not in self.results:
            ideal, limited, converted = self.reference(backoff, arithmetic)
            fixed = self.fixed(backoff, arithmetic)
            converter_noise = np.mean((converted - limited) ** 2)
            arithmetic_noise = np.mean((fixed - converted) ** 2)
            self.results[key] = dict(
                clipped=self.backoff(backoff)[3], float_snr=snr(ideal, converted), fixed_snr=snr(ideal, fixed),
                arithmetic_snr=snr(converted, fixed), loss=snr(ideal, converted) - snr(ideal, fixed),
                quantization_loss=snr(limited, converted) - snr(limited, fixed),
                share=100 * arithmetic_noise / converter_noise)
        return self.results[key]

    def added(self, backoff, arithmetic):
        """Arithmetic noise added to release 1.1's, in percent of the
        converter's quantization noise. Each share is taken at its own
        scaling, so a change of WIN_SHIFT or PASS_SHIFT compares fairly."""
        return self.loss(backoff, arithmetic)["share"] - self.loss(backoff, RELEASE_1_1)["share"]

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


WIDTHS = (7, 10, 9, 9, 7, 4, 12, 10, 10, 4)


def columns(*texts):
    return "  ".join(f"{text:>{width}s}" for text, width in zip(texts, WIDTHS)).rstrip()


def row(backoff, r, added, verdicts=("", "")):
    return columns(f"{backoff:.0f} dB", f"{100 * r['clipped']:.4f} %", f"{r['float_snr']:.2f}",
                   f"{r['fixed_snr']:.2f}", f"{r['loss']:.3f}", verdicts[0], f"{r['quantization_loss']:.3f}",
                   f"{r['arithmetic_snr']:.2f}", f"{added:.2f} %", verdicts[1])


def check(bench, arithmetic, label):
    report = [f"implementation loss of the soft values: {bench.signal.symbols} symbols, "
              f"seed {bench.signal.seed}",
              f"arithmetic: {label}{describe(arithmetic)}",
              f"release 1.1: {describe(RELEASE_1_1)}",
              f"bounds: loss against the ideal chain {LOSS_BOUND} dB, added noise {ADDED_BOUND} % of the "
              "converter's quantization noise, no new saturation at "
              f"{SATURATION_BACKOFF:.0f} dB backoff", "",
              columns("backoff", "clipped", "SNR float", "SNR fixed", "loss", "", "quantization", "arithmetic",
                      "added"),
              columns("", "samples", "ideal", "ideal", "dB", "", "only loss dB", "alone dB", "noise")]
    print("\n".join(report), flush=True)
    problems = []
    for backoff in BACKOFFS:
        r = bench.loss(backoff, arithmetic)
        added = bench.added(backoff, arithmetic)
        loss_ok = bool(r["loss"] <= LOSS_BOUND)
        added_ok = bool(added <= ADDED_BOUND)
        report.append(row(backoff, r, added, ("ok" if loss_ok else "FAIL", "ok" if added_ok else "FAIL")))
        print(report[-1], flush=True)
        if not loss_ok:
            problems.append(f"loss {r['loss']:.3f} dB at {backoff:.0f} dB backoff, above {LOSS_BOUND} dB")
        if not added_ok:
            problems.append(f"added noise {added:.2f} % of the converter's quantization noise at {backoff:.0f} dB "
                            f"backoff, above {ADDED_BOUND} %")
    report.append("")
    report.append("release 1.1 at the same backoffs:")
    for backoff in BACKOFFS:
        report.append(row(backoff, bench.loss(backoff, RELEASE_1_1), 0.0))
    print("\n".join(report[-3:]), flush=True)

    new, total = bench.saturation(arithmetic)
    report.append("")
    report.append(f"saturated at {SATURATION_BACKOFF:.0f} dB backoff and not by release 1.1 (release 1.1 itself):")
    report.append("  " + "  ".join(f"{name} {new[name]} ({total[name]})" for name in STAGES))
    print(report[-2], report[-1], sep="\n", flush=True)
    for name in STAGES:
        if new[name]:
            problems.append(f"{new[name]} values saturate in {name} at {SATURATION_BACKOFF:.0f} dB backoff "
                            "that release 1.1 does not saturate")
    report.append("")
    report.extend(f"FAIL {problem}" for problem in problems)
    report.append("FAIL" if problems else "PASS")
    return report, problems


def candidates():
    """Release 1.1, each candidate alone, combinations of them, and the plan's."""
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
    rows += [("release 2.0", model.ARITHMETIC)]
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
    """Candidate table: the loss against the ideal chain and against the
    quantization alone, the added noise at 12 and 9 dB, and new saturation."""
    if not factorization_holds(bench.h):
        raise SystemExit("the radix-4 engine without rounding differs from the exact sums")
    report = [f"candidates: {bench.signal.symbols} symbols, seed {bench.signal.seed}; losses in dB, added noise "
              f"in % of the converter's quantization noise (bound {ADDED_BOUND} %)", "",
              f"{'candidate':26s} {'loss 12':>8s} {'loss 9':>8s} {'quant 12':>9s} {'quant 9':>8s}"
              f" {'added 12':>9s} {'added 9':>8s} {'saturated 6':>12s}"]
    print("\n".join(report), flush=True)
    for label, arithmetic in candidates():
        at = {backoff: bench.loss(backoff, arithmetic) for backoff in BACKOFFS}
        added = {backoff: bench.added(backoff, arithmetic) for backoff in BACKOFFS}
        new, _ = bench.saturation(arithmetic)
        report.append(f"{label:26s} {at[12.0]['loss']:8.3f} {at[9.0]['loss']:8.3f}"
                      f" {at[12.0]['quantization_loss']:9.3f} {at[9.0]['quantization_loss']:8.3f}"
                      f" {added[12.0]:8.2f}% {added[9.0]:7.2f}% {sum(new.values()):12d}")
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
