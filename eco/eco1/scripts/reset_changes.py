#!/usr/bin/env python3
"""Registers whose reset value differs between two synthesized netlists.

Writes one line per register: its name without the flop-type suffix, the
reset value before and after. Registers are matched by that name, so both
netlists must hold the same registers.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
FLOP_NAME = re.compile(r"^(?P<base>.+)\$_(?P<kind>S?DFFE?)_(?P<code>[PN]+[01]?[PN]*)_$")


def registers(path):
    found = {}
    with open(path) as netlist:
        text = netlist.read()
    for cell, name in INSTANCE.findall(text):
        name = name.lstrip("\\")
        match = FLOP_NAME.match(name)
        if not match:
            continue
        code = match.group("code")
        digits = [c for c in code if c in "01"]
        reset = digits[0] if digits else None
        base = match.group("base")
        if base in found:
            sys.exit(f"{path}: register {base} appears twice")
        found[base] = reset
    if not found:
        sys.exit(f"{path}: no registers found")
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: reset_changes.py BEFORE.v AFTER.v OUT")
    before = registers(sys.argv[1])
    after = registers(sys.argv[2])

    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    if only_before or only_after:
        sys.exit(f"register sets differ: {len(only_before)} only before (such as "
                 f"{only_before[:1]}), {len(only_after)} only after (such as {only_after[:1]})")

    changes = []
    for base in sorted(before):
        if before[base] == after[base]:
            continue
        if before[base] is None or after[base] is None:
            sys.exit(f"register {base} gains or loses its reset")
        changes.append(f"{base} {before[base]} {after[base]}")

    with open(sys.argv[3], "w") as out:
        out.write("".join(line + "\n" for line in changes))
    print(f"{len(before)} registers, {len(changes)} with a new reset value")


if __name__ == "__main__":
    main()
