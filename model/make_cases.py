#!/usr/bin/env python3
"""Writes the top-level testbench cases under tests/cases/<name>/."""

import argparse
import filecmp
import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

import irx_model as model  # noqa: E402
import signal_gen as sg  # noqa: E402

COMMAND = "python3 model/make_cases.py"

# name: input symbols, clock offset (ppm), delay (samples), KP_SHIFT, KI_SHIFT, seed, front-end correction,
# and the converter's rms level where it is not 512
CASES = {
    "workload": dict(symbols=22, ppm=25.0, delay=0.0, kp=2, ki=6, seed=44, correction=True),
    "noslip": dict(symbols=16, ppm=0.0, delay=0.0, kp=31, ki=31, seed=21, correction=False),
    "short": dict(symbols=7, ppm=0.0, delay=0.0, kp=31, ki=31, seed=33, correction=False),
    "pullin_early": dict(symbols=20, ppm=0.0, delay=1.0, kp=2, ki=6, seed=51, correction=True),
    "pullin_late": dict(symbols=20, ppm=0.0, delay=-1.0, kp=2, ki=6, seed=52, correction=True),
    "pullin_threshold": dict(symbols=20, ppm=0.0, delay=0.42, kp=2, ki=6, seed=61, correction=True, rms=560.0),
    "drift_p25": dict(symbols=31, ppm=25.0, delay=-0.3, kp=2, ki=6, seed=53, correction=True),
    "drift_m25": dict(symbols=31, ppm=-25.0, delay=0.3, kp=2, ki=6, seed=53, correction=True),
    "drift_p100": dict(symbols=30, ppm=100.0, delay=0.0, kp=2, ki=6, seed=55, correction=True),
}
TRAINING = dict(symbols=40, ppm=0.0, delay=0.0, seed=99)
# first symbol whose samples carry the correction of the first tracking update
TRACKING_FROM = model.Receiver.PRIMING + model.ACQUIRE_UPDATES + model.ACQUIRE_WAIT
TARGET = 4096.0


def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join(f"{int(v) & mask:0{digits}x}\n" for v in values)


def train_weights(taps):
    """Least-squares weights (Q2.14) from a training run with known data."""
    tx = sg.Transmitter(TRAINING["symbols"], seed=TRAINING["seed"])
    front_end = sg.FrontEnd(tx, TRAINING["ppm"], TRAINING["delay"], seed=TRAINING["seed"] + 1)
    identity = np.zeros((model.SUBBANDS, 3, 4), dtype=np.int64)
    receiver = model.Receiver(taps, identity, 31, 31)
    sg.run(tx, front_end, receiver, TRAINING["symbols"], apply_correction=False)

    weights = np.zeros((model.SUBBANDS, 3, 4), dtype=np.int64)
    for k in range(model.FIRST_ACTIVE, model.LAST_ACTIVE + 1):
        rows = []
        wanted = []
        for record in receiver.delivered:
            ports = record["ports"]
            rows.append([ports[p][k - 1 + d] for d in range(3) for p in range(4)])
            wanted.append(TARGET * tx.symbol_data(record["symbol"])[k])
        a = np.array(rows, dtype=float)
        b = np.array(wanted)
        # small ridge term keeps the weak common-mode port from taking large weights
        ridge = 1e-3 * np.trace(a.T @ a) / a.shape[1]
        solution = np.linalg.solve(a.T @ a + ridge * np.eye(12), a.T @ b)
        weights[k] = np.clip(np.round(solution * 16384), -32768, 32767).astype(np.int64).reshape(3, 4)
    return weights


def weight_words(weights):
    words = []
    for k in range(model.SUBBANDS):
        value = 0
        for d in range(3):
            for p in range(4):
                value |= (int(weights[k, d, p]) & 0xFFFF) << (64 * d + 16 * p)
        words.append(value)
    return words


def proto_words(taps):
    words = []
    for a in range(256):
        value = 0
        for j in range(4):
            value |= (int(taps[4 * a + j]) & 0xFFFF) << (16 * j)
        words.append(value)
    return words


def adc_words(lines, marks):
    words = []
    for row, mark in zip(lines, marks):
        value = int(mark) << 48
        for p in range(4):
            value |= (int(row[p]) & 0xFFF) << (12 * p)
        words.append(value)
    return words


