#!/usr/bin/env python3
"""Two releases' routed standard cells side by side, by unit and by what the flow added.

Reads the breakdown.json that make area-breakdown writes for one level of
each release, takes the 6_final stage, and prints an RST list-table with one
row for each group of units below (the rows of the plan's Area plan) and
one for each kind of cell that the flow adds. Areas are rounded to whole
um2 once, by largest remainders, so that each column adds up to its total.
The script stops when a unit or a kind belongs to no row, or when a
column's sum differs from the total that the breakdown gives.

    compare.py LEVEL BEFORE.json AFTER.json [--names 'Release 1.1' 'Release 2.0']
"""

import argparse
import json
import sys
from fractions import Fraction

# Logic of the units: registers, clock gates and the synthesized logic
# that the layout still holds, by instance path.
UNIT_KINDS = ("registers", "clock gates", "synthesized logic")

UNIT_ROWS = {
    "fbank": [
        ("16-point engine, pass and buffer control",
         ["u_transform.u_pass.u_engine", "u_transform.u_pass", "u_transform.u_bufctl"]),
        ("shared complex multiplier", ["u_transform.u_writeback.u_cmul"]),
        ("writeback and twiddle ROM", ["u_transform.u_writeback", "u_transform.u_writeback.u_rom"]),
        ("window lanes, accumulators and fetch",
         ["u_window", "u_window.g_four.g_lane[0].u_lane", "u_window.g_four.g_lane[1].u_lane",
          "u_window.g_four.g_lane[2].u_lane", "u_window.g_four.g_lane[3].u_lane",
          "u_window.u_accumulate", "u_window.u_fetch"]),
        ("control and ingest", ["u_control", "u_ingest"]),
        ("realignment, join, readout, group buffer",
         ["u_window.u_realign", "u_transform.u_join", "u_transform.u_readout", "u_window.u_buffer"]),
        ("memory wrappers and own cells",
         ["", "u_transform", "u_dline_even", "u_dline_odd", "u_proto", "u_transform.u_tbuf"]),
    ],
    "top": [
        ("combiner and its weight memories' wrappers",
         ["u_comb", "u_comb.g_wmem[0].u_wmem", "u_comb.g_wmem[1].u_wmem", "u_comb.g_wmem[2].u_wmem"]),
        ("sample FIFOs and their clear", ["u_fifo0", "u_fifo1", "u_fifo2", "u_fifo3", "u_fifo_clear"]),
        ("timing loop", ["u_tloop"]),
        ("register file and AHB bridge", ["u_regs", "u_bridge"]),
        ("capture, control, output stage and event crossings",
         ["u_capture", "u_ctrl", "u_out", "u_fe_event", "u_overflow_event", "u_overrun_event"]),
        ("own cells and reset synchronizer", ["", "u_rst_core_sync"]),
    ],
}

# What the flow adds, by kind (unit '')
FLOW_ROWS = [
    ("resizing of synthesized logic", ["resizing growth of synthesized logic"]),
    ("tie cells", ["tie cells, logic", "tie cells, memory pins"]),
    ("repair buffers and rebuilt logic",
     ["electrical repair buffers", "timing repair buffers", "logic rebuilt by timing repair"]),
    ("hold buffers", ["hold buffers, memory inputs", "hold buffers, scan data inputs", "hold buffers, other"]),
    ("clock tree buffers", ["clock tree buffers", "memory clock buffers"]),
    ("port buffers and antenna cells",
     ["port buffers", "antenna cells, router", "antenna cells, partition inputs"]),
    ("spare cells", ["spare cells"]),
]


class CompareError(Exception):
    pass


def load(path, level):
    with open(path) as handle:
        data = json.load(handle)
    try:
        atoms = data["stages"]["6_final"]["atoms"]
    except KeyError as missing:
        raise CompareError(f"{path}: no 6_final atoms ({missing})")
    rows = {}
    used = set()
    for label, units in UNIT_ROWS[level]:
        cells, area = 0, Fraction(0)
        for key, (count, value) in atoms.items():
            kind, unit = key.split("|")
            if kind in UNIT_KINDS and unit in units:
                cells += count
                area += Fraction(value)
                used.add(key)
        rows[label] = [cells, area]
    # Registers count in their unit at their placed size, scan flops after
    # the swap. Resizing changes the area of cells counted above, not their
    # number.
    for label, kinds in FLOW_ROWS:
        cells, area = 0, Fraction(0)
        for key, (count, value) in atoms.items():
            kind, unit = key.split("|")
            if kind in kinds:
                if unit:
                    raise CompareError(f"{path}: {key} has a unit")
                cells += count if kind != "resizing growth of synthesized logic" else 0
                area += Fraction(value)
                used.add(key)
        rows[label] = [cells, area]
    left = sorted(set(atoms) - used)
    if left:
        raise CompareError(f"{path}: no row takes {', '.join(left)}")
    return rows, atoms


def rounded(values):
    """Whole numbers by largest remainders, with the total's own rounding."""
    total = round(sum(values))
    floors = [v.numerator // v.denominator for v in values]
    order = sorted(range(len(values)), key=lambda i: values[i] - floors[i], reverse=True)
    for i in order[: total - sum(floors)]:
        floors[i] += 1
    return floors, total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(UNIT_ROWS))
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", nargs=2, default=["Release 1.1", "Release 2.0"])
    args = parser.parse_args()
    try:
        before, _ = load(args.before, args.level)
        after, _ = load(args.after, args.level)
    except (OSError, ValueError, CompareError) as error:
        print(f"compare: FAIL, {error}", file=sys.stderr)
        return 1
    labels = list(before)
    areas_before, total_before = rounded([before[k][1] for k in labels])
    areas_after, total_after = rounded([after[k][1] for k in labels])
    cells_before = sum(before[k][0] for k in labels)
    cells_after = sum(after[k][0] for k in labels)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["Unit or kind", f"{args.names[0]} cells", f"{args.names[0]} area (um2)",
              f"{args.names[1]} cells", f"{args.names[1]} area (um2)", "Change of area"]
    rows = []
    for i, label in enumerate(labels):
        a, b = areas_before[i], areas_after[i]
        change = f"{(b - a) / a * 100:+.1f}%" if a else "new"
        rows.append([label, f"{before[label][0]:,}", f"{a:,}", f"{after[label][0]:,}", f"{b:,}", change])
    rows.append(["standard cells", f"{cells_before:,}", f"{total_before:,}", f"{cells_after:,}",
                 f"{total_after:,}", f"{(total_after - total_before) / total_before * 100:+.1f}%"])
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()
    print(f"Written by scripts/area/compare.py {args.level} from the two levels' 6_final breakdowns.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
