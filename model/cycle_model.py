#!/usr/bin/env python3
"""Cycle model of the partition schedule: window, transform buffer ports, engine and readout."""

import argparse
import math
import pathlib
import sys

CLOCK_RATIO = 120.0 / 62.5
CAPTURE = 15
OUTPUT = 15
ENGINE_LATENCY = 10
DROP_GROUP = {4: 115, 3: 154}
DROP_MARGIN = 600
FIFO_DEPTH = 16
FIRST_READ = 20
LAST_READ = 236
SYMBOL = 512


def swap_nibbles(m):
    return 16 * (m % 16) + m // 16


STASH_ORDER = []
for _r in range(8):
    for _c in range(8):
        _e = _r + 8 * _c
        STASH_ORDER.append((swap_nibbles(128 + 2 * _e), swap_nibbles(129 + 2 * _e)))
JOIN_READS = [(swap_nibbles(254 - 2 * g), swap_nibbles(255 - 2 * g)) for g in range(64)]
JOIN_WRITES = [tuple(swap_nibbles(m) for m in (2 * g, 2 * g + 1, 254 - 2 * g, 255 - 2 * g)) for g in range(64)]
PASS1 = [([16 * n2 + n1 for n1 in range(16)], [16 * n2 + k1 for k1 in range(16)]) for n2 in range(16)]
PASS2 = []
for _first in range(8):
    _columns = [16 * n2 + k1 for k1 in (_first, 15 - _first) for n2 in range(16)]
    PASS2.append((_columns, _columns))
READOUT = list(range(FIRST_READ, LAST_READ + 1))


class Symbol:
    def __init__(self, index):
        self.index = index
        self.written = 0
        self.early_group = 0
        self.early_products = 0
        self.early_done = None
        self.late_group = 0
        self.late_products = 0
        self.late_reads = 0
        self.late_done = None
        self.join_done = None
        self.pass1_done = None
        self.pass2_done = None
        self.readout_start = None
        self.readout_word = 0
        self.readout_phase = 0
        self.readout_done = None
        self.read_words = set()
        self.dropped = False
        self.times = {}