def symbol_windows(taps, weights, lines, first_mark):
    """Output, timing error, level and ports of every absolute symbol position j >= 3."""
    h = model.full_prototype(taps)
    positions = []
    j = 3
    while first_mark + 512 * j + 512 <= len(lines):
        end = first_mark + 512 * j + 512
        window = lines[end - model.WINDOW:end]
        ports = [model.analyze(h, window[:, p]) for p in range(4)]
        out = model.combine(weights, ports)
        error, level = model.timing_sums(out)
        positions.append((j, out, error, ports, level))
        j += 1
    return positions


def port_words(positions):
    """Subbands 40 to 473 of the four ports at each position, one line a subband."""
    words = []
    for _, _, _, ports, _ in positions:
        for k in range(model.FIRST_OUT, model.LAST_OUT + 1):
            value = 0
            for p in range(4):
                value |= (int(ports[p][k]) & 0xFFFF) << (16 * p)
            words.append(value)
    return words


def output_snr(tx, records):
    error = 0.0
    power = 0.0
    for record in records:
        wanted = TARGET * tx.symbol_data(record["symbol"])[model.FIRST_ACTIVE:model.LAST_ACTIVE + 1]
        error += np.sum((record["out"] - wanted) ** 2)
        power += np.sum(wanted ** 2)
    return 10 * np.log10(power / error)


def is_mark(line):
    return line >= sg.FIRST_MARK and (line - sg.FIRST_MARK) % 512 == 0


def write_case(directory, name, setup, taps, weights):
    tx = sg.Transmitter(setup["symbols"], seed=setup["seed"])
    front_end = sg.FrontEnd(tx, setup["ppm"], setup["delay"], rms=setup.get("rms", 512.0), seed=setup["seed"] + 1)
    receiver = model.Receiver(taps, weights, setup["kp"], setup["ki"])
    lines, _ = sg.run(tx, front_end, receiver, setup["symbols"], apply_correction=setup["correction"])
    summary = write_files(directory, setup, taps, weights, lines, receiver)
    acquired = receiver.delivered[:model.ACQUIRE_UPDATES]
    acquisition = None
    if len(acquired) == model.ACQUIRE_UPDATES:
        acquisition = (sum(r["error"] for r in acquired), sum(r["level"] for r in acquired))
    (directory / "README.rst").write_text(readme(name, setup, summary["params"], summary["slips"],
                                                 summary["positions"], summary["wraps"], acquisition))
    settled = [r for r in receiver.delivered if r["symbol"] >= TRACKING_FROM]
    summary.update(snr=output_snr(tx, receiver.delivered), clipped=float(np.mean(np.abs(lines) >= 2047)),
                   tracking=output_snr(tx, settled) if settled else 0.0,
                   last=output_snr(tx, receiver.delivered[-10:]))
    return summary


def write_files(directory, setup, taps, weights, lines, receiver):
    directory.mkdir(parents=True, exist_ok=True)
    marks = [is_mark(line) for line in range(len(lines))]
    sv = []
    corr = []
    for record in receiver.delivered:
        for offset, value in enumerate(record["out"]):
            sv.append(((model.FIRST_ACTIVE + offset) << 16) | (int(value) & 0xFFFF))
        corr.append((record["slip"] << 17) | (record["direction"] << 16) | record["corr"])

    with_positions = setup["kp"] == 31 and setup["ki"] == 31
    positions = symbol_windows(taps, weights, lines, sg.FIRST_MARK) if with_positions else []

    params = [len(lines), len(sv), len(corr), model.loop_register(setup["kp"], setup["ki"]),
              sg.FIRST_MARK, len(receiver.delivered),
              positions[0][0] if positions else 0, len(positions)]

    (directory / "proto.hex").write_text(hex_lines(proto_words(taps), 16))
    (directory / "weights.hex").write_text(hex_lines(weight_words(weights), 48))
    (directory / "adc.hex").write_text(hex_lines(adc_words(lines, marks), 13))
    (directory / "expect_sv.hex").write_text(hex_lines(sv, 7))
    (directory / "expect_corr.hex").write_text(hex_lines(corr, 5))
    (directory / "params.hex").write_text(hex_lines(params, 8))
    if positions:
        sym = []
        for _, out, _, _, _ in positions:
            sym.extend(((model.FIRST_ACTIVE + i) << 16) | (int(v) & 0xFFFF) for i, v in enumerate(out))
        (directory / "expect_sym.hex").write_text(hex_lines(sym, 7))
        (directory / "expect_sym_err.hex").write_text(hex_lines([e for _, _, e, _, _ in positions], 8))
        (directory / "expect_sym_level.hex").write_text(hex_lines([v for _, _, _, _, v in positions], 8))
        (directory / "expect_ports.hex").write_text(hex_lines(port_words(positions), 16))

    slips = [(r["symbol"], r["direction"]) for r in receiver.delivered if r["slip"]]
    return dict(lines=len(lines), delivered=len(receiver.delivered), slips=slips, params=params,
                positions=positions, wraps=wrap_updates(receiver.delivered))


