#!/usr/bin/env python3
"""Block placed standard-cell area from the two levels' area breakdowns, against the release's goal."""

import argparse
import json
import sys
from fractions import Fraction


def level_area(path, stage):
    try:
        stages = json.load(open(path))["stages"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"block area: FAIL, cannot read {path}: {error}")
    if stage not in stages or not stages[stage].get("atoms"):
        sys.exit(f"block area: FAIL, {path} has no cells for stage {stage}")
    cells = 0
    area = Fraction(0)
    for key, value in stages[stage]["atoms"].items():
        if len(value) != 2:
            sys.exit(f"block area: FAIL, unread entry {key!r} in {path}")
        cells += int(value[0])
        area += Fraction(value[1])
    return cells, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--goal", type=float, required=True, help="the release's own goal, um2")
    parser.add_argument("--bound", type=float, required=True, help="the job's bound, um2, reported only")
    parser.add_argument("--baseline", type=float, required=True, help="release 1.1, um2")
    args = parser.parse_args()

    partition_cells, partition_area = level_area(args.partition, args.stage)
    top_cells, top_area = level_area(args.top, args.stage)
    block = args.copies * partition_area + top_area

    print(f"{'level':<24} {'cells':>8} {'area um2':>12}")
    print(f"{'irx_fbank, each':<24} {partition_cells:>8,} {float(partition_area):>12,.0f}")
    print(f"{'irx_top, own cells':<24} {top_cells:>8,} {float(top_area):>12,.0f}")
    print(f"{'block':<24} {args.copies * partition_cells + top_cells:>8,} {float(block):>12,.0f}")
    change = 100 * (float(block) / args.baseline - 1)
    print(f"against release 1.1 ({args.baseline:,.0f} um2): {change:+.1f}%")
    bound_word = "met" if block <= args.bound else "missed"
    print(f"job's bound {args.bound:,.0f} um2: {bound_word} by {abs(args.bound - float(block)):,.0f} um2 (reported, not judged)")
    if block > args.goal:
        print(f"block area: FAIL, {float(block):,.0f} um2 above the release's goal of {args.goal:,.0f} um2")
        return 1
    print(f"block area: PASS, {float(block):,.0f} um2 within the release's goal of {args.goal:,.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
