#!/usr/bin/env python3
"""Cycle model of the partition schedule, with the top's sample path and output stage."""

import argparse
import bisect
import copy
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORE_PERIOD = 25.0 / 3
ADC_PERIOD = 16.0
ADC_OFFSET = 5.0
SYMBOL = 512
PERIOD = SYMBOL * ADC_PERIOD / CORE_PERIOD
FIRST_WORD = 20
LAST_WORD = 236
FIRST_SUBBAND = 40
LAST_SUBBAND = 473
ACTIVE_FIRST = 41
ACTIVE_LAST = 472
END_ENTRY = -1
CREDITS = 3
PASS_QUEUE = 6
READOUT_QUEUE = 4
PRIMING = 3
# Overflow screen of the schedule runs, on the safe side. The full flag counts
# the words in the store, which the backlog bounds, and the three written since
# its first stage took the read pointer. The restart cases count exactly.
FULL_FLAG_LAG = 4

# The restart cases count time exactly, in twelfths of a nanosecond, because
# the float edges above land a cycle either side where two edges coincide.
TICKS_CORE = 100
TICKS_ADC = 192

# Writeback job kinds
STASH, JOIN, PASS1, FIRST, SECOND, FLUSH = range(6)


def package_value(name):
    text = (ROOT / "rtl" / "irx_pkg.sv").read_text()
    found = re.search(rf"parameter\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    if not found:
        raise SystemExit(f"cycle_model: {name} not found in rtl/irx_pkg.sv")
    return int(found.group(1))


DROP_CHECK_SAMPLES = package_value("DROP_CHECK_SAMPLES")
FIFO_DEPTH = package_value("FIFO_DEPTH")


def swap_nibbles(m):
    return 16 * (m % 16) + m // 16


def pass1_row(step):
    high = (step >> 1) & 1
    return 8 * high + 2 * (((step >> 2) & 3) ^ (3 * high)) + (step & 1)


def pass1_position(row):
    high = row >> 3
    return 4 * (((row >> 1) & 3) ^ (3 * high)) + 2 * high + (row & 1)


def late_group(index):
    pair = index >> 6
    if pair == 3:
        side, j = (index >> 5) & 1, (index >> 2) & 7
    else:
        side, j = (index >> 2) & 1, (index >> 3) & 7
    return 8 * j + (pair ^ (7 * side))


def needs_prime(step):
    return step == 0 or (step >> 4 == 0 and step & 1 == 1)


class Entry:
    """One z group in the join queue."""

    def __init__(self, group):
        self.early, self.group, self.slot, self.last, self.deliver, self.symbol = group
        self.reads = 0
        self.jobs = 0
        self.has_low = False
        self.has_high = False


class Model:
    """Partition, sample path and output stage, cycle by cycle.

    Cycle c ends with clock edge c, and every event is recorded in the cycle in
    which its enable is high. Symbol s has lengths[s] samples.
    """

    def __init__(self, lanes, lengths, sv_stall=None, path=None, mark_sample=None):
        self.lanes = lanes
        self.lengths = tuple(lengths)
        self.count_symbols = len(lengths)
        self.total = sum(lengths) if path is None else len(path[2])
        self.sv_stall = sv_stall
        # From the issue of a group's last chunk to its push into the group buffer: fetch, access, data,
        # operand and product registers and the accumulator's done flag. Three lanes take the group's
        # last value a cycle later.
        self.window_delay = 6 if lanes == 4 else 7
        self.cycle = 0

        # Sample path. A sample is captured at its ADC edge and written into the FIFO at the next one;
        # the write pointer then passes three synchronizer flops and the read register, so the
        # partition can take the sample in the fifth core cycle after the write.
        if path is None:
            edges = [ADC_OFFSET + n * ADC_PERIOD for n in range(self.total)]
            self.adc_cycle = tuple(math.floor(edge / CORE_PERIOD) for edge in edges)
            self.write_cycle = tuple(math.floor((edge + ADC_PERIOD) / CORE_PERIOD) for edge in edges)
            self.valid_cycle = tuple(write + 5 for write in self.write_cycle)
        else:
            self.adc_cycle, self.write_cycle, self.valid_cycle = path
        self.next_sample = 0
        self.written = 0
        self.backlog_peak = 0
        self.overflow = False
        self.taken = []

        # New acquisition. The mark reaches the heads in cycle r-1, waits there
        # through r and r+1 while everything downstream clears, and goes out in r+2.
        self.mark_sample = mark_sample
        self.restart_cycle = None
        self.mark_backlog = None
        self.use = []
        self.clear_datapath()

    def clear_datapath(self):
        self.events = [dict() for _ in self.lengths]

        # Control and ingest
        self.count = 0
        self.length = SYMBOL
        self.rx_symbol = 0
        self.symbol_phase = 0
        self.symbol_slot = 0
        self.seen = 0
        self.smp_ready = True
        self.early_valid = False
        self.early_ready = False
        self.early_job = None
        self.late_valid = False
        self.late_job = None
        self.drop_check = False
        self.drop_slot = 0
        self.write_pointer = 0
        self.wr_req = False
        self.held_cycles = 0
        self.held_peak = 0

        # Fetch and window pipeline
        self.f_active = False
        self.f_late = False
        self.f_phase = 0
        self.f_slot = 0
        self.f_deliver = False
        self.f_symbol = 0
        self.f_priming = False
        self.f_index = 0
        self.history = 0
        self.credits = CREDITS
        self.window_pipe = {}
        self.buffer = []

        # Join
        self.entries = []
        self.zv_ready = True

        # Writeback stages s1 to s4 and the write register
        self.stages = [None, None, None, None]
        self.write = None

        # Read port: requester of each read in flight, three cycles to the data
        self.sources = [None, None, None]

        # Passes and engine
        self.joined = [0, 0]
        self.running = [False, False]
        self.pass_symbol = [None, None]
        self.reading = False
        self.read_slot = 0
        self.read_pass = 0
        self.read_frame = 0
        self.read_index = 0
        self.pass1_written = 0
        self.pass2_written = 0
        self.queue = []
        self.in_flight = 0
        self.advances = 0
        self.frames = []
        self.frame_real = False
        self.flushing = False
        self.flush_index = 0
        self.flush_slot = 0

        # Slot ownership
        self.filling = [False, False]
        self.filled = [False, False]
        self.passing = [False, False]
        self.ready = [False, False]
        self.deliver = [False, False]
        self.join_symbol = [None, None]
        self.pass_turn = False
        self.drop_overrun = False

        # Readout
        self.r_active = False
        self.r_slot = 0
        self.r_symbol = None
        self.next_word = FIRST_WORD
        self.r_queue = 0
        self.r_in_flight = 0
        self.high_half = False
        self.sb_valid = False
        self.sb_last = False
        self.sb_subband = 0
        self.next_subband = FIRST_SUBBAND
        self.readout_overrun = False

        # Combiner stages 0 to 4 (valid, subband, symbol of a last subband) and output stage
        self.flush = False
        self.take_run = 0
        self.centre = 0
        self.centre_active = False
        self.comb = [(False, 0, None)] * 5
        self.sv_valid = False
        self.sv_subband = 0
        self.sv_last = None
        self.symbol_open = False
        self.skid_valid = False
        self.skid_subband = 0
        self.skid_last = None

    # The engine moves only on advance. A frame whose inputs came on advances n to n + 15 has its
    # results in the output register after advances n + 18 to n + 33.
    def engine_output(self):
        last = self.advances - 1
        for start, tag in self.frames:
            offset = last - start - 18
            if 0 <= offset < 16:
                return tag, offset // 4 + 4 * (offset % 4)
        return None

    def engine_holding(self):
        last = self.advances - 1
        return any(start <= last <= start + 33 for start, _ in self.frames)

    def snapshot(self, sv_stall, mark_sample=None):
        shared = {id(value): value for value in (self.lengths, self.adc_cycle, self.write_cycle, self.valid_cycle)}
        use = self.use
        taken = self.taken
        self.use = []
        self.taken = []
        copied = copy.deepcopy(self, shared)
        self.use = use
        self.taken = taken
        copied.taken = list(taken)
        copied.sv_stall = sv_stall
        copied.mark_sample = mark_sample
        return copied

    def mark(self, symbol, name, cycle=None):
        if symbol is not None and 0 <= symbol < self.count_symbols and name not in self.events[symbol]:
            self.events[symbol][name] = self.cycle if cycle is None else cycle

    def run(self, until=None):
        end = until if until is not None else self.valid_cycle[-1] + 4000
        while self.cycle < end:
            self.step()
        return self

    def step(self):
        self.cycle += 1
        c = self.cycle
        lanes = self.lanes

        # Sample presented by the FIFO
        smp_valid = self.next_sample < self.total and self.valid_cycle[self.next_sample] <= c
        while self.written < self.total and self.write_cycle[self.written] < c:
            self.written += 1
        backlog = self.written - self.next_sample

        # Restart on a mark at the heads
        if self.mark_sample is not None and self.next_sample == self.mark_sample:
            if self.restart_cycle is None and smp_valid:
                self.restart_cycle = c + 1
                self.mark_backlog = backlog
            if self.restart_cycle is not None and c <= self.restart_cycle + 1:
                smp_valid = False
            elif self.restart_cycle is not None and c == self.restart_cycle + 2:
                self.clear_datapath()
        self.backlog_peak = max(self.backlog_peak, backlog)
        self.overflow |= backlog + FULL_FLAG_LAG >= FIFO_DEPTH

        # Control
        accept = smp_valid and self.smp_ready
        first = self.count == 0
        length_next = self.lengths[self.rx_symbol] if accept and first else self.length
        symbol_last = accept and not first and self.count + 1 == self.length
        count_next = ((0 if symbol_last else self.count + 1) if accept else self.count)
        deliver = self.seen == PRIMING
        job_valid = self.late_valid or (self.early_valid and self.early_ready)
        job_take = not self.f_active and job_valid
        take_late = job_take and self.late_valid
        take_early = job_take and not self.late_valid
        job = self.late_job if self.late_valid else self.early_job
        early_valid_next = self.early_valid or (accept and first)
        busy_early = self.f_active and not self.f_late
        hold_last = count_next != 0 and count_next + 1 == length_next and (early_valid_next or busy_early)

        # Fetch
        term = self.f_index & 3
        priming = self.f_priming
        group_first = not priming and term == 0
        credit_ok = not group_first or self.credits > 0
        rate_ok = lanes == 4 or priming or self.history != 7
        issue = self.f_active and not self.wr_req and credit_ok and rate_ok
        last_prime = (term == 3) if self.f_late else (self.f_index == 31)
        last_chunk = self.f_index == 255

        # Group buffer towards the join
        group_sent = bool(self.buffer) and self.zv_ready

        # Returned reads
        returned = self.sources[2]
        ret_join = returned is not None and returned[0] == "join"
        ret_readout = returned is not None and returned[0] == "readout"
        ret_pass = returned is not None and returned[0] == "pass"

        # Writeback completions
        written = self.write
        done_join = written is not None and written[0] == JOIN
        done_pass1 = written is not None and written[0] == PASS1
        done_pass2 = written is not None and written[0] in (FIRST, SECOND, FLUSH)
        done_slot = written[1] if written is not None else 0
        pass_done = done_pass2 and self.pass2_written == 255
        stash_busy = [False, False]
        for tag in self.stages + [written]:
            if tag is not None and tag[0] == STASH:
                stash_busy[tag[1]] = True

        # Join reads and jobs
        entries = self.entries
        reader = None
        if entries:
            head = entries[0]
            if head.early:
                reader = None
            elif head.reads < 2:
                reader = head
            elif len(entries) > 1 and not entries[1].early and entries[1].reads < 2:
                reader = entries[1]
        join_rd_req = reader is not None and not stash_busy[reader.slot]
        join_job_req = False
        join_stash = False
        join_slot = 0
        join_word = 0
        join_last_job = False
        if entries:
            head = entries[0]
            join_stash = head.early
            join_slot = head.slot
            g = head.group
            if head.early:
                join_job_req = True
                join_word = swap_nibbles(128 + 2 * g + (head.jobs & 1))
                join_last_job = head.jobs == 1
            else:
                join_job_req = head.has_high if head.jobs >= 2 else head.has_low
                m = (2 * g + 1, 254 - 2 * g, 2 * g, 255 - 2 * g)[head.jobs]
                join_word = swap_nibbles(m)
                join_last_job = head.jobs == 3

        # Output stage and combiner
        stall = self.sv_stall is not None and self.sv_stall[0] <= c < self.sv_stall[0] + self.sv_stall[1]
        sv_ready = not stall
        flush = self.flush
        comb_advance = not self.skid_valid and not flush
        sb_ready = self.sb_valid and comb_advance
        sb_subband = self.sb_subband
        sb_symbol = self.r_symbol

        # Readout
        last_transfer = self.sb_valid and sb_ready and self.sb_last
        kill = self.drop_check and self.r_active and self.drop_slot == self.r_slot and not last_transfer
        finish = last_transfer or kill
        ro_rd_req = (self.r_active and not kill and self.next_word <= LAST_WORD
                     and self.r_queue + self.r_in_flight < READOUT_QUEUE)
        load = self.r_active and not kill and self.r_queue > 0 and (not self.sb_valid or sb_ready)

        # Passes: symbol start, reads and engine
        reads_due = self.reading or self.in_flight > 0
        holding = self.engine_holding()
        start = False
        start_slot = 0
        if not self.reading and not holding and not self.queue and self.in_flight == 0:
            if self.joined[0] != 0 and not self.running[0]:
                start = True
            elif self.joined[1] != 0 and not self.running[1]:
                start, start_slot = True, 1
        pass_rd_req = False
        if self.reading:
            frame = self.read_frame
            if self.read_pass:
                column = 15 - (frame >> 1) if frame & 1 else frame >> 1
                ready_word = self.pass1_written > (16 * pass1_position(self.read_index)
                                                   + 4 * (column & 3) + (column >> 2))
            else:
                ready_word = (self.joined[self.read_slot] >> 6) > (frame >> 2)
            pass_rd_req = ready_word and len(self.queue) + self.in_flight < PASS_QUEUE
        phase = self.advances % 16
        engine_real = bool(self.queue) if phase == 0 else self.frame_real
        can_move = ((phase != 0 or bool(self.queue) or (holding and not reads_due))
                    and (not engine_real or bool(self.queue)))
        output = self.engine_output()
        pass_job_req = False
        pass_kind = PASS1
        pass_slot = 0
        pass_word = 0
        pass_write = True
        if self.flushing:
            pass_job_req = True
            pass_kind = FLUSH
            pass_slot = self.flush_slot
            pass_word = 16 * self.flush_index + 7
        elif output is not None:
            (stage, frame, pass_slot), index = output
            pass_job_req = can_move
            if stage == 2:
                pair, second = frame >> 1, frame & 1
                column = 15 - pair if second else pair
                pass_kind = SECOND if second else FIRST
                pass_word = 16 * index + (column if second else column - 1)
                pass_write = second or pair != 0
            else:
                pass_word = 16 * frame + index

        # Read port, fixed priority
        join_rd_grant = join_rd_req
        ro_grant = ro_rd_req and not join_rd_req
        pass_rd_grant = pass_rd_req and not join_rd_req and not ro_rd_req

        # Write port: interlock, priority, and turns between passes and the next join
        def holds(slot, word):
            return self.ready[slot] and not (self.r_active and self.r_slot == slot and word < self.next_word)

        fill_allowed = (not holds(join_slot, join_word)
                        and not (join_stash and (self.filled[join_slot] or self.passing[join_slot])))
        pass_allowed = not pass_write or not holds(pass_slot, pass_word)
        contest = (join_job_req and fill_allowed and pass_job_req and pass_allowed and not join_stash
                   and pass_slot != join_slot)
        join_grant = join_job_req and fill_allowed and not (contest and self.pass_turn)
        pass_grant = pass_job_req and pass_allowed and not join_grant
        engine_taken = pass_grant and not self.flushing
        advance = can_move and (output is None or engine_taken)
        queue_pop = advance and engine_real
        join_pop = join_grant and join_last_job

        # Drop check of a symbol that waits for or runs its passes
        dc = self.drop_slot
        drop_waiting = (self.drop_check and not (self.r_active and self.r_slot == dc)
                        and (self.ready[dc] or (self.deliver[dc] and (self.filled[dc] or self.passing[dc]))))
        slot_ready = [self.ready[i] and not (drop_waiting and dc == i) for i in (0, 1)]
        ro_start = not self.r_active and (slot_ready[0] or slot_ready[1])
        overrun = self.readout_overrun or self.drop_overrun

        self.use.append((bool(self.wr_req), issue and not priming, issue and priming, join_grant or pass_grant,
                         written is not None, join_rd_grant or ro_grant or pass_rd_grant, self.f_active))

        # Register updates

        # Control
        if accept:
            self.next_sample += 1
            self.taken.append(c)
        self.held_cycles = self.held_cycles + 1 if smp_valid and not self.smp_ready else 0
        self.held_peak = max(self.held_peak, self.held_cycles)
        self.smp_ready = not hold_last
        if accept and first:
            self.symbol_phase = (self.write_pointer + length_next) % 4
            self.early_valid = True
            self.early_ready = False
            self.early_job = (False, self.symbol_phase, self.symbol_slot, deliver, self.rx_symbol)
        else:
            if self.early_valid and self.wr_req:
                self.early_ready = True
            if take_early:
                self.early_valid = False
        if symbol_last:
            self.mark(self.rx_symbol, "last")
            self.mark(self.rx_symbol, "adc", self.adc_cycle[self.next_sample - 1])
            self.late_valid = True
            self.late_job = (True, self.symbol_phase, self.symbol_slot, deliver, self.rx_symbol)
            self.symbol_slot ^= 1
            if not deliver:
                self.seen += 1
            self.rx_symbol += 1
        elif take_late:
            self.late_valid = False
        self.drop_check = accept and count_next == DROP_CHECK_SAMPLES
        if self.drop_check:
            self.drop_slot = self.symbol_slot
            self.mark(self.rx_symbol - 2, "drop_check")
        self.count = count_next
        self.length = length_next

        # Ingest
        self.wr_req = accept and (self.write_pointer % 4 == 3 or symbol_last)
        if accept:
            self.write_pointer += 1

        # Fetch
        self.history = ((self.history << 1) | int(issue and not priming)) & 7
        if job_take:
            self.f_late, self.f_phase, self.f_slot, self.f_deliver, self.f_symbol = job
            self.f_active = True
            self.f_priming = bool(self.f_phase & 1)
            self.f_index = 0
            self.mark(self.f_symbol, "late_take" if self.f_late else "early_take")
        elif issue:
            index = self.f_index
            if not priming and term == 3:
                group = late_group(index) if self.f_late else 8 * ((index >> 2) & 7) + (index >> 5)
                last = group == (60 if self.f_late else 63)
                self.window_pipe[c + self.window_delay] = (
                    not self.f_late, group, self.f_slot, last, self.f_deliver, self.f_symbol)
            if priming and last_prime:
                self.f_priming = False
                self.f_index = index & ~3 if self.f_late else 0
            else:
                self.f_index = index + 1
            if not priming and self.f_late and term == 3 and not last_chunk:
                self.f_priming = bool(self.f_phase & 1) and needs_prime(((index >> 2) + 1) & 63)
            if not priming and last_chunk:
                self.f_active = False
                self.mark(self.f_symbol, "fetch_end" if self.f_late else "early_fetch_end", c + 1)
        if issue and group_first and not group_sent:
            self.credits -= 1
        elif group_sent and not (issue and group_first):
            self.credits += 1

        # Group buffer
        if group_sent:
            group = self.buffer.pop(0)
            if not group[0] and group[3]:
                self.mark(group[5], "zv_last")
        pushed = self.window_pipe.pop(c, None)
        if pushed is not None:
            self.buffer.append(pushed)

        # Join queue
        if join_pop:
            head = entries.pop(0)
            if head.early and head.last:
                self.mark(head.symbol, "stash_done")
        elif join_grant:
            entries[0].jobs += 1
        join_done = join_pop and not head.early and head.last
        if join_done:
            self.mark(head.symbol, "join_done")
        if ret_join:
            if returned[2]:
                returned[1].has_high = True
            else:
                returned[1].has_low = True
        if group_sent:
            entries.append(Entry(group))
        self.zv_ready = len(entries) < 2

        # Writeback pipeline
        self.write = self.stages[3] if self.stages[3] is not None and self.stages[3][2] else None
        self.stages[1:] = self.stages[:3]
        if join_grant:
            self.stages[0] = (STASH if join_stash else JOIN, join_slot, True)
        elif pass_grant:
            self.stages[0] = (pass_kind, pass_slot, pass_write)
        else:
            self.stages[0] = None

        # Read port requesters
        killed = [s if not (kill and s is not None and s[0] == "readout") else None for s in self.sources]
        self.sources[2] = killed[1]
        self.sources[1] = killed[0]
        if join_rd_grant:
            self.sources[0] = ("join", reader, reader.reads & 1)
            reader.reads += 1
        elif ro_grant:
            self.sources[0] = None if kill else ("readout",)
        elif pass_rd_grant:
            pass1_tag = self.read_frame if self.read_pass else pass1_row(self.read_frame)
            self.sources[0] = ("pass", (2 if self.read_pass else 1, pass1_tag, self.read_slot))
        else:
            self.sources[0] = None

        # Pass sequencer
        for slot in (0, 1):
            if pass_done and done_slot == slot:
                self.joined[slot] = 0
                self.running[slot] = False
            else:
                if done_join and done_slot == slot:
                    self.joined[slot] += 1
                if start and start_slot == slot:
                    self.running[slot] = True
        if start:
            self.reading = True
            self.read_slot = start_slot
            self.read_pass = 0
            self.read_frame = 0
            self.read_index = 0
            self.pass1_written = 0
            self.pass_symbol[start_slot] = self.join_symbol[start_slot]
            self.mark(self.join_symbol[start_slot], "pass_start")
        else:
            if done_pass1:
                self.pass1_written += 1
                if self.pass1_written == 256:
                    self.mark(self.pass_symbol[done_slot], "pass1_done")
            if pass_rd_grant:
                self.read_index = (self.read_index + 1) & 15
                if self.read_index == 0:
                    self.read_frame = (self.read_frame + 1) & 15
                    if self.read_frame == 0:
                        self.reading = not self.read_pass
                        self.read_pass = 1
        if ret_pass:
            self.queue.append(returned[1])
        head_tag = self.queue[0] if self.queue else None
        if queue_pop:
            self.queue.pop(0)
        self.in_flight += int(pass_rd_grant) - int(ret_pass)
        if advance:
            if phase == 0:
                self.frame_real = head_tag is not None
                if self.frame_real:
                    self.frames.append((self.advances, head_tag))
            self.advances += 1
            self.frames = [f for f in self.frames if self.advances - 1 <= f[0] + 33]
        if self.flushing:
            if pass_grant:
                self.flushing = self.flush_index != 15
                self.flush_index += 1
        elif engine_taken and output[0][0] == 2 and output[0][1] == 15 and output[1] == 15:
            self.flushing = True
            self.flush_index = 0
            self.flush_slot = output[0][2]
        if done_pass2:
            self.pass2_written = 0 if self.pass2_written == 255 else self.pass2_written + 1
        if pass_done:
            self.mark(self.pass_symbol[done_slot], "pass_done")

        # Slot ownership
        if group_sent:
            self.filling[group[2]] = True
            if not group[0]:
                self.join_symbol[group[2]] = group[5]
        if join_done:
            s = head.slot
            self.filling[s] = False
            self.filled[s] = not self.passing[s] and not (start and start_slot == s)
            self.deliver[s] = head.deliver
        if start:
            self.filled[start_slot] = False
            self.passing[start_slot] = True
        if pass_done:
            self.passing[done_slot] = False
            self.ready[done_slot] = self.deliver[done_slot]
        if finish:
            self.ready[self.r_slot] = False
        if drop_waiting:
            self.ready[dc] = False
            self.deliver[dc] = False
            self.mark(self.join_symbol[dc], "dropped")
        if contest:
            self.pass_turn = not self.pass_turn
        self.drop_overrun = drop_waiting

        # Readout
        if ro_start:
            self.r_active = True
            self.r_slot = 0 if slot_ready[0] else 1
            self.r_symbol = self.pass_symbol[self.r_slot]
            self.next_word = FIRST_WORD
            self.next_subband = FIRST_SUBBAND
            self.high_half = False
            self.mark(self.r_symbol, "ro_start")
        elif finish:
            self.r_active = False
            self.mark(self.r_symbol, "ro_end")
            if kill:
                self.mark(self.r_symbol, "dropped")
            else:
                self.mark(self.r_symbol, "sb_last")
        self.readout_overrun = kill
        if kill:
            self.r_queue = 0
            self.r_in_flight = 0
            self.sb_valid = False
        else:
            if ro_grant:
                self.next_word += 1
            self.r_in_flight += int(ro_grant) - int(ret_readout)
            self.r_queue += int(ret_readout) - int(load and self.high_half)
            if load:
                self.sb_valid = True
                self.sb_subband = self.next_subband
                self.sb_last = self.next_subband == LAST_SUBBAND
                self.next_subband += 1
                self.high_half = not self.high_half
            elif self.sb_valid and sb_ready:
                self.sb_valid = False

        # A weight commit to a subband that the readout has passed writes only
        # in a cycle in which the combiner takes no subband, so it waits
        # through the longest run of subbands taken in a row
        self.take_run = self.take_run + 1 if sb_ready else 0
        if sb_ready and 0 <= sb_symbol < self.count_symbols:
            events = self.events[sb_symbol]
            events["take_run"] = max(events.get("take_run", 0), self.take_run)

        # Combiner: stage 0 waits for the weights, four more stages, flush of a dropped symbol
        keep = []
        kept = False
        for valid, _, last in self.comb:
            kept = kept or (valid and last is not None)
            keep.append(kept)
        pipe_has_last = kept
        out_valid, out_subband, out_last = self.comb[4]
        out_valid = out_valid and comb_advance
        if flush:
            self.comb = [(valid and k, subband, last) for (valid, subband, last), k in zip(self.comb, keep)]
            self.centre_active = False
        elif comb_advance:
            last = sb_symbol if self.centre == ACTIVE_LAST else None
            self.comb = [(sb_ready and self.centre_active, self.centre, last)] + self.comb[:4]
            if sb_ready:
                self.centre = sb_subband
                self.centre_active = ACTIVE_FIRST <= sb_subband <= ACTIVE_LAST
        self.flush = overrun

        # Output register and skid entry, and the end entry of a dropped symbol
        # that the decoder has seen (subband 0, its last field END_ENTRY)
        pop = self.sv_valid and sv_ready
        if pop and self.sv_last is not None and self.sv_subband != 0:
            self.mark(self.sv_last, "sv_last")
        presented_open = (self.sv_last is None) if self.sv_valid else self.symbol_open
        if pop:
            self.symbol_open = self.sv_last is None
        main_load = not self.sv_valid or pop
        skid_load = out_valid and (self.skid_valid or not main_load)
        skid_last = self.skid_last if self.skid_valid else None
        end_entry = flush and presented_open and skid_last is None and not pipe_has_last
        if flush:
            keep_skid = self.skid_last is not None or pipe_has_last
            if main_load:
                sv_valid = (self.skid_valid and keep_skid) or end_entry
                skid_valid = False
            else:
                sv_valid = self.sv_valid
                skid_valid = (self.skid_valid and keep_skid) or end_entry
        elif main_load:
            sv_valid = self.skid_valid or out_valid
            skid_valid = self.skid_valid and out_valid
        else:
            sv_valid = self.sv_valid
            skid_valid = self.skid_valid or out_valid
        if main_load:
            if end_entry:
                self.sv_subband, self.sv_last = 0, END_ENTRY
            elif self.skid_valid:
                self.sv_subband, self.sv_last = self.skid_subband, self.skid_last
            elif out_valid:
                self.sv_subband, self.sv_last = out_subband, out_last
        if end_entry and not main_load:
            self.skid_subband, self.skid_last = 0, END_ENTRY
        elif skid_load:
            self.skid_subband, self.skid_last = out_subband, out_last
        self.sv_valid = sv_valid
        self.skid_valid = skid_valid


# ---- figures ----

PATTERNS = {
    "even": {},
    "odd": {6: 1},
    "slips": {7: 1, 10: -1, 12: 1, 13: 1, 16: -1, 17: -1, 20: 1},
}
PHASES = (
    ("early half read by the window", "early_fetch_end"),
    ("stash done", "stash_done"),
    ("late half read by the window", "fetch_end"),
    ("join done", "join_done"),
    ("passes start", "pass_start"),
    ("pass 1 done", "pass1_done"),
    ("pass 2 done", "pass_done"),
    ("readout starts", "ro_start"),
    ("last readout transfer", "sb_last"),
    ("drop check", "drop_check"),
)


def lengths(pattern, count):
    result = [SYMBOL] * count
    for symbol, direction in PATTERNS[pattern].items():
        result[symbol] += direction
    return result


def steady_symbols(model):
    return range(10, model.count_symbols - 2)


def loads(model, first, last):
    """Mean use per symbol between the last samples of two symbols."""
    begin = model.events[first]["last"]
    end = model.events[last]["last"]
    totals = [sum(column) for column in zip(*model.use[begin:end])]
    count = last - first
    return dict(delay_line_writes=totals[0] / count, window_reads=totals[1] / count, prime_reads=totals[2] / count,
                port_a_grants=totals[3] / count, port_a_writes=totals[4] / count, port_b_reads=totals[5] / count,
                fetch_busy=totals[6] / count)


def span(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low} to {high}"


def summary(model):
    symbols = [s for s in steady_symbols(model)]
    events = model.events
    delivered = [s for s in symbols if "sv_last" in events[s]]
    dropped = [s for s in range(PRIMING, model.count_symbols - 2) if "dropped" in events[s]]
    phases = {}
    lost = {}
    for name, key in PHASES:
        values = [events[s][key] - events[s]["last"] for s in delivered if key in events[s]]
        if values:
            phases[name] = span(values)
        values = [events[s][key] - events[s]["last"] for s in symbols if "dropped" in events[s] and key in events[s]]
        if values:
            lost[name] = span(values)
    partition = [events[s]["sb_last"] - events[s]["last"] for s in delivered]
    take_runs = [events[s]["take_run"] for s in delivered]
    latency = [events[s]["sv_last"] - events[s]["adc"] for s in delivered]
    third = max(1, len(latency) // 3)
    interval = None
    if len(delivered) > 1:
        interval = (events[delivered[-1]]["sv_last"] - events[delivered[0]]["sv_last"]) / (delivered[-1] - delivered[0])
    return dict(phases=phases, lost=lost, partition=partition, latency=latency, dropped=dropped, interval=interval,
                take_runs=take_runs,
                drift=(sum(latency[-third:]) / third - sum(latency[:third]) / third) if latency else None,
                delivered=len(delivered), steady=len(symbols), loads=loads(model, symbols[0], symbols[-1]),
                backlog=model.backlog_peak, held=model.held_peak, overflow=model.overflow)


def stall_trial(base, start, length, symbol, backlog):
    model = base.snapshot((start, length))
    model.run(model.events[symbol]["last"] + 4 * PERIOD + 1600)
    lost = [s for s in range(symbol - 1, symbol + 4) if "dropped" in model.events[s]]
    missing = [s for s in range(symbol + 1, symbol + 3) if "sv_last" not in model.events[s]]
    backlog[0] = max(backlog[0], model.backlog_peak)
    return lost, model.overflow or bool(missing)


def stall_budget(lanes, pattern, count=30):
    """Largest single sv_ready stall that loses nothing, tried in the readouts with the least margin."""
    reference = Model(lanes, lengths(pattern, count)).run()
    events = reference.events
    candidates = [s for s in range(10, count - 6) if "sb_last" in events[s]]
    candidates.sort(key=lambda s: events[s]["drop_check"] - events[s]["sb_last"])
    starts = []
    for symbol in candidates[:3]:
        begin = events[symbol]["ro_start"]
        end = events[symbol]["sb_last"]
        for offset in (-30, 0, (end - begin) // 2, end - begin - 8):
            starts.append((begin + offset, symbol))
    starts.sort()
    base = Model(lanes, lengths(pattern, count))
    worst = None
    backlog = [0]
    for start, symbol in starts:
        base.run(start - 1)
        low, high = 0, 1200
        while low < high:
            middle = (low + high + 1) // 2
            lost, broken = stall_trial(base, start, middle, symbol, backlog)
            if lost or broken:
                high = middle - 1
            else:
                low = middle
        if worst is None or low < worst[0]:
            worst = (low, start, symbol, base.snapshot(None))
    budget, start, symbol, snapshot = worst

    # Longer stalls at the same start: the longest that drops exactly the stalled symbol
    clean = budget
    for length in range(budget + 1, 1400, 10):
        lost, broken = stall_trial(snapshot, start, length, symbol, backlog)
        if lost != [symbol] or broken:
            break
        clean = length
    return budget, start - events[symbol]["ro_start"], symbol, clean, backlog[0]


REACH_SYMBOL = 14


def shortest_loss(base, start, symbol, lost_enough, longest=1400):
    """Shortest stall from start for which lost_enough(lost, broken) holds, or None up to longest."""
    lost, broken = stall_trial(base, start, longest, symbol, [0])
    if not lost_enough(lost, broken):
        return None, lost
    low, high = 1, longest
    while low < high:
        middle = (low + high) // 2
        if lost_enough(*stall_trial(base, start, middle, symbol, [0])):
            high = middle
        else:
            low = middle + 1
    return low, stall_trial(base, start, low, symbol, [0])[0]


def stall_reach(lanes, pattern, step, count=30, symbol=REACH_SYMBOL, longest=1400):
    """Single stalls begun at each subband of symbol's readout: what the shortest loss drops, and which
    stalls can no longer drop the stalled symbol, since its last subband has left the partitions."""
    events = Model(lanes, lengths(pattern, count)).run().events
    base = Model(lanes, lengths(pattern, count))
    rows = []
    # Coarse over the readout, every cycle over its end
    starts = sorted(set(range(events[symbol]["ro_start"], events[symbol]["sv_last"] + 1, step))
                    | set(range(events[symbol]["sv_last"] - 40, events[symbol]["sv_last"] + 1)))
    for start in starts:
        base.run(start - 1)
        if not base.sv_valid or base.sv_last == END_ENTRY:
            continue
        subband = base.sv_subband
        any_loss, first_lost = shortest_loss(base, start, symbol, lambda lost, broken: bool(lost) or broken, longest)
        two, _ = shortest_loss(base, start, symbol, lambda lost, broken: len(lost) > 1, longest)
        stalled = symbol in stall_trial(base, start, longest, symbol, [0])[0]
        rows.append((subband, start - events[symbol]["ro_start"], any_loss, first_lost, two, stalled))
    return rows


# ---- restart against the full flag ----

# Each pointer reaches the other side's first stage at most one core period
# after it changes (the crossings' max delay), and one that arrives exactly at
# an edge is taken as the old value. The nominal case has no delay.
CROSSINGS = (("nominal", 0), ("bound", TICKS_CORE))
MARK_SYMBOL = 8
MARK_POSITIONS = (0, 200, 487)


def exact_path(offset, count, delay):
    """ADC edge n at offset + n * TICKS_ADC ticks, core edge c at c * TICKS_CORE ticks."""
    adc_cycle = []
    write_cycle = []
    valid_cycle = []
    for n in range(count):
        write = offset + (n + 1) * TICKS_ADC
        adc_cycle.append((write - TICKS_ADC) // TICKS_CORE)
        write_cycle.append(write // TICKS_CORE)
        valid_cycle.append((write + delay) // TICKS_CORE + 5)
    return tuple(adc_cycle), tuple(write_cycle), tuple(valid_cycle)


def head_loads(valid_cycle, taken):
    """Edge at which each sample enters the head register, which moves the read pointer."""
    loads = []
    for n in range(len(taken)):
        load = valid_cycle[n] - 1
        if n > 0:
            load = max(load, taken[n - 1])
        loads.append(load)
    return loads


def full_counts(offset, loads, delay, first, last):
    """Words that the full flag counts at the writes of samples first to last.

    The write of sample n at ADC edge n + 1 compares the n words written before
    it with the read pointer that the first stage took at ADC edge n - 2.
    """
    seen = [load * TICKS_CORE + delay for load in loads]
    counts = []
    for n in range(first, last + 1):
        edge = offset + (n - 2) * TICKS_ADC
        counts.append(n - bisect.bisect_left(seen, edge))
    return counts


def restart_cases(lanes, pattern, offset, crossing):
    """A restart with the mark on each of 25 samples at three places in a symbol, and the run without it."""
    name, delay = crossing
    count = lengths(pattern, MARK_SYMBOL + 2)
    path = exact_path(offset, sum(count) + 400, delay)
    base = Model(lanes, count, path=path)
    symbol_start = sum(count[:MARK_SYMBOL])
    cases = []
    for position in MARK_POSITIONS:
        for mark in range(symbol_start + position, symbol_start + position + 25):
            base.run(path[2][mark] - 8)
            trial = base.snapshot(None, mark_sample=mark)
            trial.run(path[2][mark] + 130)
            counts = full_counts(offset, head_loads(path[2], trial.taken), delay, mark - 8, mark + 60)
            cases.append(dict(lanes=lanes, pattern=pattern, offset=offset, crossing=name, position=mark - symbol_start,
                              phase=(offset + (mark + 1) * TICKS_ADC) % TICKS_CORE, backlog=trial.mark_backlog,
                              count=max(counts)))
    base.run(path[2][symbol_start + SYMBOL])
    steady = max(full_counts(offset, head_loads(path[2], base.taken), delay, SYMBOL, symbol_start + SYMBOL - 1))
    return cases, steady


def restart_check(depth, say):
    """Worst full-flag count around a restart, over lanes, bases, crossings and every phase of the mark."""
    rows = ["lanes,pattern,offset_ticks,crossing,mark_in_symbol,phase_ticks,backlog,count"]
    worst = {}
    for crossing in CROSSINGS:
        name = crossing[0]
        restart = []
        steady = 0
        for lanes in (4, 3):
            for pattern in ("even", "odd"):
                for offset in range(TICKS_CORE // 25):
                    cases, run = restart_cases(lanes, pattern, offset, crossing)
                    restart += cases
                    steady = max(steady, run)
        for case in restart:
            rows.append(",".join(str(case[key]) for key in ("lanes", "pattern", "offset", "crossing", "position",
                                                             "phase", "backlog", "count")))
        worst[name] = max(case["count"] for case in restart)
        backlogs = sorted({case["backlog"] for case in restart})
        phases = sorted({case["phase"] for case in restart if case["count"] == worst[name]})
        say(f"  {name} crossing: worst count {steady} without a restart and {worst[name]} with one, "
            f"over {len(restart)} restarts with a backlog of {span(backlogs)} at the mark; the worst with "
            f"the mark's write {phases[0] / 12:.2f} to {phases[-1] / 12:.2f} ns after a clk_core edge")
    count = max(worst.values())
    margin = depth - count
    verdict = "no write refused" if margin > 0 else "a write is refused"
    say(f"  worst count {count} against {depth} words: margin {margin} word{'s' if margin != 1 else ''}, {verdict}")
    if margin < 1:
        say(f"FAIL: the full flag counts {count} words around a restart, and the FIFO holds {depth}")
    return margin >= 1, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/model")
    parser.add_argument("--symbols", type=int, default=44)
    parser.add_argument("--no-budget", action="store_true", help="skip the stall budget search")
    parser.add_argument("--restart-only", action="store_true", help="run the restart cases alone")
    parser.add_argument("--bad", choices=["short-fifo"], help="the restart cases with one FIFO word less, which must fail")
    parser.add_argument("--stall-reach", type=int, metavar="STEP",
                        help="single stalls begun every STEP cycles of a readout, alone")
    args = parser.parse_args()
    depth = FIFO_DEPTH - 1 if args.bad == "short-fifo" else FIFO_DEPTH
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    if args.stall_reach:
        rows = ["lanes,pattern,subband,cycles_after_readout_start,shortest_loss,dropped_by_it,shortest_double_loss,"
                "long_stall_drops_stalled"]
        for lanes, pattern in ((4, "even"), (4, "odd")):
            reach = stall_reach(lanes, pattern, args.stall_reach)
            for subband, offset, any_loss, first_lost, two, stalled in reach:
                rows.append(f"{lanes},{pattern},{subband},{offset},{any_loss or ''},"
                            f"{' '.join(map(str, first_lost)) if any_loss else ''},{two or ''},{int(stalled)}")
            droppable = [row for row in reach if row[5]]
            safe = [row[0] for row in reach if not row[5] and row[0] > max(r[0] for r in droppable)]
            next_only = [row for row in reach if row[2] is not None and REACH_SYMBOL not in row[3]]
            doubles = [row for row in reach if row[4] is not None]
            say(f"lanes {lanes}, {pattern} base, single stalls begun at subbands {reach[0][0]} to {reach[-1][0]} "
                f"of symbol {REACH_SYMBOL} on sv_*, every {args.stall_reach} cycles:")
            say(f"  shortest stall that drops a symbol: {min(row[2] for row in reach if row[2] is not None)} cycles")
            if safe:
                say(f"  the stalled symbol can be dropped when the stall begins at subband "
                    f"{max(r[0] for r in droppable)} or earlier, and never from subband {min(safe)} on")
            else:
                say(f"  the stalled symbol can be dropped from every subband tried")
            if next_only:
                shortest = min(next_only, key=lambda row: row[2])
                say(f"  from subband {min(row[0] for row in next_only)} on the shortest loss is the next symbol: "
                    f"at least {shortest[2]} cycles (from subband {shortest[0]})")
            if doubles:
                shortest = min(doubles, key=lambda row: row[4])
                say(f"  shortest stall that drops two symbols: {shortest[4]} cycles (from subband {shortest[0]})")
            else:
                say("  no stall of up to 1400 cycles drops two symbols")
        (out / "cycle_model_stall_reach.csv").write_text("\n".join(rows) + "\n")
        (out / "cycle_model.txt").write_text("\n".join(lines) + "\n")
        return 0

    if not args.restart_only and not args.bad:
        say(f"drop check at {DROP_CHECK_SAMPLES} samples of symbol s+2, sample FIFOs of {FIFO_DEPTH} words (rtl/irx_pkg.sv), "
            f"overflow from a backlog of {FIFO_DEPTH - FULL_FLAG_LAG}; times in cycles after the "
            f"cycle in which the partition takes a symbol's last sample, symbols 10 to {args.symbols - 3}")
        table = ["lanes,pattern,symbol,samples," + ",".join(key for _, key in PHASES) + ",adc_to_sv_last,dropped"]
        commit_wait = None
        for lanes in (4, 3):
            for pattern in ("even", "odd", "slips"):
                model = Model(lanes, lengths(pattern, args.symbols)).run()
                result = summary(model)
                load = result["loads"]
                say()
                say(f"lanes {lanes}, {pattern} base: delivered {result['delivered']} of {result['steady']}, "
                    f"dropped {result['dropped'] or 'none'}, FIFO backlog peak {result['backlog']}, "
                    f"longest smp_ready hold {result['held']}, overflow {result['overflow']}")
                say(f"  per symbol: delay line {load['delay_line_writes']:.0f} writes + {load['window_reads']:.0f} reads "
                    f"+ {load['prime_reads']:.0f} prime reads, prototype {load['window_reads']:.0f} reads, "
                    f"window busy {load['fetch_busy']:.0f}, port A {load['port_a_grants']:.0f} grants "
                    f"({load['port_a_writes']:.0f} writes, {100 * load['port_a_grants'] / PERIOD:.0f}%), "
                    f"port B {load['port_b_reads']:.0f} reads ({100 * load['port_b_reads'] / PERIOD:.0f}%)")
                for name, value in result["phases"].items():
                    say(f"  {name:30s} {value}")
                if result["lost"]:
                    say("  dropped symbols, up to the drop:")
                    for name, value in result["lost"].items():
                        say(f"    {name:30s} {value}")
                if result["latency"]:
                    say(f"  {'partition, last transfer':30s} {span(result['partition'])}")
                    say(f"  {'ADC edge to sv_last':30s} {span(result['latency'])}")
                    drift = "" if PATTERNS[pattern] and pattern != "odd" else (
                        f", latency drift {result['drift']:+.1f} cycles from the first to the last third")
                    say(f"  sv_last interval {result['interval']:.2f} cycles (symbol period {PERIOD:.2f}){drift}")
                    wait = max(result["take_runs"]) + 1
                    say(f"  {'longest weight commit wait':30s} {wait} (subbands taken {span(result['take_runs'])} "
                        f"cycles in a row, and the write)")
                    if commit_wait is None or wait > commit_wait[0]:
                        commit_wait = (wait, lanes, pattern)
                for symbol, events in enumerate(model.events[:-2]):
                    if "last" not in events:
                        continue
                    times = [str(events[key] - events["last"]) if key in events else "" for _, key in PHASES]
                    latency = str(events["sv_last"] - events["adc"]) if "sv_last" in events else ""
                    table.append(f"{lanes},{pattern},{symbol},{model.lengths[symbol]}," + ",".join(times)
                                 + f",{latency},{int('dropped' in events)}")

        wait, lanes, pattern = commit_wait
        say()
        say(f"longest weight commit wait with sv_ready high: {wait} clk_core cycles ({wait * CORE_PERIOD / 1000:.2f} us), "
            f"at {lanes} lanes and the {pattern} base")

        workload = Model(4, [SYMBOL] * 16 + [SYMBOL + 1, SYMBOL, SYMBOL - 1] + [SYMBOL] * 3).run()
        latency = [e["sv_last"] - e["adc"] for e in workload.events if "sv_last" in e]
        say()
        say(f"slips in symbols 16 (513 samples) and 18 (511): worst ADC edge to sv_last {max(latency)}")

        if not args.no_budget:
            say()
            for lanes, pattern in ((4, "even"), (4, "odd"), (3, "even")):
                budget, offset, symbol, clean, backlog = stall_budget(lanes, pattern)
                say(f"lanes {lanes}, {pattern} base: stall budget {budget} cycles of sv_ready low, worst start "
                    f"{offset} cycles after the readout of symbol {symbol} starts; stalls of {budget + 1} to {clean} "
                    f"cycles drop exactly that symbol; FIFO backlog peak {backlog} over the stalls tried")
        (out / "cycle_model_symbols.csv").write_text("\n".join(table) + "\n")
        say()

    say(f"restart on a new acquisition's mark, sample FIFOs of {depth} words: words that the full flag "
        f"counts at a write (those written, less the read pointer taken three clk_adc edges before)")
    passed, rows = restart_check(depth, say)
    (out / "cycle_model_restart.csv").write_text("\n".join(rows) + "\n")
    (out / "cycle_model.txt").write_text("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
