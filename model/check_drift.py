#!/usr/bin/env python3
"""Closed timing loop at the nominal gains: pull-in by one slip, drift without slips."""

import argparse
import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import irx_model as model  # noqa: E402
import make_cases  # noqa: E402
import signal_gen as sg  # noqa: E402

KP_SHIFT = 2
KI_SHIFT = 6
SEED = 41
SNR_LOSS = 4.0
FAST_SNR = 20.0

# name: clock offset (ppm), delay (samples), symbols, first symbol of the SNR
SCENARIOS = {
    "reference": (0.0, 0.0, 40, 20),
    "early": (0.0, 1.0, 40, 20),
    "late": (0.0, -1.0, 40, 20),
    "drift_p25": (25.0, 0.0, 100, 30),
    "drift_m25": (-25.0, 0.0, 100, 30),
    "drift_p100": (100.0, 0.0, 120, 60),
    "drift_m100": (-100.0, 0.0, 120, 60),
}

# Inputs that the check must reject: the pilot detector without the
# acquisition block, and an acquisition step of the wrong sign
BAD_INPUTS = {"pilot-detector": dict(detector="pilot"), "reversed-slip": dict(whole_sense=-1)}


def count_wraps(records):
    """Passes of fe_corr between +0.5 and -0.5 sample, in either direction."""
    phase = [int(r["corr"]) - 65536 if r["corr"] >= 32768 else int(r["corr"]) for r in records]
    return sum(1 for a, b in zip(phase, phase[1:]) if abs(a - b) >= 32768)


def run(taps, weights, ppm, delay, symbols, receiver_options):
    tx = sg.Transmitter(symbols, seed=SEED)
    front_end = sg.FrontEnd(tx, ppm, delay, seed=SEED + 1)
    receiver = model.Receiver(taps, weights, KP_SHIFT, KI_SHIFT, **receiver_options)
    sg.run(tx, front_end, receiver, symbols)
    return tx, receiver.delivered


def expected_slips(name):
    last = model.Receiver.PRIMING + model.ACQUIRE_UPDATES - 1
    return {"early": [(last, 1)], "late": [(last, 0)]}.get(name, [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/model")
    parser.add_argument("--bad", choices=sorted(BAD_INPUTS),
                        help="run with an input that the check must reject")
    args = parser.parse_args()

    taps = sg.prototype_taps()
    weights = make_cases.train_weights(taps)
    options = BAD_INPUTS.get(args.bad, {})
    report = [f"KP_SHIFT {KP_SHIFT}, KI_SHIFT {KI_SHIFT}, front end following fe_corr"
              + (f", bad input {args.bad}" if args.bad else ""), "",
              "run         ppm  delay symbols  slips              wraps  SNR dB (from symbol)"]
    problems = []
    snr = {}
    for name, (ppm, delay, symbols, first) in SCENARIOS.items():
        tx, records = run(taps, weights, ppm, delay, symbols, options)
        slips = [(r["symbol"], r["direction"]) for r in records if r["slip"]]
        wraps = count_wraps(records)
        snr[name] = make_cases.output_snr(tx, [r for r in records if r["symbol"] >= first])
        report.append(f"{name:11s} {ppm:+5.0f} {delay:+5.1f} {symbols:6d}  {str(slips):18s} {wraps:5d}  "
                      f"{snr[name]:5.1f} ({first})")
        print(report[-1], flush=True)

        if slips != expected_slips(name):
            problems.append(f"{name}: slips {slips}, expected {expected_slips(name)}")
        if name.startswith("drift") and wraps < (4 if "100" in name else 1):
            problems.append(f"{name}: {wraps} wraps of fe_corr")
        if name != "reference":
            floor = FAST_SNR if "100" in name else snr["reference"] - SNR_LOSS
            if snr[name] < floor:
                problems.append(f"{name}: output SNR {snr[name]:.1f} dB below {floor:.1f} dB")

    report.append("")
    report.extend(f"FAIL {problem}" for problem in problems)
    report.append("FAIL" if problems else "PASS")
    print("\n".join(report[-len(problems) - 1:]))
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / (f"drift_{args.bad}.txt" if args.bad else "drift.txt")).write_text("\n".join(report) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
