#!/usr/bin/env python3
"""Replays each case's adc.hex through the model and compares every expected file."""

import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

import irx_model as model  # noqa: E402


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def check(directory):
    params = read_hex(directory / "params.hex")
    words = read_hex(directory / "proto.hex")
    taps = [signed((words[a] >> (16 * j)) & 0xFFFF, 16) for a in range(256) for j in range(4)]
    weights = np.zeros((model.SUBBANDS, 3, 4), dtype=np.int64)
    for k, value in enumerate(read_hex(directory / "weights.hex")):
        for d in range(3):
            for p in range(4):
                weights[k, d, p] = signed((value >> (64 * d + 16 * p)) & 0xFFFF, 16)

    adc = read_hex(directory / "adc.hex")
    receiver = model.Receiver(taps, weights, params[3] & 0x1F, (params[3] >> 8) & 0x1F)
    lines = []
    for value in adc:
        row = [signed((value >> (12 * p)) & 0xFFF, 12) for p in range(4)]
        lines.append(row)
        receiver.push(row, (value >> 48) & 1)

    sv = []
    corr = []
    for record in receiver.delivered:
        sv.extend(((model.FIRST_ACTIVE + i) << 16) | (int(v) & 0xFFFF) for i, v in enumerate(record["out"]))
        corr.append((record["slip"] << 17) | (record["direction"] << 16) | record["corr"])

    problems = []
    if adc.index(next(v for v in adc if (v >> 48) & 1)) != params[4]:
        problems.append("first mark")
    if sv != read_hex(directory / "expect_sv.hex") or len(sv) != params[1]:
        problems.append("expect_sv")
    if corr != read_hex(directory / "expect_corr.hex") or len(corr) != params[2]:
        problems.append("expect_corr")
    if len(adc) != params[0] or len(receiver.delivered) != params[5]:
        problems.append("params")

    if params[7]:
        h = model.full_prototype(taps)
        lines = np.array(lines, dtype=np.int64)
        expected = read_hex(directory / "expect_sym.hex")
        errors = read_hex(directory / "expect_sym_err.hex")
        levels = read_hex(directory / "expect_sym_level.hex")
        port_lines = read_hex(directory / "expect_ports.hex")
        span = model.LAST_OUT - model.FIRST_OUT + 1
        for index in range(params[7]):
            j = params[6] + index
            end = params[4] + 512 * j + 512
            window = lines[end - model.WINDOW:end]
            ports = [model.analyze_buffer(h, window[:, p]) for p in range(4)]
            out = model.combine(weights, ports)
            words = [((model.FIRST_ACTIVE + i) << 16) | (int(v) & 0xFFFF) for i, v in enumerate(out)]
            if words != expected[432 * index:432 * index + 432]:
                problems.append(f"expect_sym position {j}")
            error, level = model.timing_sums(out)
            if signed(errors[index], 32) != error:
                problems.append(f"expect_sym_err position {j}")
            if index >= len(levels) or levels[index] != level:
                problems.append(f"expect_sym_level position {j}")
            words = [sum((int(ports[p][k]) & 0xFFFF) << (16 * p) for p in range(4))
                     for k in range(model.FIRST_OUT, model.LAST_OUT + 1)]
            if words != port_lines[span * index:span * index + span]:
                problems.append(f"expect_ports position {j}")
        if len(port_lines) != span * params[7]:
            problems.append("expect_ports length")
    return problems


def main():
    root = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "tests/cases")
    cases = sorted(path for path in root.iterdir() if (path / "params.hex").exists())
    if not cases:
        print(f"FAIL no cases under {root}")
        return 1
    failed = False
    for directory in cases:
        problems = check(directory)
        print(f"{'PASS' if not problems else 'FAIL'} {directory.name} {' '.join(problems)}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
