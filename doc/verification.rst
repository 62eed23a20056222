============
Verification
============

The top-level testbench ``irx_tb`` drives ``irx_top`` through its ports only,
as the firmware, the front end and the decoder would, and checks every soft
value and every ``fe_corr`` update bit for bit against the cases that the
fixed-point model writes (``tests/cases/``, described in ``doc/model.rst``).
It was written from the port and register description (``doc/interface.rst``)
and the plan, not from the RTL. Every partition is tested where it stands,
since all four feed every soft value.

Testbench
=========

``tb/irx_tb.sv`` holds the clocks, resets and the design. ``clk_core`` takes
its period from ``+period_ns`` (8.333 ns by default), ``clk_adc`` runs at
16.0 ns and ``hclk`` at 10.0 ns, each with its own phase, so the three never
share edges. Scan inputs are held at 0. One run holds ``clk_core`` low for
64 ``clk_adc`` cycles, so that the sample FIFOs fill. The bench is split
into:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tb/irx_tb_ahb.sv``
     - AHB-Lite master: a list of transfers run with pipelined address and
       data phases, checking the response protocol (wait states, two-cycle
       ERROR); after the first ERROR cycle the next transfer is cancelled and
       issued again
   * - ``tb/irx_tb_adc.sv``
     - sample driver: one line of ``adc.hex`` on the four ports and
       ``adc_sym_start`` in every ``clk_adc`` cycle
   * - ``tb/irx_tb_vectors.svh``
     - reads a case with ``$readmemh`` and derives each delivered symbol's
       last sample line from the slips in ``expect_corr.hex``
   * - ``tb/irx_tb_checks.svh``
     - output monitor, scoreboard, the bench's copy of the timing loop, and
       the figures
   * - ``tb/irx_tb_runs.svh``
     - the runs, chosen by ``+test=NAME``

The monitor judges the outputs from the first reset on, in every
``clk_core`` cycle: ``sv_valid`` and ``fe_corr_valid`` low during
``rst_core_n``, ``sv_data``, ``sv_subband`` and ``sv_last`` held while
``sv_valid`` is high and ``sv_ready`` low, ``fe_corr`` held between pulses and
each pulse one cycle long. The scoreboard holds the expected symbols in
order. A symbol starts at subband 41 and ends with ``sv_last`` on 472. In
the workload and ``stall_in`` its values and updates are compared with
``expect_sv.hex`` and ``expect_corr.hex``. The other runs use the case without
slips and look up each symbol by position in ``expect_sym.hex``, so they can
restart at any mark. The bench then computes ``fe_corr`` itself from the
timing errors in ``expect_sym_err.hex``, clearing the loop at each restart,
and accepts, without checking their values, symbols whose window reaches past
the end of the case. That case also holds the subbands 40 to 473 of all four
ports at every position (``expect_ports.hex``), from which the bench combines
any weight set with the plan's arithmetic. When it loads the case, it checks
that the case's own weights give ``expect_sym.hex`` this way.