class Partition:
    """One partition, cycle by cycle.

    rule 'started': a word that the readout never reads is free for the
    next writer of the slot from the start of the readout. rule 'ended': it
    is free only when the readout has ended.
    """

    def __init__(self, lanes, symbols, stall=None, drop_samples=None, rule="started",
                 port_a=("join", "stash", "engine"), port_b=("join", "engine"), engine_depth=4,
                 stash_depth=16):
        self.lanes = lanes
        self.stash_depth = stash_depth
        self.order_a = port_a
        self.order_b = port_b
        self.engine_depth = engine_depth
        self.count = symbols
        self.stall = stall
        self.drop_samples = drop_samples
        self.rule = rule
        self.symbols = [Symbol(s) for s in range(symbols)]
        self.groups_written = 0
        self.overflow = False
        self.stash_queue = []
        self.join_queue = []
        self.engine_reads = []
        self.engine_pending = []
        self.engine_writes = []
        self.engine_work = []
        self.engine_symbol = 0
        self.readout_symbol = 0
        self.port_a = 0
        self.port_b = 0
        self.load = {}

    def arrival(self, sample):
        return math.floor(CLOCK_RATIO * sample) + CAPTURE

    def slot_free(self, symbol, word):
        if symbol < 2:
            return True
        older = self.symbols[symbol - 2]
        if older.readout_done is not None:
            return True
        if word in older.read_words:
            return True
        if FIRST_READ <= word <= LAST_READ:
            return False
        return self.rule == "started" and older.readout_start is not None

    def run(self):
        end = self.arrival(SYMBOL * self.count) + 6000
        for cycle in range(end):
            self.step(cycle)
            last = self.symbols[-1]
            if last.readout_done is not None or self.overflow:
                break
        return self

    def step(self, cycle):
        a_used = False
        b_used = False
        total_samples = SYMBOL * self.count

        # delay-line write of four samples
        group = self.groups_written
        write_cycle = False
        if group * 4 < total_samples:
            arrived = min(total_samples, max(0, math.floor((cycle - CAPTURE) / CLOCK_RATIO) + 1))
            if arrived - group * 4 > FIFO_DEPTH + 4:
                self.overflow = True
            symbol = group * 4 // SYMBOL
            allowed = symbol == 0 or "early_lanes_done" in self.symbols[symbol - 1].times
            allowed = allowed and (symbol < 2 or self.symbols[symbol - 2].late_done is not None)
            if self.arrival(group * 4 + 3) <= cycle and allowed:
                write_cycle = True
                self.groups_written += 1
                sym = self.symbols[symbol]
                sym.written += 4
                if sym.written == SYMBOL:
                    sym.times["last_write"] = cycle
        self.check_drop(cycle)

        # readout, one word every two output cycles
        out = self.symbols[self.readout_symbol] if self.readout_symbol < self.count else None
        stalled = self.stall is not None and self.stall[0] <= cycle < self.stall[0] + self.stall[1]
        if out is not None and out.pass2_done is not None and out.readout_done is None and not stalled:
            if out.readout_start is None:
                out.readout_start = cycle
            if out.readout_phase == 0:
                word = READOUT[out.readout_word]
                b_used = True
                out.read_words.add(word)
                out.readout_phase = 1
            else:
                out.readout_phase = 0
                out.readout_word += 1
                if out.readout_word == len(READOUT):
                    out.readout_done = cycle
                    out.times["readout_done"] = cycle
                    self.readout_symbol += 1

        # window lanes: late half before early half
        if not write_cycle:
            self.lanes_step(cycle)

        # port B after the readout, port A, each in fixed priority
        readers = dict(join=self.join_read, engine=self.engine_read)
        for name in self.order_b:
            if not b_used:
                b_used = readers[name](cycle)
        writers = dict(join=self.join_write, stash=self.stash_write, engine=self.engine_write)
        for name in self.order_a:
            if not a_used:
                a_used = writers[name](cycle)

        self.engine_progress(cycle)
        self.port_a += a_used
        self.port_b += b_used
        self.load[cycle] = (a_used, b_used)

    def check_drop(self, cycle):
        if self.drop_samples is None:
            return
        index = self.readout_symbol
        if index + 2 >= self.count or self.symbols[index].readout_done is not None:
            return
        later = self.symbols[index + 2]
        if self.drop_samples == "progress":
            # 25 x cycles: a sample is 48/25 cycles, a group 16/lanes lane cycles plus 15% delay-line writes
            late = 48 * (SYMBOL - later.written) < DROP_GROUP[self.lanes] * (64 - later.early_group) + DROP_MARGIN
        else:
            late = later.written >= self.drop_samples
        if late:
            sym = self.symbols[index]
            sym.dropped = True
            sym.readout_done = cycle
            self.readout_symbol += 1

    def active(self):
        first = max(0, self.readout_symbol - 1)
        last = min(self.count, self.groups_written * 4 // SYMBOL + 2)
        return self.symbols[first:last]

    def lanes_step(self, cycle):
        for sym in self.active():
            if sym.written == SYMBOL and sym.late_done is None:
                if sym.index >= 1 and self.symbols[sym.index - 1].late_done is None:
                    break
                if len(self.join_queue) > 8:
                    return
                g = sym.late_group
                if sym.late_reads < 2 * (g + 1):
                    return
                sym.late_products += self.lanes
                if sym.late_products >= 16 * (g + 1):
                    for word in JOIN_WRITES[g]:
                        self.join_queue.append((sym, word))
                    sym.late_group += 1
                    if sym.late_group == 64:
                        sym.late_done = cycle
                        sym.times["late_done"] = cycle
                return
        for sym in self.active():
            if sym.early_done is None and sym.early_group < 64:
                ready = sym.index == 0 or self.symbols[sym.index - 1].written == SYMBOL
                if not ready or len(self.stash_queue) + 2 > self.stash_depth:
                    return
                g = sym.early_group
                sym.early_products += self.lanes
                if sym.early_products >= 16 * (g + 1):
                    for word in STASH_ORDER[g]:
                        self.stash_queue.append((sym, word))
                    sym.early_group += 1
                    if sym.early_group == 64:
                        sym.times["early_lanes_done"] = cycle
                return

    def join_read(self, cycle):
        for sym in self.active():
            if sym.written == SYMBOL and sym.late_reads < 128:
                if sym.index >= 1 and self.symbols[sym.index - 1].late_reads < 128:
                    return False
                g = sym.late_reads // 2
                if g > sym.late_group + 1 or sym.early_done is None:
                    return False
                sym.late_reads += 1
                return True
        return False

    def stash_write(self, cycle):
        if not self.stash_queue:
            return False
        sym, word = self.stash_queue[0]
        if not self.slot_free(sym.index, word):
            return False
        self.stash_queue.pop(0)
        if sym.early_group == 64 and not any(s is sym for s, _ in self.stash_queue):
            sym.early_done = cycle
            sym.times["early_done"] = cycle
        return True

    def join_write(self, cycle):
        if not self.join_queue:
            return False
        sym, word = self.join_queue.pop(0)
        if sym.late_done is not None and not any(s is sym for s, _ in self.join_queue):
            sym.join_done = cycle
            sym.times["join_done"] = cycle
            for reads, writes in PASS1:
                self.engine_work.append((sym, 1, reads, writes))
            for reads, writes in PASS2:
                self.engine_work.append((sym, 2, reads, writes))
        return True

    def engine_read(self, cycle):
        if not self.engine_work:
            return False
        sym, stage, reads, writes = self.engine_work[0]
        if stage == 2 and sym.pass1_done is None:
            return False
        if len(self.engine_pending) >= self.engine_depth:
            return False
        self.engine_reads.append(reads[len(self.engine_reads)])
        if len(self.engine_reads) == len(reads):
            self.engine_pending.append((cycle + ENGINE_LATENCY, sym, stage, list(writes)))
            self.engine_reads = []
            self.engine_work.pop(0)
        return True

    def engine_progress(self, cycle):
        if self.engine_pending and not self.engine_writes and self.engine_pending[0][0] <= cycle:
            _, sym, stage, writes = self.engine_pending.pop(0)
            self.engine_writes = [(sym, stage, word) for word in writes]

    def engine_write(self, cycle):
        if not self.engine_writes:
            return False
        sym, stage, word = self.engine_writes.pop(0)
        if not self.engine_writes:
            remaining = [w for w in self.engine_work if w[0] is sym and w[1] == stage]
            pending = [p for p in self.engine_pending if p[1] is sym and p[2] == stage]
            if not remaining and not pending:
                if stage == 1:
                    sym.pass1_done = cycle
                    sym.times["pass1_done"] = cycle
                else:
                    sym.pass2_done = cycle
                    sym.times["pass2_done"] = cycle
        return True


def adc_time(sample):
    return CLOCK_RATIO * sample


def steady(lanes, symbols=40):
    part = Partition(lanes, symbols).run()
    rows = []
    for sym in part.symbols[8:symbols - 2]:
        last = adc_time(SYMBOL * (sym.index + 1) - 1)
        t = sym.times
        rows.append({name: t[key] - last for name, key in (
            ("early half", "early_lanes_done"), ("stash", "early_done"), ("late half", "late_done"),
            ("join", "join_done"), ("pass 1", "pass1_done"), ("pass 2", "pass2_done"),
            ("readout", "readout_done"))})
        rows[-1]["latency"] = t["readout_done"] + OUTPUT - last
    first = math.floor(adc_time(SYMBOL * 10))
    last = math.floor(adc_time(SYMBOL * 30))
    a = sum(part.load[c][0] for c in range(first, last)) / 20
    b = sum(part.load[c][1] for c in range(first, last)) / 20
    return part, rows, a, b


def loses(lanes, start, length, drop_samples):
    part = Partition(lanes, 13, stall=(start, length), drop_samples=drop_samples).run()
    return part.overflow, any(s.dropped for s in part.symbols)


def budgets(lanes, drop_samples, offsets):
    """Largest stall that neither overflows nor drops, and whether any stall overflows without a drop."""
    base = math.floor(adc_time(SYMBOL * 8))
    worst = None
    unsafe = False
    for offset in offsets:
        low, high = 0, 1500
        while low < high:
            middle = (low + high + 1) // 2
            overflow, dropped = loses(lanes, base + offset, middle, drop_samples)
            if overflow or dropped:
                high = middle - 1
            else:
                low = middle
        worst = low if worst is None else min(worst, low)
        if drop_samples is not None:
            for length in range(low + 1, low + 1200, 40):
                overflow, dropped = loses(lanes, base + offset, length, drop_samples)
                unsafe |= overflow
    return worst, unsafe


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/model")
    parser.add_argument("--offsets", type=int, default=8, help="stall starts tried in one symbol period")
    parser.add_argument("--drop", nargs="*", default=["256", "progress"])
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []

    def say(text):
        lines.append(text)
        print(text, flush=True)

    for lanes in (4, 3):
        part, rows, a, b = steady(lanes)
        say(f"lanes {lanes}: overflow {part.overflow}; per symbol port A {a:.0f} writes ({100 * a / 983.04:.0f}%), "
            f"port B {b:.0f} reads ({100 * b / 983.04:.0f}%)")
        for name in rows[0]:
            values = [r[name] for r in rows]
            say(f"  {name:10s} {min(values):7.1f} to {max(values):7.1f} cycles after the last sample (symbols 8 to 37)")

    offsets = [round(983 * i / args.offsets) for i in range(args.offsets)]
    for lanes in (4, 3):
        for rule in ("started", "ended"):
            part = Partition(lanes, 24, rule=rule).run()
            say(f"lanes {lanes}: words outside {FIRST_READ} to {LAST_READ} free when the older readout has {rule}: "
                f"{'FIFO overflow' if part.overflow else 'steady'}")

    for lanes in (4, 3):
        value, _ = budgets(lanes, None, offsets)
        say(f"lanes {lanes}: stall budget without a drop rule {value} cycles")
        for drop in args.drop:
            drop = int(drop) if drop.isdigit() else drop
            value, unsafe = budgets(lanes, drop, offsets)
            rule = f"{drop} samples of s+2 written" if drop != "progress" else "early half of s+2 out of time"
            say(f"lanes {lanes}: drop when {rule}: budget {value} cycles, "
                f"{'a longer stall can overflow' if unsafe else 'every longer stall drops cleanly'}")
    (out / "cycle_model.txt").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
