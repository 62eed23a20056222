#!/usr/bin/env python3
"""Word-length study: fixed-point stages against floating point, and the timing-loop check."""

import argparse
import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

import irx_model as model  # noqa: E402
import make_cases  # noqa: E402
import signal_gen as sg  # noqa: E402

SYMBOLS = 12
SETTINGS = [(13, 2), (12, 2), (14, 2), (13, 1), (13, 3)]
BACKOFFS = [12.0, 9.0, 6.0]
STAGES = ["z", "t", "pass1", "pass2", "X"]


def analog_windows():
    """Noise-free port signals at unit scale (rms 1 on the transmitted signal)."""
    tx = sg.Transmitter(SYMBOLS + 3, seed=77)
    front_end = sg.FrontEnd(tx, 0.0, 0.0, snr_db=300.0, rms=1.0, seed=78)
    lines = np.arange(sg.FIRST_MARK + 512 * (SYMBOLS + 3))
    return tx, front_end.sample(lines, 0.0)


def snr(reference, value):
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(value - reference) ** 2))


def study(taps, weights, analog, backoff, win_shift, pass_shift):
    h = model.full_prototype(taps)
    rms = 2048 * 10 ** (-backoff / 20)
    values = analog * rms
    samples = sg.FrontEnd.convert(values)
    fixed = {name: [] for name in STAGES + ["out"]}
    exact = {name: [] for name in STAGES + ["out"]}
    clipped = {}
    count = 0
    input_error = []
    for j in range(3, SYMBOLS + 3):
        end = sg.FIRST_MARK + 512 * j + 512
        ports_fixed = []
        ports_float = []
        for p in range(4):
            window = samples[end - model.WINDOW:end, p]
            stages_fixed = {}
            stages_float = {}
            ports_fixed.append(model.analyze(h, window, model.Arithmetic(win_shift=win_shift, pass_shift=pass_shift),
                                            stages_fixed, clipped))
            ports_float.append(model.analyze_float(h, window, win_shift, pass_shift, stages_float))
            for name in STAGES:
                keep = slice(model.FIRST_OUT, model.LAST_OUT + 1) if name == "X" else slice(None)
                fixed[name].append(stages_fixed[name][keep])
                exact[name].append(stages_float[name][keep])
            count += 1
            clean = model.analyze_float(h, values[end - model.WINDOW:end, p], win_shift, pass_shift)
            input_error.append((ports_float[-1] - clean)[model.FIRST_OUT:model.LAST_OUT + 1])
        fixed["out"].append(model.combine(weights, ports_fixed))
        k = np.arange(model.FIRST_ACTIVE, model.LAST_ACTIVE + 1)
        exact["out"].append(sum(weights[k, d, p] / 16384 * ports_float[p][k - 1 + d]
                                for d in range(3) for p in range(4)))
    result = {name: snr(np.concatenate(exact[name]), np.concatenate(fixed[name])) for name in fixed}
    reference = np.concatenate(exact["X"])
    result["adc"] = 10 * np.log10(np.sum(reference ** 2) / np.sum(np.concatenate(input_error) ** 2))
    result["input_clip"] = float(np.mean(np.abs(values) > 2047.5))
    result["clip"] = {name: clipped.get(name, 0) / (count * (512 if name == "z" else 512)) for name in ["z", "pass1", "pass2"]}
    result["x_rms"] = float(np.sqrt(np.mean(reference ** 2)))
    return result


def float_checks(taps):
    h = model.full_prototype(taps)
    rng = np.random.default_rng(3)
    x = np.clip(np.round(rng.standard_normal(model.WINDOW) * 512), -2048, 2047).astype(np.int64)
    chain = model.analyze_float(h, x)
    z = model.fold_sums(h, x) / 2.0 ** model.WIN_SHIFT
    layout = np.array_equal(model.analyze(h, x)[model.FIRST_OUT:model.LAST_OUT + 1],
                            model.analyze_buffer(h, x)[model.FIRST_OUT:model.LAST_OUT + 1])
    return (float(np.max(np.abs(chain - model.dct4_direct(z)))),
            float(np.max(np.abs(chain - model.filter_bank_direct(h, x)))), layout)


def loop_check(weights, polarity, kp, ki, ppm, delay, symbols):
    """Residual timing error of the closed loop, every symbol."""
    tx = sg.Transmitter(symbols, seed=5)
    front_end = sg.FrontEnd(tx, ppm, delay, seed=6)
    receiver = model.Receiver(sg.prototype_taps(), weights, kp, ki, polarity=polarity)
    sg.run(tx, front_end, receiver, symbols)
    applied = {}
    slips = 0
    followed = 0.0
    corr = 0
    for record in receiver.delivered:
        if record["slip"]:
            slips += 1 if record["direction"] else -1
        followed += sg.follow(corr, record["corr"])
        corr = record["corr"]
        applied[record["symbol"] + 3] = slips + followed
    residual = []
    current = 0.0
    for record in receiver.delivered:
        j = record["symbol"]
        current = applied.get(j, current)
        residual.append(delay - ppm * 1e-6 * (sg.FIRST_MARK + 512 * j) - current)
    return np.array(residual), [(r["symbol"], r["direction"]) for r in receiver.delivered if r["slip"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/model")
    parser.add_argument("--quick", action="store_true", help="skip the loop check")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []

    taps = sg.prototype_taps()
    dct_error, bank_error, layout = float_checks(taps)
    report.append(f"float chain vs DCT-IV formula: max error {dct_error:.1e}")
    report.append(f"float chain vs modulated prototype: max error {bank_error:.1e}")
    report.append(f"buffer layout equals direct model: {layout}")

    weights = make_cases.train_weights(taps)
    _, analog = analog_windows()
    report.append("")
    report.append("backoff WIN PASS | SNR dB: z t pass1 pass2 X out | ADC-limited X SNR | "
                  "clipped %: input z pass1 pass2 | X rms")
    worst = 0.0
    for backoff in BACKOFFS:
        for win_shift, pass_shift in SETTINGS:
            r = study(taps, weights, analog, backoff, win_shift, pass_shift)
            line = (f"{backoff:4.0f} dB {win_shift:3d} {pass_shift:3d} | "
                    + " ".join(f"{r[name]:5.1f}" for name in STAGES + ["out"])
                    + f" | {r['adc']:5.1f} | {100 * r['input_clip']:.4f} "
                    + " ".join(f"{100 * r['clip'][name]:.4f}" for name in ["z", "pass1", "pass2"])
                    + f" | {r['x_rms']:.0f}")
            report.append(line)
            print(line, flush=True)
            if (win_shift, pass_shift) == (model.WIN_SHIFT, model.PASS_SHIFT) and backoff == 12.0:
                worst = min(r[name] for name in STAGES)

    if not args.quick:
        report.append("")
        report.append("timing loop, 60 symbols, 50 ppm, 0.3 sample delay, KP_SHIFT 2, KI_SHIFT 6")
        for polarity, label in ((1, "plan sign"), (-1, "opposite sign")):
            residual, slips = loop_check(weights, polarity, 2, 6, 50.0, 0.3, 60)
            tail = residual[-20:]
            report.append(f"{label}: residual every 5 symbols {np.round(residual[::5], 2).tolist()}")
            report.append(f"{label}: last 20 symbols mean {tail.mean():+.2f} rms {np.sqrt(np.mean(tail ** 2)):.2f}, "
                          f"slips {slips}")
            print(report[-2], report[-1], sep="\n", flush=True)

    (out / "wordlength.txt").write_text("\n".join(report) + "\n")
    print(f"arithmetic SNR floor at 12 dB backoff: {worst:.1f} dB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