Weight rewrites are checked per subband. A value transferred before the
rewrite of its subband started must use the old set, one transferred more
than 64 ``clk_core`` cycles after the commit ended must use the new set, and
one in between may use either set but never a mix. The second set is the
case's own with the weights of subbands k-1 and k+1 swapped and the ports
rotated by one (``W'[d][p] = W[2-d][(p+1) mod 4]``), so a partly written set
gives neither value.

Each run starts with the three resets high for four ``clk_adc`` cycles, so
that a netlist simulated from a random state has every reset synchronizer
settled, and then asserts them together. Without this, a synchronizer whose
output starts low gives the flip-flop models behind it no edge, and they keep
their random state. Outputs are judged from the assertion on.

Every run has a watchdog and ends with exactly one line ``BENCH PASS`` or
``BENCH FAIL``. A failure prints the run, the time, the ``clk_core`` cycle
and what differed. ``+verbose`` also prints the start, end and latency of
each symbol.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 12 58 16

   * - Run
     - What it does and checks
     - Covers
   * - ``workload``
     - Loads the prototype and all weights with receive disabled, enables,
       and streams the case with slips (19 symbols, slips both ways) with
       ``sv_ready`` high. Checks every value and update, the slip count in
       ``FE_CORR`` and ``STATUS``, and prints the figures below.
     - DR-1, DR-2, DR-3, DR-5
   * - ``idle``
     - Receive disabled while the same samples arrive for as long as the
       workload streams. One prototype word and one weight commit must
       complete with the clock gate closed. No ``sv_valid`` or
       ``fe_corr_valid``, and ``STATUS`` stays idle.
     - DR-5, idle power
   * - ``weights``
     - Rewrites subbands 41 to 256 to the second set while symbols stream,
       and then back, and checks each value against the old or new set.
     - DR-4
   * - ``toggle``
     - Enables in mid-symbol (symbol 4 is the first delivered), disables in
       mid-symbol while ``sv_ready`` has one-cycle gaps (symbols up to the
       disabled one are delivered complete, then the outputs stay low). A
       prototype write while draining gets ERROR and writes nothing. Commits
       zero weights with receive disabled, then plays the case again, enables
       and disables while priming (nothing delivered), and enables again.
       While priming, ``clk_core`` is held for 64 ``clk_adc`` cycles in
       symbol 1: ``STATUS.FIFO_OVERFLOW`` is set and cleared only by writing
       a one, the partitions take symbols 1 to 3 as two whole symbols and a
       partial one, which is dropped, and the next enable still delivers
       symbol 9 first.
     - DR-5, DR-6
   * - ``rst_adc``
     - ``rst_adc_n`` alone for 12 cycles in the early half of symbol 5, with
       samples right after the release. Symbols 3 and 4 are delivered. The
       bench notes the line at the release and at the transfer of symbol 4's
       ``sv_last``, and expects the restart at the first mark after both
       (mark 7), so that symbol 10 comes next and the rest follow.
       ``RX_ACTIVE`` is 1 while symbol 4 is due and 0 from its ``sv_last``
       to mark 7. Receive is then disabled in symbol 14, the case is played
       again, receive is enabled in symbol 0 (``RX_ACTIVE`` 0 until mark 1),
       and ``rst_adc_n`` is asserted in the late half of symbol 2. Nothing is
       left to deliver then, so the restart is at mark 3 and symbol 6 comes
       next. A third reset, 40 samples into symbol 9, comes before the window
       has started that symbol; symbol 8 is delivered and the restart is at
       mark 11. ``CTRL`` and ``LOOP`` keep their values.
     - DR-7
   * - ``rst_core``
     - ``rst_core_n`` alone in mid-symbol 6 while a weight commit is in its
       data phase (OKAY or ERROR, but an answer). ``CORE_READY`` is low and a
       commit gets ERROR during the reset; a commit in the first ``hclk``
       cycle after the release gets ERROR; ``CORE_READY`` rises within three
       ``clk_core`` and three ``hclk`` cycles; the memories kept their
       contents; symbol 10 (the fourth after mark 7) is the first delivered.
     - DR-7
   * - ``rst_hclk``
     - ``hresetn`` alone in mid-symbol 5 while a weight commit holds the bus.
       ``hreadyout`` stays high and a write is ignored during the reset;
       transfers from the first cycle after the release are answered OKAY,
       those in the synchronizer's two cycles change nothing, ``LOOP`` and
       ``CTRL`` are back to their reset values, symbols 3 to 5 are delivered
       and the datapath idles; enabling again delivers symbol 12 first.
     - DR-7
   * - ``stall_in``
     - Stalls of exactly the stall budget on the case with slips: eight
       starting points spread over one symbol period at an even window base,
       one with a weight commit during the stall, one before the pilot update
       of each of the two symbols that ask for a slip, one in each readout at
       an odd base (symbols 16 and 17) and one in the 511-sample symbol 18.
       Nothing is dropped and every value and update is correct.
     - DR-8, DR-4
   * - ``stall_out``
     - Holds ``sv_ready`` low for 600 cycles from subband 100 of symbol 5.
       ``sv_valid`` never falls without a transfer, the dropped symbol ends
       with one end transfer (subband 0, ``sv_last``, zero data) no earlier
       than the budget, exactly one symbol is lost, and ``STATUS.OVERRUN`` is
       set and cleared only by writing a one. Stalls of 400 and 401 cycles from
       subband 100 of symbols 10 and 13 end before the drop check (about 540
       cycles after the stall starts, by the plan's schedule), so each of
       these symbols stops in mid-stream while values flow, at a different
       phase of the readout, and the next starts at subband 41. All other
       symbols from 6 to 15 are correct.
     - DR-8
   * - ``ahb``
     - Reset values, every register, reserved bits, read-only registers,
       byte and halfword writes on each lane, writes to other lanes that leave
       ``CTRL``, ``PROTO_ADDR`` and ``WEIGHT_SUBBAND`` unchanged whatever the
       bus carries in their own lanes, reads of every size, two-cycle
       ERROR for unmapped addresses and ``hsize`` above 2 with nothing
       changed, a transfer after an ERROR, a read right after a write,
       ``PROTO_ADDR`` and ``WEIGHT_SUBBAND`` increments and wraps,
       ``PROTO_HI`` refused while ``RX_EN`` is 1 (also in the transfer right
       after the ``CTRL`` write), an address phase held by another slave's
       wait state, IDLE and deselected transfers.
     - register map

The stall budget is the plan's figure for four window lanes at the worst
window base, 59 cycles (section Stall budget and drop), and is set in
``tb/irx_tb.sv``. Only the case with slips reaches an odd base, so
``stall_in`` uses it. A mark that comes within 8 lines after the release of
``rst_adc_n`` or after the last ``sv_last`` may be missed by the
synchronizers, and the bench then also accepts a restart at the next mark,
telling the two apart by the first value. With a latency of about 750
samples, the last complete symbol is still in flight whenever a short
``rst_adc_n`` ends in a stream, so such a reset restarts at the second mark
after it in either half of a symbol. A restart at the first mark after the
release is reached only while priming, which is why the second reset of
``rst_adc`` is placed there.

Figures
=======

The workload prints ``FIGURE symbol_cycles``, the mean interval between the
``sv_last`` transfers of consecutive symbols from the second delivered symbol
on, rounded to the nearest cycle, and ``FIGURE latency_cycles``, the worst
count of ``clk_core`` edges from the ``clk_adc`` edge that takes a symbol's
last sample to the edge that transfers its ``sv_last``. Both are checked
against the specification's 983 and 2,400 cycles. The workload and the idle
run both print ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, the
times at which the last samples of the first and the last delivered symbol
are taken. The two windows are of equal length, one at full load and one
idle.

Results
=======

On the current RTL the ten runs pass and take 2.6 s together in Verilator
(about 0.3 s each, the ``ahb`` run 0.02 s). They pass from a zero start,
from all ones and from three random starts (``+verilator+rand+reset+2``,
seeds 1 to 3) with the RTL's assertions disabled. Random starts with the
assertions enabled were not repeated.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Limit
   * - ``symbol_cycles``
     - 983
     - 983
   * - ``latency_cycles``
     - 1,535
     - 2,400
   * - ``rst_adc`` restarts
     - mark 7 after symbol 4's ``sv_last`` (line 3,370), then mark 3 after
       the release (line 1,501), as specified
     -
   * - ``rst_adc``, ``RX_ACTIVE``
     - 0 from symbol 4's ``sv_last`` until mark 7
     - 0
   * - ``rst_adc``, third reset
     - symbol 8 delivered (``sv_last`` before line 5,386), restart at mark 11
     -
   * - ``stall_in``, latency at an odd base with a stall of 59 cycles
     - 1,570 (1,535 without), nothing dropped
     - drop check
   * - ``stall_in``, weight commit during a stall
     - the ``WEIGHT_DATA5`` write ends while ``sv_ready`` is still low; the
       same write takes 120 ns while values stream
     - within the stall
   * - ``stall_out``
     - symbol 5 ends with its end transfer after subband 103, two cycles
       after the stall of 600; symbols 10 and 13 end after subbands 236 and
       235, once values flowed again; ``sv_valid`` never fell without a
       transfer; the other symbols from 6 to 15 complete
     - no earlier than 59
   * - ``toggle``, ``clk_core`` held for 64 ``clk_adc`` cycles
     - ``FIFO_OVERFLOW`` set, cleared by writing a one, symbol 9 delivered
       first after the next enable
     -
   * - ``weights``
     - 1,494 values checked against the second set, 38 in a rewrite window
     -

Unit simulations
================

Two unit simulations of the top sit in ``tests/unit/`` and run outside the
sign-off command.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Result
   * - ``make unit-combiner``
     - Combiner and output stage against a direct model of the sum, with
       random gaps, stalls and weight commits. Three drops: one with a value
       waiting on ``sv_*``, one while values flow with random stalls, and one
       while the previous symbol's last subband waits on ``sv_*``. Every
       value holds until its transfer, the first two drops end with one end
       transfer each and the third with none.
     - pass, 4,601 values checked; the output stage without the end entry
       fails it with a withdrawn value, no end transfers and subband 41
       after 182
   * - ``make unit-disable``
     - ``irx_top`` on the workload case with receive disabled in mid-symbol
       16, 17, 18 or 19 (``DISABLE_SYMBOLS``), around the 513-sample symbol
       16 and the 511-sample symbol 18. The partitions report idle,
       ``STATUS.RX_ACTIVE`` reads 0 and the root gate's enable falls within
       4,000 ``clk_core`` cycles of the ``CTRL`` write, and no output or FIFO
       write follows.
     - pass; the gate closes 475, 516, 1,426 and 1,402 cycles after the last
       FIFO write, and the last symbol delivered is 15, 16, 18 and 19. The
       partial symbols 16 (512 of 513 samples) and 17 (511 of 512) are
       dropped. A limit of 400 cycles (``UNIT_PLUSARGS=+drain_limit=400``)
       fails, as it should.

Coverage and mutants
====================

Coverage and mutants are measured by the sign-off command over all ten runs
of this bench, at the top and at the partition level, where ``u_fbank0`` is
the design under test. No code is excluded from coverage.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught, all modules
     - Mutants caught, control
   * - ``irx_top``
     - 98.5 %
     - 98.1 %
     - 27 of 30
     - 16 of 20
   * - ``irx_fbank``
     - 99.0 %
     - 98.4 %
     - 29 of 30
     - 16 of 20
   * - limit
     - 90 %
     - 90 %
     - 26 of 30
     - 14 of 20

The code left uncovered needs values or timing that the bench cannot give
with the model's cases:

* saturation in the window sums, the shared multiplier, the pass-2 negation,
  the combiner and the timing loop, since no case comes near full scale, and
  the loop's 24-bit integrator would need hundreds of symbols of the cases'
  timing errors;
* window base phases 2 and 3, since the case with slips slips once each way
  and so reaches phases 0 and 1 only;
* a partition waiting for a symbol start for more than one cycle, or cleared
  with its enable low, since the top starts the partitions only with a symbol
  start at the head of every FIFO;
* a readout read granted in the very cycle of a drop, a drop of a symbol that
  still waits for its readout, and a memory transfer that ``hresetn`` meets
  in the two ``clk_core`` cycles before it completes;
* the reset synchronizers' bypass in test mode, which the scan shift bench
  exercises.

The mutants that survive change no value that a port shows:

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Why no port shows it
   * - top 1
     - pass read queue counts one word more in flight
     - the queue stays one word shorter; every symbol's latency in the
       workload is unchanged
   * - top 9
     - window saturation of one lane decided from its neighbour's sum
     - seen only with a saturating window sum, which no case has
   * - top 24
     - first stage of the core reset synchronizer not reset
     - the core domain leaves reset one ``clk_core`` cycle early; the
       specification bounds ``CORE_READY`` after a release from above only
   * - top 92
     - multiplier input register loads when no job enters
     - the value travels with an invalid tag and is never written
   * - top 100
     - class-4 groups at an odd base also shift the short sample chain
     - nothing reads the short chain again before the next job primes it
   * - top 102
     - ``symbol_base`` not held in the clear cycle
     - a clear comes only while the partition is idle, when no sample is
       accepted, so the register keeps its value anyway
   * - top 110
     - extra odd delay-line reads while priming
     - the realign stage does not use their data
   * - fbank 13
     - an abandon of either slot also clears ``filling`` of slot 1
     - an abandon comes only after the early half has been sent, long after
       the join of the other slot has ended
   * - fbank 96
     - partition always ready for a prototype word
     - the registers refuse ``PROTO_HI`` while ``RX_EN`` or ``RX_ACTIVE`` is
       set, so a word reaches a partition only while it is idle
   * - fbank 102
     - engine's ``previous_valid`` not reset
     - the clear at the enable clears it before the engine is first used
   * - fbank 110, 111
     - join queue head neither cleared nor reset
     - the queue's tail follows from its head, so an empty queue works from
       either head

Building
========

The bench needs, after the RTL files, the memory models of the kit with
``FUNCTIONAL`` defined (``RM_IHPSG13_1P_512x32_c2_bm_bist.v``,
``RM_IHPSG13_1P_256x64_c2_bm_bist.v``, ``RM_IHPSG13_1P_512x64_c2_bm_bist.v``,
``RM_IHPSG13_2P_512x32_c2_bm_bist.v``,
``RM_IHPSG13_1P_core_behavioral_bm_bist.v`` and
``RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v``), the kit's cell models
for the clock gate (``sg13g2_stdcell.v`` and ``sg13g2_udp.v``), and then
``tb/irx_tb_ahb.sv``, ``tb/irx_tb_adc.sv`` and ``tb/irx_tb.sv`` with ``tb``
on the include path. It reads ``tests/cases/`` from the project's root.
After a change to the model, ``python3 model/make_cases.py --out tests/cases``
writes the cases again and ``python3 model/check_cases.py tests/cases``
replays them.
