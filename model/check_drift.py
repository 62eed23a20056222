#!/usr/bin/env python3
"""Closed timing loop under steady clock drift: no slip and a steady output SNR."""

import argparse
import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import irx_model as model  # noqa: E402
import make_cases  # noqa: E402
import signal_gen as sg  # noqa: E402

SYMBOLS = 200
PPM = 25.0
KP_SHIFT = 4
KI_SHIFT = 8
SEED = 41
BLOCK = 20
ACQUISITION = 60
SNR_LOSS = 3.0


def count_wraps(records):
    """Passes of fe_corr between +0.5 and -0.5 sample, in either direction."""
    phase = [int(r["corr"]) - 65536 if r["corr"] >= 32768 else int(r["corr"]) for r in records]
    return sum(1 for a, b in zip(phase, phase[1:]) if abs(a - b) >= 32768)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/model")
    args = parser.parse_args()

    taps = sg.prototype_taps()
    weights = make_cases.train_weights(taps)
    runs = {}
    for ppm in (0.0, PPM):
        tx = sg.Transmitter(SYMBOLS, seed=SEED)
        front_end = sg.FrontEnd(tx, ppm, 0.0, seed=SEED + 1)
        receiver = model.Receiver(taps, weights, KP_SHIFT, KI_SHIFT)
        sg.run(tx, front_end, receiver, SYMBOLS)
        runs[ppm] = (tx, receiver.delivered)

    report = [f"{SYMBOLS} symbols, KP_SHIFT {KP_SHIFT}, KI_SHIFT {KI_SHIFT}, front end following fe_corr",
              "", "first symbol, output SNR dB of the next 20 at 0 and 25 ppm"]
    for first in range(0, len(runs[PPM][1]), BLOCK):
        line = f"{runs[PPM][1][first]['symbol']:4d}"
        for tx, records in runs.values():
            line += f" {make_cases.output_snr(tx, records[first:first + BLOCK]):6.1f}"
        report.append(line)
    report.append("")

    tracking = {}
    for ppm, (tx, records) in runs.items():
        slips = [(r["symbol"], r["direction"]) for r in records if r["slip"]]
        wraps = count_wraps(records)
        tracking[ppm] = make_cases.output_snr(tx, [r for r in records if r["symbol"] >= ACQUISITION])
        report.append(f"{ppm:g} ppm: fe_corr wraps {wraps}, slips {slips}, "
                      f"output SNR from symbol {ACQUISITION} {tracking[ppm]:.1f} dB")

    tx, records = runs[PPM]
    problems = []
    slips = [r["symbol"] for r in records if r["slip"]]
    wraps = count_wraps(records)
    if slips:
        problems.append(f"slips at the updates of symbols {slips}")
    if wraps < 2:
        problems.append(f"only {wraps} wraps of fe_corr")
    if tracking[PPM] < tracking[0.0] - SNR_LOSS:
        problems.append(f"output SNR {tracking[PPM]:.1f} dB at {PPM:g} ppm against {tracking[0.0]:.1f} dB without drift")
    report.append(f"{'FAIL ' + ', '.join(problems) if problems else 'PASS'}")
    print("\n".join(report))
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "drift.txt").write_text("\n".join(report) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