def wrap_updates(records):
    """Updates at which fe_corr passes between +0.5 and -0.5 sample."""
    wraps = []
    for before, after in zip(records, records[1:]):
        if abs(((before["corr"] + 32768) & 0xFFFF) - ((after["corr"] + 32768) & 0xFFFF)) >= 32768:
            wraps.append(after["symbol"])
    return wraps


# Full-scale window sums: two folded values of symbol 3, in lanes 0 and 3 of
# one group of four, reach the saturation limit, and lanes 1 and 2 do not
FULLSCALE_SYMBOLS = 6
FULLSCALE_VALUES = (100, 103)


def write_fullscale_case(directory, taps, weights):
    taps = np.array(taps, dtype=np.int64)
    lines = np.zeros((sg.FIRST_MARK + 512 * FULLSCALE_SYMBOLS, 4), dtype=np.int64)
    for n in FULLSCALE_VALUES:
        taps[[n, 512 + n]] = -32768
        taps[[511 - n, 1023 - n]] = 32767
        lines[[sg.FIRST_MARK + p for p in (n, 511 - n, 1024 + n, 1535 - n)], :] = -2048

    receiver = model.Receiver(taps, weights, 31, 31)
    for line, row in enumerate(lines):
        receiver.push(row, is_mark(line))
    setup = dict(kp=31, ki=31)
    summary = write_files(directory, setup, taps, weights, lines, receiver)

    for symbol in range(3, FULLSCALE_SYMBOLS):
        clipped = {}
        end = sg.FIRST_MARK + 512 * symbol + 512
        window = lines[end - model.WINDOW:end, 0]
        model.analyze(model.full_prototype(taps), window, clipped=clipped)
        wanted = len(FULLSCALE_VALUES) if symbol == 3 else 0
        if clipped["z"] != wanted or any(count for name, count in clipped.items() if name != "z"):
            raise AssertionError(f"full-scale case saturates {clipped} in symbol {symbol}")
    (directory / "README.rst").write_text(fullscale_readme(summary["params"]))
    summary.update(snr=0.0, clipped=float(np.mean(lines == -2048)))
    return summary


def fullscale_readme(params):
    first, second = FULLSCALE_VALUES
    taps_low = " and ".join(f"H[{n}] and H[{512 + n}]" for n in FULLSCALE_VALUES)
    taps_high = " and ".join(f"H[{511 - n}] and H[{1023 - n}]" for n in FULLSCALE_VALUES)
    samples = "; ".join(f"+ {n}, + {511 - n}, + {1024 + n} and + {1535 - n}" for n in FULLSCALE_VALUES)
    return f"""Case fullscale
==============

Generated by ``{COMMAND}``; do not edit. The files are read with
``$readmemh``, and the table of the case noslip describes them.

The prototype is that of the other cases with taps {taps_low} set to
-32768 and {taps_high} to 32767. All four ports are 0, except on lines
{params[4]} {samples}, where they are -2048. In the window of symbol 3 each
set of four samples meets its own taps in the sum of one folded value,
z[{256 + first}] and z[{256 + second}]. Each product is 2^26 and rounds to
2^18, and their sum of 2^20 rounds to 2^15, which saturates to 32767. These
are the first and the last value of one group of four, and the two values
between them stay in range. The later windows take the samples with other
taps and saturate nothing.

``adc_sym_start`` is high on line {params[4]} and every 512 lines after it,
LOOP = 0x{params[3]:04x}, and symbols {3} to {2 + params[5]} are delivered.
"""


def readme(name, setup, params, slips, positions, wraps, acquisition):
    slip_text = ", ".join(f"update of symbol {s} gives slip_dir {d} (symbol {s + 3} has {513 if d else 511} samples)"
                          for s, d in slips) or "none"
    acquisition_text = ""
    if acquisition:
        error, level = acquisition
        threshold = (model.ACQUIRE_RATIO * level) >> model.ACQUIRE_RATIO_SHIFT
        margin = 100 * (abs(error) - threshold) / threshold
        comparison = (f"The summed error passes the threshold by {margin:.1f}%." if margin > 0
                      else f"The summed error stays {-margin:.1f}% below the threshold.")
        acquisition_text = f"""Acquisition: the first {model.ACQUIRE_UPDATES} updates sum the timing error to {error} and the
level to {level}, against a slip threshold of
{model.ACQUIRE_RATIO} L / {1 << model.ACQUIRE_RATIO_SHIFT} = {threshold}. {comparison}

"""
    text = f"""Case {name}
{'=' * (5 + len(name))}

Generated by ``{COMMAND}``; do not edit. The files are read with
``$readmemh``.

Signal: {setup['symbols']} symbols after the first mark, clock offset
{setup['ppm']:g} ppm, initial delay {setup['delay']:g} samples, {setup.get('rms', 512.0):g} rms at the converter,
30 dB noise,
LOOP = 0x{params[3]:04x} (KP_SHIFT {setup['kp']}, KI_SHIFT {setup['ki']}).
"""
    if setup["correction"]:
        text += """The front end followed each ``fe_corr`` from the first sample of symbol
s+3 (s being the symbol whose update produced it), taking the change from
the previous value within half a sample, so the samples already contain the
loop's correction and the bench does not feed it back.
"""
    text += f"""
``adc_sym_start`` is high on line {params[4]} and every 512 lines after it.
Symbols are counted from that line (symbol 0). Symbols 0 to 2 prime the
delay line, and the {params[5]} symbols from 3 on are delivered.

{acquisition_text}Slips: {slip_text}.

``fe_corr`` passes between +0.5 and -0.5 sample at the updates of symbols:
{", ".join(str(s) for s in wraps) or "none"}.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``proto.hex``
     - 256
     - prototype word a = {{H[4a+3], H[4a+2], H[4a+1], H[4a]}}
   * - ``weights.hex``
     - 512
     - weight staging value of subband k, as written through WEIGHT_DATA0 to 5
   * - ``adc.hex``
     - {params[0]}
     - {{3'b0, sym_start, cm, npe, lpe, ln}}, one line per ``clk_adc`` cycle
   * - ``expect_sv.hex``
     - {params[1]}
     - {{subband[8:0], data[15:0]}} of every delivered soft value, in order
   * - ``expect_corr.hex``
     - {params[2]}
     - {{slip, slip_dir, fe_corr[15:0]}} of every timing update
   * - ``params.hex``
     - 8
     - adc lines, soft values, updates, LOOP, first mark line, delivered
       symbols, first position and count in ``expect_sym.hex``
"""
    if positions:
        text += f"""   * - ``expect_sym.hex``
     - {432 * len(positions)}
     - 432 soft values for each symbol position j = {positions[0][0]} to
       {positions[-1][0]}, the window ending on line {params[4]} + 512 j + 511
   * - ``expect_sym_err.hex``
     - {len(positions)}
     - timing error e (32 bits) of the same positions
   * - ``expect_sym_level.hex``
     - {len(positions)}
     - timing level L (32 bits) of the same positions
   * - ``expect_ports.hex``
     - {434 * len(positions)}
     - {{X3[k], X2[k], X1[k], X0[k]}} of the four ports for k = 40 to 473 at
       the same positions, from which a bench can combine with any weights

With these gains the loop never slips, so each delivered symbol depends only
on its own window. After a restart at mark j, the first delivered symbol is
position j + 3, and ``fe_corr`` follows from the errors and levels of the
positions delivered since the restart.
"""
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--check", metavar="DIRECTORY",
                        help="compare the generated cases with DIRECTORY and fail on a difference")
    args = parser.parse_args()

    taps = sg.prototype_taps()
    weights = train_weights(taps)
    out = pathlib.Path(args.out)
    summaries = {}
    for name, setup in CASES.items():
        summaries[name] = write_case(out / name, name, setup, taps, weights)
    summaries["fullscale"] = write_fullscale_case(out / "fullscale", taps, weights)

    failed = False
    for name, summary in summaries.items():
        print(f"case {name}: {summary['lines']} adc lines, {summary['delivered']} symbols delivered, "
              f"slips {summary['slips']}, wraps {summary.get('wraps', [])}, output SNR {summary['snr']:.1f} dB "
              f"({summary.get('tracking', 0.0):.1f} dB from symbol {TRACKING_FROM}, "
              f"{summary.get('last', 0.0):.1f} dB over the last 10), "
              f"clipped samples {summary['clipped']:.1e}")
        if args.check:
            reference = pathlib.Path(args.check) / name
            for path in sorted((out / name).iterdir()):
                if not (reference / path.name).exists() or not filecmp.cmp(path, reference / path.name, shallow=False):
                    print(f"DIFFERENT {name}/{path.name}")
                    failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
