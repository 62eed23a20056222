============
Verification
============

The top-level testbench ``irx_tb`` drives ``irx_top`` through its ports,
as the firmware, the front end and the decoder would, and checks every soft
value and every ``fe_corr`` update bit for bit against the cases that the
fixed-point model writes (``tests/cases/``, described in ``doc/model.rst``).
Two rules cannot be seen at the ports, so the project's own runs of the
bench add a module that watches a few signals inside the design (see Checks
inside the design).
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
       ``adc_sym_start`` in every ``clk_adc`` cycle; it passes on only the
       first mark of each play, as a front end that marks an acquisition once
   * - ``tb/irx_tb_vectors.svh``
     - reads a case with ``$readmemh`` and derives each delivered symbol's
       last sample line from the slips in ``expect_corr.hex``
   * - ``tb/irx_tb_checks.svh``
     - output monitor, scoreboard, the bench's copy of the timing loop, and
       the figures
   * - ``tb/irx_tb_probes.sv``
     - a second top, ``irx_tb_probes``, with the checks on signals inside the
       design; it reports through the bench's own failure count
   * - ``tb/irx_tb_runs.svh``
     - the runs, chosen by ``+test=NAME``

The monitor judges the outputs from the first reset on, in every
``clk_core`` cycle: ``sv_valid`` and ``fe_corr_valid`` low during
``rst_core_n``, ``sv_valid``, ``sv_data``, ``sv_subband`` and ``sv_last`` held
while ``sv_valid`` is high and ``sv_ready`` low, with no exception for drops,
``fe_corr`` held between pulses and each pulse one cycle long. The scoreboard
holds the expected symbols in order. A symbol starts at subband 41 and ends
with ``sv_last`` on 472, or, where a drop is expected, with one end transfer
(``sv_last`` 1, ``sv_subband`` 0, ``sv_data`` 0) after its last presented
value. A symbol that stops in mid-stream without an end transfer fails, as
does an end transfer where no drop is expected. In
the runs that stream a case from one mark (``workload``, ``stall_in``, the
pull-in and drift runs) its values are compared with ``expect_sv.hex``. The
other runs use the case without slips and look up each symbol by position in
``expect_sym.hex``, so they can restart on any symbol line. They accept,
without checking their values, symbols whose window reaches past the end of
the case. That case also holds the subbands 40 to 473 of all four ports at
every position (``expect_ports.hex``), from which the bench combines any
weight set with the plan's arithmetic. When it loads the case, it checks that
the case's own weights give ``expect_sym.hex`` this way.

Every ``fe_corr`` is checked against the bench's own copy of the timing
loop, written from the plan (section Pilot timing recovery). It forms ``e``
and ``L`` from the soft values of the symbol as they were transferred in this
pass, so a weight rewrite changes them as it changes the design's, and takes
the expected value only for a subband that was never transferred (a symbol
dropped after its update). The set of subbands whose terms count is kept in
one function, ``loop_uses_subband``. The copy runs the eight acquisition
updates, the two holds after a whole-sample step and the limited tracking
with exact integer arithmetic. A start (enable, restart after ``rst_adc_n``,
new acquisition) keeps the integrator and the phase, and the bench clears
both while ``rst_core_n`` is low. The copy takes ``LOOP``'s reset value
(``LOOP_RESET``) as its gains at every reset and follows every ``LOOP``
write of the bench. Two checks tie the copy to the model. When a case has
values by position, the copy's ``e`` and ``L`` must equal ``expect_sym_err.hex`` and
``expect_sym_level.hex`` at every position. In a streamed run whose start
found the integrator at 0, the copy's ``fe_corr`` must equal the case's
``expect_corr.hex`` plus the phase kept at the start, since the model starts
from a cleared loop. An update of a symbol past the end of the case is not
checked and leaves the copy behind the design, so runs that end a case
disable receive at its last sample.

Cases
-----

The model writes every case with ``python3 model/make_cases.py``, and each
case's README gives its signal, loop setting and files. Symbols are counted
from the first mark, and a slip from the update of symbol s sets the length
of symbol s+3. The SNR is that of the soft values against the transmitted
data.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - Case
     - Symbols, LOOP
     - What it shows
     - Slips and output SNR
   * - ``workload``
     - 22, 0x0602
     - Throughput and activity at the nominal gains, 25 ppm, aligned start.
     - none; 11.5 dB over the last 10 symbols, still settling
   * - ``noslip``
     - 16, 0x1f1f
     - Symbols by position for restarts, loop gains at their slowest.
     - none; 29.7 dB
   * - ``short``
     - 7, 0x1f1f
     - Four delivered symbols, fewer than the acquisition's eight updates.
     - none; 25.0 dB
   * - ``fullscale``
     - 6, 0x1f1f
     - Saturation of two folded window values, the first and the last of
       one group of four, with the two between them in range.
     - none
   * - ``pullin_early``
     - 20, 0x0602
     - Start one sample early (signal one sample late). ``fe_corr`` stays 0
       through acquisition and the one slip, and the window base is odd
       from symbol 13.
     - update of symbol 10, slip_dir 1 (symbol 13 has 513 samples); 30.7 dB
       from symbol 13, about -3 dB before
   * - ``pullin_late``
     - 20, 0x0602
     - Start one sample late, the mirror of ``pullin_early``.
     - update of symbol 10, slip_dir 0 (symbol 13 has 511 samples); 30.7 dB
       from symbol 13
   * - ``pullin_threshold``
     - 20, 0x0602
     - Start 0.42 sample early with the converter at 560 rms. The summed
       error of the acquisition passes the slip threshold by 5.8%
       (112,052 against 3 L / 64 = 105,934), so a threshold larger by 2^14
       would keep the window where it is.
     - update of symbol 10, slip_dir 1 (symbol 13 has 513 samples); 1.1 dB
       over the last 10 symbols, still settling
   * - ``drift_p25``
     - 31, 0x0602
     - +25 ppm with the signal 0.3 sample early, so that the phase reaches
       the wrap within the bench's 16,384 lines. ``fe_corr`` passes from
       -0.5 to +0.5 sample at the update of symbol 18 and the window stays
       put.
     - none; 12.5 dB over the last 10 symbols, still settling
   * - ``drift_m25``
     - 31, 0x0602
     - -25 ppm with the signal 0.3 sample late, the mirror of
       ``drift_p25``, wrap at the update of symbol 18.
     - none; 11.1 dB over the last 10 symbols
   * - ``drift_p100``
     - 30, 0x0602
     - +100 ppm from an aligned start. ``fe_corr`` wraps at the updates of
       symbols 16 and 26 without a slip.
     - none; 9.2 dB over the last 10 symbols, still settling

The cases from ``pullin_early`` on are streamed by the scenarios of the
same name. Since tracking never slips, no case slips twice, and only the pull-in
cases reach an odd window base. ``stall_in``, ``toggle`` and
``acquisition_slip`` take their slips from ``pullin_early`` and
``pullin_late``.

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

Checks inside the design
------------------------

The sample FIFOs are the one place where a reset of one domain reaches
logic that keeps running in the other. The bench notes the time of every
``clk_core`` and ``clk_adc`` edge and fails when a signal of a FIFO side
changes at any other time while that side's own reset pin is high. The read
side is ``rd_bin``, ``rd_gray``, ``rd_valid`` and ``rd_empty`` of
``u_fifo0`` to ``u_fifo3``, with ``smp_valid``, ``fifo_pop``, ``run`` and
``u_ctrl.input_break``, against ``clk_core`` and ``rst_core_n``. The write
side is ``wr_bin`` and ``wr_gray`` of the four FIFOs and
``u_capture.write_active``, against ``clk_adc`` and ``rst_adc_n``.

The root clock gate's enable (``u_ctrl.gate_enable``) must be low after at
most 16 ``clk_core`` cycles in which the bench expects no output and no
memory transfer is pending, which is the case after every drain and with
receive disabled. In any ``clk_core`` cycle in which it is low,
``sv_valid`` and ``fe_corr_valid`` must be low.

The sign-off's runs drive the design through its ports only and leave this
module out, and its names are those of the RTL. ``make bench-run-NAME`` runs
``+test=NAME`` on the RTL with the module, and ``make bench-runs`` runs the
sign-off's list of runs that way. NAME can also be a single scenario.

Two assertions in the pass sequencer (``fbank_pass``) hold the rule by
which engine results are placed without a tag: the passes of a symbol start
only with the engine, its input queue and its reads empty, and no result
leaves before its frame has been read. They are checked in every run and
unit test that holds the transform. In a copy whose passes started without
waiting for the engine, the second failed in the runs ``pullin`` and
``stall_in``.

Runs
====

The sign-off takes at most twelve runs, so a run plays one or more of the
scenarios below in order. Each scenario starts from its own ``bring_up``
(all three resets), and between two scenarios the bench clears its
scoreboard, stops the sample driver and returns every input to its idle
level. Every message and failure is named after the scenario, and a summary
line is printed at the end of each. The top lists all twelve runs and the
partition all but ``drift``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Scenarios
   * - ``workload``
     - ``workload``
   * - ``idle_ahb``
     - ``idle``, ``ahb``
   * - ``weights``, ``toggle``, ``rst_adc``, ``rst_hclk``, ``stall_in``,
       ``stall_out``
     - the scenario of the same name
   * - ``rst_core``
     - ``rst_core``, ``rst_core_readout``
   * - ``acquisition``
     - ``acquisition``, ``acquisition_slip``, ``acquisition_stall``
   * - ``pullin``
     - ``pullin_early``, ``pullin_late``, ``pullin_threshold``
   * - ``drift``
     - ``drift_p25``, ``drift_m25``, ``drift_p100``

The workload plays alone, so its figures and power window are those of a
fresh start. The idle power measure plays the ``idle`` scenario alone.

.. list-table::
   :header-rows: 1
   :widths: 12 58 16

   * - Scenario
     - What it does and checks
     - Covers
   * - ``workload``
     - Loads the prototype and all weights with receive disabled, enables,
       and streams the case ``workload`` (19 symbols at 25 ppm, no slips)
       with ``sv_ready`` high. Checks every value and update, the slip count in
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
     - Enables in symbol 0, after the play's own mark, so ``RX_ACTIVE`` stays
       0 until the bench marks a new acquisition at symbol 1 (symbol 4 is
       the first delivered). Before that mark ``clk_core`` is held for 64
       ``clk_adc`` cycles, and ``STATUS.FIFO_OVERFLOW`` must stay 0, since
       nothing is written before a mark. Disables in mid-symbol 6 while ``sv_ready`` has
       one-cycle gaps: symbols 4 and 5 are delivered complete, the partial
       symbol 6 is dropped, and then the outputs stay low. A prototype write
       while draining gets ERROR and writes nothing. Commits zero weights
       with receive disabled, then plays the case again, enables, marks
       symbol 1 and disables while priming (nothing delivered), and enables
       again with a mark at symbol 6. While priming, ``clk_core`` is held
       for 64 ``clk_adc`` cycles in symbol 1: ``STATUS.FIFO_OVERFLOW`` is
       set and cleared only by writing a one, the partitions take symbols 1
       to 3 as two whole symbols and a partial one, which is dropped, and
       the next enable still delivers symbol 9 first. Receive is then
       disabled 8 samples before the last sample of symbol 14, which must
       be dropped, so writes stop within the specification's three
       ``clk_adc`` cycles (plus the bus write). Each pull-in case is then
       played twice from a fresh enable, each time disabled next to its
       slip: right after the update that asks for it (symbol 10) and 20
       samples into the slipped symbol 13 (513 samples in ``pullin_early``,
       511 in ``pullin_late``). Every disable is followed by the drain check
       below.
     - DR-5, DR-6
   * - ``rst_adc``
     - ``rst_adc_n`` alone for 12 cycles in the early half of symbol 5, with
       samples right after the release. Symbols 3 and 4 are delivered. The
       bench notes the line at the release and at the transfer of symbol 4's
       ``sv_last``, marks a new acquisition on the first symbol line at
       least 8 lines after both (symbol 7), and expects symbol 10 next and
       the rest to follow. ``RX_ACTIVE`` is 1 while symbol 4 is due and 0
       from its ``sv_last`` to the mark. Receive is then disabled in symbol
       14, which is dropped, the case is played again, receive is enabled in
       symbol 0 (``RX_ACTIVE`` 0 until the bench marks symbol 1), and
       ``rst_adc_n`` is asserted in the late half of symbol 2. Nothing is
       left to deliver then, so the new acquisition is marked at symbol 3
       and symbol 6 comes next. A third reset, 40 samples into symbol 9,
       comes before the window has started that symbol; symbol 8 is
       delivered during the reset, which is released just before the edge
       that takes a new mark at symbol 11. That mark is not written, since
       the capture is still in reset, so ``RX_ACTIVE`` must still read 0
       16 lines later, and the acquisition that the bench marks at symbol 12
       starts the partitions. The three resets are asserted 0.15, 0.45 and
       0.75 of a ``clk_core`` period after a ``clk_core`` edge. ``CTRL`` and
       ``LOOP`` keep their values.
     - DR-7
   * - ``rst_core``
     - ``rst_core_n`` alone in mid-symbol 6 while a weight commit is in its
       data phase (OKAY or ERROR, but an answer). ``CORE_READY`` is low and a
       commit gets ERROR during the reset; a commit in the first ``hclk``
       cycle after the release gets ERROR; ``CORE_READY`` rises within three
       ``clk_core`` and three ``hclk`` cycles; ``STATUS``, read in every
       ``hclk`` cycle from the release until mark 7 is taken, shows
       ``RX_ACTIVE`` and ``PRIMED`` at 0; the memories kept their
       contents. The bench marks a new acquisition at symbol 7, and symbol
       10 is the first delivered.
     - DR-7
   * - ``rst_hclk``
     - ``hresetn`` alone in mid-symbol 5 while a weight commit holds the bus.
       ``hreadyout`` stays high and a write is ignored during the reset.
       Transfers from the first cycle after the release must all act: a
       write of ``PROTO_LO`` in the first cycle reads back, and ``ID``, read
       in the second, gives its value. ``LOOP`` and ``CTRL`` are back to
       their reset values. Clearing ``RX_EN`` stops the writes in symbol 5,
       so symbols 3 and 4 are delivered, symbol 5 is dropped, and the
       datapath idles. Enabling again in symbol 8 with a new acquisition
       marked at symbol 9 delivers symbol 12 first.
     - DR-7
   * - ``stall_in``
     - Stalls of exactly the stall budget. On the case ``workload``: eight
       starting points spread over one symbol period at an even window base,
       and one with a weight commit during the stall. Then on each pull-in
       case from a fresh enable: one before the update of the symbol that
       asks for the slip (subband 400 of symbol 10), one at the start of the
       slipped symbol 13, and one in each of the next two readouts at an odd
       base (subband 468 of symbol 14, subband 250 of symbol 15). Nothing is
       dropped and every value and update is correct.
     - DR-8, DR-4
   * - ``stall_out``
     - First plays the case ``fullscale`` from a fresh enable and disables
       in symbol 5. Its prototype and samples bring two folded values of
       symbol 3 in every partition, the first and the last of one group of
       four, to the window's saturation limit, while the two between them
       stay in range, and symbols 3 and 4 must match the model. The
       run then loads the prototype of the case without slips again and
       holds ``sv_ready`` low for 600 cycles from about subband 100 of
       symbol 5. ``STATUS.OVERRUN`` is 0 when the budget has passed and 1 at
       the end of the stall. The value waiting on ``sv_*`` when the stall
       starts is held and transferred, and the next transfer is the end
       transfer, so the rest of the symbol is discarded. Exactly one symbol
       is lost, and ``OVERRUN`` is cleared only by writing a one. Stalls of
       400 and 401 cycles from subband 100 of symbols 10 and 13 end before
       the drop check (about 540 cycles after the stall starts, by the
       plan's schedule), so each of these symbols ends with an end transfer
       while values flow, at a different phase of the readout, and the next
       starts at subband 41. All other symbols from 6 to 15 are correct.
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
       wait state, IDLE and deselected transfers. Last, ``hresetn`` is
       asserted three times during back-to-back reads; after the first
       release ``ID`` is read in the first cycle, after the second ``LOOP``
       is written in the first cycle (0x0000_0305) and read back at once,
       and after the third ``LOOP`` is read in the first cycle and must hold
       its reset value 0x0000_0602.
     - register map
   * - ``acquisition``
     - Runs the case without slips with one mark, then feeds the case again
       from its first line, so that its mark comes 200 samples into symbol 7
       of the running count. From the mark on the outputs must be those of a
       fresh start: the new symbol 3 is the first delivered, and the timing
       loop keeps its integrator and phase and starts an acquisition. Symbols of the earlier alignment that ended before the
       new lines may be delivered whole or ended with an end transfer, and
       nothing with samples from both alignments may be delivered.
     - new acquisition
   * - ``acquisition_slip``
     - Plays each pull-in case from a fresh enable with one mark and feeds
       it again from its first line twice, so that new marks are taken 200
       samples into the slipped symbol 13 and 10 lines after the update of
       symbol 10 that asks for the slip, which is then cancelled. Both
       directions are covered, 513 samples in ``pullin_early`` and 511 in
       ``pullin_late``. Receive is disabled as symbol 5 of the last
       acquisition ends, since samples keep arriving after a case and would
       form symbols that are not in it. Each new acquisition must match the case from its
       symbol 3 on, values and updates, so a slip carried over from the
       earlier acquisition or taken too early shows in the values. The
       checks at each mark are listed below.
     - new acquisition
   * - ``acquisition_stall``
     - Case without slips with one mark, fed again so that its mark comes in
       the readout of symbol 5 while ``sv_ready`` is held low from 8 lines
       before the mark for 2,000 cycles. The value held on ``sv_*`` goes
       out when ``sv_ready`` rises, then exactly one end transfer, then
       symbol 3 of the new acquisition, complete and exact. Neither
       ``FIFO_OVERFLOW`` nor ``OVERRUN`` is set.
     - new acquisition
   * - ``rst_core_readout``
     - Case without slips with one mark. ``rst_core_n`` alone while symbol 5
       is read out, with a value on ``sv_*``. ``sv_valid`` is low 0.1 ns
       after the assertion, and ``RX_ACTIVE``, ``CORE_READY`` and ``PRIMED``
       read 0 during the reset. ``STATUS`` is read in every ``hclk`` cycle
       from the first after the release (360 reads), and the case is fed
       again 100 lines after the release. Every read before its mark shows
       ``RX_ACTIVE`` and ``PRIMED`` at 0, and ``CORE_READY`` rises in time
       and stays. Nothing is transferred until symbol 3 of the new
       acquisition, which starts at subband 41 and is exact, and there is no
       end transfer.
     - core reset
   * - ``pullin_early``, ``pullin_late``, ``pullin_threshold``,
       ``drift_p25``, ``drift_m25``, ``drift_p100``
     - The model's case of the same name with one mark: a start one sample
       early or late, a start 0.42 sample early that slips by a small
       margin, and steady clock offsets of +25, -25 and +100 ppm.
       ``LOOP`` is read after reset and must hold its reset value. The
       case's gains must be the nominal ones (0x0000_0602, set in
       ``tb/irx_tb.sv``), which are also the reset value, so the run writes
       no ``LOOP`` and fails on any ``LOOP`` write seen on the bus. A case
       at other gains fails, and the run goes on at its gains, written to
       ``LOOP``. Every value and update is
       compared with the case. The case must slip exactly once, to 513
       samples for the early starts and to 511 for the late one, or never
       under drift, and ``FE_CORR`` must count the same slips. The passes of
       ``fe_corr`` between +0.5 and -0.5 sample at the port, each step taken
       within half a sample from the reset value 0, must equal the case's,
       with more passes on a falling phase than on a rising one under a
       positive offset and the reverse under a negative one.
     - timing recovery

The stall budget is the plan's figure for four window lanes at the worst
window base, 59 cycles (section Stall budget and drop). It is set in
``tb/irx_tb.sv`` and can be changed with ``+stall_budget``. Only the pull-in cases reach an odd base, so
``stall_in`` uses them.

The front end marks an acquisition once, so wherever the receiver waits for
a mark the bench starts a new acquisition itself. The sample driver plays on
from the next symbol line, which passes that line's mark. After
``rst_adc_n`` the mark keeps at least 8 lines after the last ``sv_last``,
since the synchronizers could miss a closer one and no later mark would
come. A mark in the first cycle after the release of ``rst_adc_n`` is never
written, since the capture leaves reset two ``clk_adc`` edges later. With a
latency of about 750 samples, the last complete symbol is still in flight
whenever a short ``rst_adc_n`` ends in a stream, so the new acquisition
comes two symbol lines after the reset in either half of a symbol. One
symbol line after the release is reached while priming, which is why the
second reset of ``rst_adc`` is placed there, or after a longer reset, as in
the third.

The ``acquisition`` run, with its three scenarios, also has the make target
``make review-acquisition``, its name while it was kept out of the
sign-off's runs.

The specification also accepts three window lanes. ``make bench-lanes3``
runs ``workload``, ``stall_in`` and ``stall_out`` on a copy of the package
with ``WINDOW_LANES`` set to 3, with the plan's three-lane budget of 13
cycles. It is a listed miss and stays out of CI, because three lanes drop
every symbol at an odd window base (plan, section Three lanes). On the
present RTL the workload drops symbols 15 to 17, whose windows start at an
odd base, and ends with a mean symbol interval of 1,201 cycles against 983.
From the first drop on, the timing loop misses pilots, so its corrections
and the later slips differ from the case. ``stall_in`` fails the same way,
and also on its weight commit during a stall, which takes about 14 cycles
and so outlasts a stall of 13. ``stall_out`` passes.

One mark per acquisition
------------------------

The runs added for the new acquisition, the core reset in mid-readout and
timing recovery drive ``adc_sym_start`` as the front end now does, with
one mark for each play of a case, and start a new acquisition by feeding
the case again from its first line. The earlier runs still mark every
symbol.

At a new mark the bench cannot see the cycle in which the partitions take
it, and allows 32 ``clk_core`` cycles (``RESTART_SLACK``) after the
``clk_adc`` edge that presents it. The value on ``sv_*`` at the end of
that time is the last one of the earlier acquisition. After its transfer
the symbol on the output must end with its end transfer, unless it has
just ended with subband 472, and no further value or end transfer of the
earlier acquisition may follow. Values that the design presents between
the mark and the end of the slack are accepted as they come. The plan of
the new acquisition is entered only once its symbols 0 to 2 have been
fed, so a transfer or ``fe_corr_valid`` in between fails. ``STATUS`` is
read without pause from the mark until symbol 3's update. Every read
must show ``RX_ACTIVE`` 1 and ``OVERRUN`` and ``FIFO_OVERFLOW`` 0. Reads
from the slack plus the status synchronizers after the mark until symbol
3's last sample has been fed must show ``PRIMED`` 0, and reads after its
first value must show ``PRIMED`` 1. The slip count in ``FE_CORR`` after symbol 3's update
must equal the count before the mark, or be 0, since the specification
does not say whether a new acquisition clears it.

Drain after a disable
---------------------

After every disable in ``toggle`` the bench reads ``STATUS`` until
``RX_ACTIVE`` is 0 and fails if that takes longer than the following bound,
which is about 2.5 symbol times.

.. list-table::
   :header-rows: 1

   * - Step
     - Bound
   * - disable crosses into ``clk_adc`` and writes stop
     - 3 ``clk_adc`` cycles, 48 ns
   * - the last complete symbol is delivered
     - 2,400 ``clk_core`` cycles, 20,000 ns
   * - ``RX_ACTIVE`` reaches ``hclk``, and the read
     - 3 ``clk_core`` and 3 ``hclk`` cycles, 55 ns, and 100 ns
   * - total
     - 20,202 ns

When ``RX_ACTIVE`` reads 0, every symbol whose last sample was written must
have been delivered exactly, with its update, and no other. From then on
``sv_valid`` and ``fe_corr_valid`` must stay low, and the bench leaves the
bus idle for 20 ``clk_core`` cycles, in which the root clock gate's enable
must fall. A disable is at least 8 lines before the end of the symbol in
progress, so the last symbol written whole is known.

Figures
=======

The workload prints ``FIGURE symbol_cycles``, the mean interval between the
``sv_last`` transfers of consecutive symbols from the second delivered symbol
on, rounded to the nearest cycle, and ``FIGURE latency_cycles``, the worst
count of ``clk_core`` edges from the ``clk_adc`` edge that takes a symbol's
last sample to the edge that transfers its ``sv_last``. Both are checked
against the specification's 983 and 2,400 cycles. The workload and the idle
scenario both print ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, the
times at which the last samples of the first and the last delivered symbol
are taken. The two windows are of equal length, one at full load and one
idle.

Results
=======

Three survivors of the top's mutant check led to the latest changes (see
Coverage and mutants): a second saturated value in the case ``fullscale``,
a ``clk_core`` hold before the first mark in ``toggle``, and the scenario
``pullin_threshold`` in the run ``pullin``, which makes twenty scenarios.
``make bench-runs`` passes all twelve runs with the inside checks, and the
top's sign-off bench check passes 17 of 17 items. The wall times below are
those of the sign-off's bench check on a machine shared with other jobs,
before and after the changes.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time before
     - Wall time after
   * - ``toggle``
     - 945 us
     - 4.06 s
     - 4.87 s
   * - ``stall_out``
     - 296 us
     - 1.73 s
     - 1.54 s
   * - ``pullin``
     - 547 us, then 821 us
     - 2.44 s
     - 3.55 s
   * - all twelve runs
     -
     - 30.2 s
     - 30.3 s

The sign-off's limit is 40 s for all runs together. The table below still
gives the earlier runs on a quieter machine.

The nineteen scenarios now play in twelve runs (see Runs). On this bench the
sign-off's lock, design and bench checks of the top pass, with the
workload's figures unchanged (``symbol_cycles`` 983, ``latency_cycles``
1,444, power window 129,115 to 276,571 ns). The bench check took 1,398 s on
a loaded machine, nearly all of it the Verilator build, because every
scenario was called from one initial block and the build made a single
function of about 250,000 lines of it. Each scenario now has an initial
block of its own, and the build takes about 2.5 minutes on 8 cores. The twelve runs took
14.4 s of wall time together, against the sign-off's 40 s. ``make bench-runs``
on one thread passes all twelve runs with the inside checks, and every
scenario delivers the same symbols, updates and drops as in its own run
before. A failure in a later scenario fails its run under the scenario's
name: with a scratch copy of the case ``pullin_late`` whose ``LOOP`` word
held release 1.0's reset gains 0x0A04, ``pullin`` passed ``pullin_early``
and failed with
``pullin_late: case pullin_late: LOOP 0a04, not the nominal gains``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Run
     - Scenarios, each with its end time
     - Simulated
     - Wall time
   * - ``workload``
     - ``workload`` 289 us
     - 289 us
     - 0.61 s
   * - ``idle_ahb``
     - ``idle`` 182 us, ``ahb`` 190 us
     - 190 us
     - 0.26 s
   * - ``weights``
     - ``weights`` 240 us
     - 240 us
     - 0.49 s
   * - ``toggle``
     - ``toggle`` 945 us
     - 945 us
     - 2.16 s
   * - ``rst_adc``
     - ``rst_adc`` 367 us
     - 367 us
     - 0.98 s
   * - ``rst_core``
     - ``rst_core`` 240 us, ``rst_core_readout`` 542 us
     - 542 us
     - 1.17 s
   * - ``rst_hclk``
     - ``rst_hclk`` 240 us
     - 240 us
     - 0.42 s
   * - ``stall_in``
     - ``stall_in`` 834 us
     - 834 us
     - 1.52 s
   * - ``stall_out``
     - ``stall_out`` 296 us
     - 296 us
     - 0.88 s
   * - ``acquisition``
     - ``acquisition`` 301 us, ``acquisition_slip`` 1,042 us,
       ``acquisition_stall`` 1,341 us
     - 1,341 us
     - 2.63 s
   * - ``pullin``
     - ``pullin_early`` 274 us, ``pullin_late`` 547 us (``pullin_threshold``
       821 us, added later)
     - 547 us
     - 1.14 s
   * - ``drift``
     - ``drift_p25`` 363 us, ``drift_m25`` 726 us, ``drift_p100`` 1,081 us
     - 1,081 us
     - 2.14 s

The rest of this section records the bench before the runs were merged.

With the timing loop of DR-17 to DR-27 the bench's copy of the loop, which
still cleared the loop at every restart and had neither acquisition nor
limits, disagreed with the design in nine runs, all on ``fe_corr``. The
workload case no longer slips, so ``acquisition_slip`` stopped at once
(``case workload lacks a slip to 513 or to 511 samples``) and the stalls and
disables of ``stall_in`` and ``toggle`` next to slips met none. The copy was
written again from the plan, and those runs now take their slips from the
pull-in cases (see the runs above). ``make bench-runs`` on one thread passes
all nineteen runs.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Earlier bench, first failure
     - Present bench
   * - ``weights``
     - symbol 6: ``fe_corr`` 0000, expected fffe (10 errors)
     - pass, 13 symbols, 13 updates
   * - ``toggle``
     - symbol 9: ``fe_corr`` 0000, expected fffe (error limit)
     - pass, 45 symbols
   * - ``rst_adc``
     - symbol 6: ``fe_corr`` 0000, expected fffe (4 errors)
     - pass, 10 symbols
   * - ``rst_core``
     - symbol 14: ``fe_corr`` 0000, expected fffe (2 errors)
     - pass, 8 symbols
   * - ``rst_hclk``
     - symbol 3: ``fe_corr`` 0000, expected 0011 (4 errors)
     - pass, 6 symbols
   * - ``stall_in``
     - pass, but no stall next to a slip
     - pass, 53 symbols, both slips
   * - ``stall_out``
     - symbol 3: ``fe_corr`` 0000, expected fffe (10 errors)
     - pass, 3 drops
   * - ``acquisition``
     - symbol 6: ``fe_corr`` 0000, expected fffe (10 errors)
     - pass, 15 symbols
   * - ``acquisition_slip``
     - no slip in the case
     - pass, 38 symbols, 2 drops
   * - ``acquisition_stall``
     - symbol 6: ``fe_corr`` 0000, expected fffe (10 errors)
     - pass, 15 symbols
   * - ``rst_core_readout``
     - symbol 6: ``fe_corr`` 0000, expected fffe (10 errors)
     - pass, 15 symbols
   * - ``pullin_early``, ``pullin_late``, ``drift_p25``, ``drift_m25``,
       ``drift_p100``
     - pass (values and ``fe_corr`` from the case)
     - pass, also against the bench's copy

The copy's ``e`` and ``L`` equal the model's at every position of the
cases ``noslip``, ``short`` and ``fullscale``, and its ``fe_corr`` equals
the case's in every update of the streamed runs. The comparison with the
case was seen to fail once: with the copy's gains left at release 1.0's
reset values (4 and 10) while ``LOOP`` held 0x0602, ``pullin_early`` failed
at the first tracking update (symbol 13, copy ffd5, case and design ff4f). The comparison of
``e`` and ``L`` failed on a scratch copy of the bench whose subband set ends
at 104 instead of 105: ``weights`` stopped at the load of ``noslip``
(position 3, ``e`` 276 and ``L`` 267,914 in the case, 59 and 263,857 in the
bench). The workload figures
are unchanged (``symbol_cycles`` 983, ``latency_cycles`` 1,444).

The sign-off's design check of the top then failed on the number of runs:
the bench had nineteen, and the sign-off accepts at most twelve. The
partition's list had sixteen, so its design check failed the same way. The
scenarios were later grouped into twelve runs (see Runs), which closed
both. On the same bench the top's bench check passes all
nineteen runs (24 of 24 items) and its coverage check passes with 98.7% of
lines (2,270 of 2,299) and 98.4% of branches (1,321 of 1,342). That run
took 2,377 s, most of it in building the bench, which is far beyond the
sign-off's aim of 40 s for all runs together. The bench then still carried
an unused slip count that was removed afterwards, with two runs repeated.

With the restart on a new acquisition (DR-16) the sample driver passes on
one mark a play, since a mark on every symbol would restart the receiver on
each. ``toggle``, ``rst_adc``, ``rst_core``, ``rst_hclk`` and ``stall_out``
were written for the earlier contract, under which the front end marked
every symbol and writes ran on to the next mark after a disable, and failed
on the new RTL. They now mark each new acquisition themselves and expect
writes to stop at the disable (see the runs above). The ``acquisition`` run
failed on the bench, which removed the abandoned symbol's timing update
twice, once at its end transfer and again among the earlier alignment's
updates, and so matched every later update to the next symbol. With the
removal counted once it passes and is in the list of runs.

``make bench-runs`` on one thread passes all eleven runs, with the inside
checks, in about 16 s. The sign-off's lock, design and bench checks of the
top pass on the bench of commit d73eab0, with all eleven runs, in 456 s
(``symbol_cycles`` 983, ``latency_cycles`` 1,536). ``make xstate-rtl``,
whose own driver now also marks each pass through the case once, passes
with 2 symbols and 2 updates. ``make xstate-faults`` catches its planted
fault (the output stage's valid flags without their reset), after the patch
was brought to the output stage's present text.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 46

   * - Run
     - Symbols
     - Drops
     - Notes
   * - ``workload``
     - 19
     - 0
     - ``symbol_cycles`` 983, ``latency_cycles`` 1,536
   * - ``toggle``
     - 61
     - 0
     - symbol 14 dropped by the disable 8 samples before its end
   * - ``rst_adc``
     - 10
     - 0
     - new acquisitions at symbols 7, 3 and 12, the mark at 11 missed
   * - ``rst_core``
     - 8
     - 0
     - symbol 10 first after the mark at 7
   * - ``rst_hclk``
     - 6
     - 0
     - symbols 3 and 4, then 12 to 15
   * - ``stall_out``
     - 10
     - 3
     - three end transfers, 12 updates
   * - ``acquisition``
     - 15
     - 1
     - symbol 5 of the earlier alignment ended after subband 407, symbol 6
       not delivered, new symbols 3 to 15 with their updates

The new expectations were each seen to fail on RTL that keeps the earlier
contract: with the RTL from before the restart, ``toggle``, ``rst_hclk``
and ``acquisition`` fail on a delivered symbol where none is expected, and
``rst_adc`` and ``stall_out`` on a drain that does not end. A copy of the
sample capture whose writes stop six ``clk_adc`` cycles later fails
``toggle`` on symbol 14. ``rst_core`` passes on the earlier RTL too, and
its reads of ``RX_ACTIVE`` after the release did not show the stray 1
noted in the README.

The rest of this section is the state before the restart.

With the fixes of DR-12 to DR-15 the sign-off's bench checks (lock, design
and bench) pass on both levels, and ``make bench-runs`` passes all ten runs
with the inside checks. The sign-off builds the bench in Verilator in about
1.5 minutes and then runs the ten runs in about 3.5 s; ``make bench-runs``
takes about 20 s on three threads. Random starts were not repeated with the
present bench.

The eight runs for a new acquisition, a core reset in mid-readout and
timing recovery are in the sign-off's list as well, and are meant to pass
once the design restarts on a mark, keeps ``STATUS`` clear after a core
reset and slips at the reset gains, and the pull-in and drift cases are
written. On the present design the sign-off's bench check passes the ten
earlier runs and fails these eight (15 of 23 items, 132 s with the build).
Each wall time below is that of ``make bench-run-NAME`` on three threads,
with the build.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 48

   * - Run
     - Sign-off
     - Inside checks
     - Notes
   * - the ten runs of ``design.json``
     - pass
     - pass
     - ``rst_adc`` restarts at marks 7, 3 and 12; ``stall_out`` ends three
       dropped symbols with an end transfer each
   * - ``acquisition``
     - not run
     - fail
     - Listed miss (DR-16). The mark is ignored; symbol 6 of the earlier
       alignment is delivered, then symbol 7, which holds samples of both,
       comes where the new symbol 3 is expected (subband 41 is 0xF167,
       expected 0xEF5D).
   * - ``acquisition_slip``
     - fail
     - fail
     - The first mark is taken with subband 397 of symbol 14 on the output.
       The design goes on with subband 431 of symbol 14 where its end
       transfer is due. Simulated 231 us before the error limit, 1.5 s.
   * - ``acquisition_stall``
     - fail
     - fail
     - The mark is taken with subband 278 of symbol 5 held. After the stall
       the held value and an end transfer go out, as for a drop, and then
       symbol 6 of the earlier alignment, where nothing is expected.
       173 us, 1.5 s.
   * - ``rst_core_readout``
     - fail
     - fail
     - Two ``STATUS`` reads 39.5 ns after the release show 0x03
       (``RX_ACTIVE`` with ``CORE_READY``), 259 reads with ``CORE_READY``
       before the mark. Everything else passes: ``sv_valid`` falls with the
       assertion, nothing comes out until symbol 3 of the next acquisition,
       which is exact, and there is no end transfer. 302 us, 2.5 s.
   * - ``rst_core``
     - pass
     - pass
     - 359 reads with ``CORE_READY`` before mark 7, none with ``RX_ACTIVE``
       or ``PRIMED``. A scratch copy of the bench that expects the mark one
       symbol later fails with 810 reads showing ``RX_ACTIVE``.
   * - the five timing recovery runs
     - fail
     - fail
     - The cases are not in ``tests/cases/`` yet, and each run fails on the
       missing ``params.hex``. With the cases that the model writes with
       its new timing error and acquisition, and the error limit lifted,
       every run reaches its last checks on the present design and fails.
       The pull-in runs see no slip where the case has one. The drift runs
       match every value and differ in every ``fe_corr``, and their passes
       of half a sample differ from the case's (2 down and 2 up against 1
       down at +25 ppm, 2 up against 1 at -25 ppm, 1 down against 2 at +100
       ppm). Simulated 273 us for a pull-in case, 600 us at 25 ppm and
       355 us at 100 ppm, 1.8 to 3.1 s each.

Before the fixes, ``rst_adc`` failed inside (the FIFO read side changed
1.250, 3.750 and 6.250 ns after a ``clk_core`` edge at the three
assertions of ``rst_adc_n``), ``rst_core`` failed inside (the write side
was cleared 8.900 ns after a ``clk_adc`` edge), ``rst_hclk`` and ``ahb``
read 0 from ``ID`` and lost a write in the first cycle after ``hresetn``,
and ``stall_out`` saw ``sv_valid`` fall with subband 103 of symbol 5
waiting and no end transfer. The checks that passed before the fixes were
each seen to fail on a copy of the RTL or the bench with a planted fault: a
root clock gate enable held high, a gate forced closed while values flow, a
drain bound of 1 us, and writes that stop one mark later than the bench
expects.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Limit
   * - ``symbol_cycles``
     - 983
     - 983
   * - ``latency_cycles``
     - 1,536
     - 2,400
   * - ``rst_adc`` restarts
     - mark 7 after symbol 4's ``sv_last`` (line 3,370), then mark 3 after
       the release (line 1,501), as specified
     -
   * - ``rst_adc``, ``RX_ACTIVE``
     - 0 from symbol 4's ``sv_last`` until mark 7
     - 0
   * - ``rst_adc``, third reset
     - symbol 8 delivered during the reset; mark 11, in the first cycle
       after the release, is not written, since the capture leaves reset two
       ``clk_adc`` edges later, and the restart is at mark 12
     - mark 12
   * - ``toggle``, drain after a disable
     - ``RX_ACTIVE`` 0 after 4.7 to 19.8 us; symbols 16 and 17, one sample
       short at the stop, are dropped, and the 511-sample symbol 18 is
       delivered
     - 28.4 us
   * - ``stall_in``, latency at an odd base with a stall of 59 cycles
     - 1,570 (1,535 without), nothing dropped
     - drop check
   * - ``stall_in``, weight commit during a stall
     - the ``WEIGHT_DATA5`` write ends while ``sv_ready`` is still low; the
       same write takes 331.5 ns while values stream, since from commit
       b231b36 on it is written in the read of its own subband (120 ns
       before, when a commit stopped the intake)
     - within the stall
   * - ``stall_out``
     - symbols 3 and 4 of the case ``fullscale`` match the model; symbol 5
       of the case without slips ends with its end transfer after subband
       103, two cycles after the stall of 600; symbols 10 and 13 end after
       subbands 235 and 234, once values flowed again; ``sv_valid`` never
       fell without a transfer; the other symbols from 6 to 15 complete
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

The unit simulations in ``tests/unit/`` run outside the sign-off command;
``make ci`` runs every one of them (``make unit-blocks`` runs the four
block-level tests in turn). The results of the engine, transform and window
tests are from commit f32dec3, with release 2.0's arithmetic, those of the
reset, clear and idle checks added to them and to the FIFO test from commit
7e7eefc, and those of the register file's test from commit 178bc70. The
results of the combiner, disable, commit, bridge, timing-loop, correction
and enable tests are from commit b231b36, and those of the two ``hresetn``
tests of the bridge from commit 2136f35. Their
failures on a changed input come from one-off runs on the same commits.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Result
   * - ``make unit-combiner``
     - Combiner and output stage against a direct model of the sum, with
       random gaps, stalls and weight commits, and commits while three
       symbols stream with no gap or stall, some of which must be written
       in the read of their own subband. Three drops: one with a value
       waiting on ``sv_*``, one while values flow with random stalls, and one
       while the previous symbol's last subband waits on ``sv_*``. Every
       value holds until its transfer, the first two drops end with one end
       transfer each and the third with none.
     - pass, 5,888 values checked (247 where the weights changed, 7 commits
       written in the read of their own subband); the output stage without
       the end entry fails it with a withdrawn value, no end transfers and
       subband 41 after 182, and a combiner without the bypass of those 7
       fails it with 6 errors
   * - ``make unit-disable``
     - ``irx_top`` on the workload case with receive disabled in mid-symbol
       16, 17, 18 or 19 (``DISABLE_SYMBOLS``), around the 513-sample symbol
       16 and the 511-sample symbol 18. The partitions report idle,
       ``STATUS.RX_ACTIVE`` reads 0 and the root gate's enable falls within
       4,000 ``clk_core`` cycles of the ``CTRL`` write, and no output or FIFO
       write follows.
     - pass; the partitions report idle 947 or 948 cycles after the last
       FIFO write and the gate closes 6 cycles later, and the last symbol
       delivered is 15, 16, 17 and 18, the one before the partial symbol. A
       limit of 400 cycles (``UNIT_PLUSARGS=+drain_limit=400``) fails, as it
       should.
   * - ``make unit-commit``
     - ``irx_top`` on the ``pullin_late`` case, whose symbol 13 has 511
       samples, so later symbols sit at an odd window base. From symbol 14
       on, firmware rewrites subbands 200 to 400 for 50 us, with one stall
       of 40 cycles in symbol 17's readout. In every cycle a subband offered
       with room behind it must be taken, and in such a cycle the memories
       may write only the word of the subband being read. Every value must
       match the case, every symbol must be complete, ``OVERRUN`` must stay
       clear, the latency must stay within 1,555 cycles and no commit may
       wait more than 435 cycles. At least one commit must be written in
       the stall and one between readouts.
     - pass; 200 commits, 13 requested while the combiner read, the longest
       wait 339 cycles, 6 written in the read of their own subband and 3 in
       the stall; worst latency 1,550 cycles, ``hreadyout`` low for at most
       290 ``hclk`` cycles. On the RTL whose commits stopped the intake it
       fails with 337 offered subbands not taken and 168 commits written in
       a read cycle, and a worst latency of 1,600 cycles against the drop
       check at 1,597.
   * - ``make unit-commit-hreset``
     - ``irx_top`` on the ``pullin_late`` case at four lanes, in 20 rounds
       (``COMMIT_HRESET_ROUNDS``) of a few symbols each. While the readout
       is at subband s0, firmware commits subband k, 30 to 120 above s0.
       ``sv_ready`` falls with subband k-2 to k-9 on ``sv_*`` for 45 to 58
       cycles, and ``hresetn`` is asserted at once for 15 to 35 ns. Firmware
       then commits another subband j, repeats k and enables receive again
       after the drain. Every value is computed from the subbands that the
       partitions hand to the combiner and must match the old or the new
       weights of its subband, and every ``WEIGHT_DATA5`` OKAY must find its
       word in the three weight memories.
     - pass, 20 rounds. On the RTL before commit 2136f35, whose bridge
       could load the next word while a bypass still read the held one, it
       fails with 298 errors: in 7 of 20 rounds (stall at k-5 or k-6)
       subband k of the stalled symbol takes j's word, and j's commit ends
       with OKAY without being written.
   * - ``make unit-bridge-reset``
     - ``irx_top`` with receive disabled. For a prototype word and for a
       weight commit in turn, ``rst_core_n`` is asserted for 100 ns at each
       offset from 0 to 150 ns after the commit's address phase, in 0.25 ns
       steps, with a new word and address each time. Every OKAY must leave
       the word in the prototype memory of all four partitions, or in all
       three weight memories; a commit that ends with ERROR is repeated and
       must then end with OKAY.
     - pass; 1,802 commits, 1,202 OKAY and 600 ERROR. On the RTL that
       acknowledged a prototype word on the edge on which the partitions
       took it, it fails with six OKAY responses for words not written
       (reset 60.00 to 61.75 ns after the address phase). A combiner that
       acknowledges a weight commit one edge early fails it with 18 errors.
   * - ``make unit-bridge-hreset``
     - ``irx_top`` with receive disabled and the root gate closed, in 1,000
       rounds (``BRIDGE_HRESET_ROUNDS``), prototype words and weight
       commits in turn. ``hresetn`` is asserted 0 to 100 ns after a
       commit's address phase for 12 to 60 ns; firmware then commits
       another word 0 to 2 cycles after the release and repeats the first.
       Every OKAY must be matched by the write of its exact address and
       word, taken after its address phase and before the OKAY, at the
       four partitions' configuration ports or the weight memories' write
       ports; no memory may take a word that no commit carried, and no
       data phase may last more than 400 ``hclk`` cycles.
     - pass; 2,000 OKAY, 1,000 commits cut by ``hresetn``. On the RTL
       before commit 84d77fd, whose root gate could close with the bridge's
       core side between taking a word and acknowledging it, it fails with
       30 prototype words that ended with OKAY unwritten.
   * - ``make unit-timing-loop``
     - The timing loop alone, with random tap values, against a model of the
       plan's loop equations at the nominal gains. Every pulse, ``fe_corr``,
       slip, slip count and the integrator are checked. Restarts (two
       cycles) and starts (one cycle) fall from two subbands before an
       update to six cycles after it, in tracking and at the eighth update.
     - pass; 195 updates, 9 cut, 5 slips. On the RTL that wrote the
       integrator in the update's first stage it fails with 309 errors (an
       integrator of 2,988 after a restart where the model keeps 2,999).
   * - ``make unit-fe-corr``
     - ``irx_top`` on the ``pullin_early`` case, whose eighth update slips.
       ``FE_CORR`` is read after an enable with no mark, a core reset (with
       receive disabled and in mid-traffic), an ADC reset and ``hresetn``
       alone, and each read must match one report of the core in both
       halves.
     - pass. On the RTL before the enable was reported and the copy cleared
       with the core, it fails with 8 errors in the enable, core reset and
       ``hresetn`` checks (``FE_CORR`` 0x0001f703 after an enable, where
       0x0000f703 is expected). The ADC reset check fails when ``start`` is
       taken off the correction event.
   * - ``make unit-enable-mark``
     - ``irx_top`` in 300 random rounds of a disable near a mark: receive
       idle with ``CTRL`` written 1 and then 0 and a mark on one of the
       next five samples, or receive waiting for a mark with ``CTRL``
       written 0 within 100 ns of one. After the gate has closed, receive
       is enabled with no mark. ``STATUS.RX_ACTIVE`` must read 0 for 3 us
       and the partitions must take no sample; an assertion fails when a
       written FIFO word waits more than 8 cycles behind the closed gate.
       Every tenth round a real mark must start the partitions.
     - pass; 140 rounds with a write near the disable, the gate closed at
       most 283 cycles after a disable. On the RTL whose write-pointer
       synchronizers ran behind the gate it fails in 31 of 300 rounds.
   * - ``make unit-fft16``
     - The 16-point engine (``fbank_fft16``) against the fixed-point
       model's engine at the filter bank's arithmetic, on 400 frames and
       their outputs written by ``tests/unit/fbank_fft16_vectors.py``. The
       first 21 frames are full scale (constants, alternations and the sign
       pattern of each bin), then come random frames, a quarter of them
       mixed with full-scale values and a quarter of small values. The
       advance is random in three cycles of four, with empty frames between
       real ones. Every output is checked once, and the engine ends empty.
       Then the engine is reset with one frame and a half inside, and must
       hold nothing after the release and give no result.
     - pass, 400 frames, 1,305 of the 12,800 output parts saturated.
       Vectors with one guard bit fewer (``FFT16_VECTORS=--guard 1``) fail
       with 632 errors, and without the extra digit bit (``--extra 0``)
       with 443. Copies of the RTL fail with 1,742 errors with the last
       digit of 30274 at 2^2 instead of 2^1, with 386 with the product of
       a negative constant taken on the negated operand, and with 2,428
       with the output's rounding bias halved, and a copy whose
       ``previous_valid`` is not reset holds data after the reset.
   * - ``make unit-transform``
     - The transform side against subbands from the fixed-point model's
       twiddle multiplier and engine at the filter bank's arithmetic,
       written by ``tests/unit/fbank_transform_vectors.py``, which first
       checks its steps against the model's whole analysis of a random
       window. Twelve symbols; symbol 3 not delivered, 6 dropped by the
       drop check and 8 abandoned; ``sb_ready`` at 80% from symbol 9. Then
       ``tf_clear`` cuts symbol 9 in the cycle after the join's first read
       of a low partner word from queue entry 0, and symbol 10 follows in
       slot 0 and is checked.
     - pass; ``sb_last`` every 999 cycles, worst latency 1,182 cycles, as
       with release 1.1's arithmetic, and symbol 10 read out after the
       clear at cycle 13,230. Vectors with one guard bit fewer in the engine
       (``TRANSFORM_VECTORS=--guard 1``) fail with 720 errors. A join that
       marks a low partner word as returned from a stale return tag gives a
       wrong symbol 10 from subband 40 on.
   * - ``make unit-window``
     - Control, ingest, window and the delay-line and prototype memories on
       14 symbols with slips up and down (the window base passes every
       phase), full-scale taps and samples that saturate the fold, random
       backpressure, and a disable in a partial symbol. Every folded value
       is checked against the definition of the window and fold, with each
       product rounded by ``LANE_SHIFT`` (8) and the sum by ``FOLD_SHIFT``
       (5), parameters of the bench. ``cfg_ready`` must be high only while
       ``sts_idle`` is, and a prototype write offered in symbol 5 must wait
       for idle after the disable.
     - pass, 5,632 values checked, 63 saturated, the partial symbol
       abandoned, with four lanes and with three (``-G LANES=3``). With
       ``FOLD_SHIFT`` at 4, ``LANE_SHIFT`` at 7, or release 1.1's exact sum
       rounded by 13 (``-G LANE_SHIFT=0 -G FOLD_SHIFT=13``) it stops after
       20 errors. A control whose ``cfg_ready`` is always high fails it.
   * - ``make unit-ahb-regs``
     - The AHB-Lite register file: reads of every size, byte and halfword
       writes, ERROR responses, commits, and the reset value of ``ID`` and
       ``LOOP`` (0x0000_0602, and 0x0000_1F02 after a byte write of
       ``KI_SHIFT``).
     - pass; on release 1.0's RTL, which reset ``LOOP`` to 0x0000_0A04, it
       fails on both ``LOOP`` reads, as it should. From commit 84d77fd on,
       its model of the bridge takes the word in the cycle after the start,
       as the bridge does at the earliest, and the test passes there; the
       failing run on release 1.0's RTL was not repeated with that model.

Two of these never finished before commit 33e0c4d, when no target ran
them. The engine's bench drew its advance inside a combinational block,
which is evaluated only when its inputs change, so a draw of no advance
stopped the engine for ever; the draw is now made once a cycle. The window
bench left the control's ``restart`` input unconnected, since it predates
the new acquisition's restart; it now ties it low. The RTL did not change.

Coverage and mutants
====================

Coverage and mutants are measured by the sign-off command over all runs
of this bench, at the top and at the partition level, where ``u_fbank0`` is
the design under test. No code is excluded from coverage. Release 2.0's
figures come from ``signoff run signoff/irx_top.toml --only
coverage,mutants`` and the same for ``signoff/irx_fbank.toml``, run on
commit c1a2199 at the default draw. That commit holds release 2.0's RTL and
the locked bench, which no later commit changes. Release 1.1's figures are
those of the ECO top's sign-off in r13 and of the partition's checks after
release 1.0, on the same bench. CI's mutant check on commit 9c55563, which
holds release 1.1's RTL with ECO 1 in the sources, gave the same figures and
the same survivors, and its draw is the one compared below.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Lines
     - Branches
     - Mutants caught, all modules
     - Mutants caught, control
   * - ``irx_top``
     - 2.0
     - 99.09 %
     - 98.74 %
     - 27 of 30
     - 16 of 20
   * - ``irx_top``
     - 1.1
     - 98.74 %
     - 98.44 %
     - 28 of 30
     - 17 of 20
   * - ``irx_fbank``
     - 2.0
     - 99.63 %
     - 99.12 %
     - 29 of 30
     - 15 of 20
   * - ``irx_fbank``
     - 1.1
     - 99.14 %
     - 98.72 %
     - 29 of 30
     - 16 of 20
   * - limit
     -
     - 90 %
     - 90 %
     - 26 of 30
     - 14 of 20

Both levels pass, but release 2.0 catches one mutant fewer than release 1.1
in three of the four counts. The unit tests run outside the sign-off
command and do not count in these figures, so the tests added below leave
them as they are. On release 1.1 the partition's eleven runs took 28.6 s
together.

The code left uncovered needs values or timing that the bench cannot give
with the model's cases:

* saturation in the pass-2 negation, the negative limit of the fold sums,
  the combiner and the timing loop, since no case comes near full scale
  there, the loop's 24-bit integrator would need hundreds of symbols of the
  cases' timing errors, and its step limit of 1.5 samples lies beyond any
  timing error that the pilots give;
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

Mutant survivors
----------------

The draw follows each expression's text. Release 2.0 therefore draws new
mutants where its lines changed, and a few others where those changes moved
the draw. At the top, five of the 30 mutants over all modules and two of the
20 in control logic are new, and at the partition two of each. Two of the new
ones survive, and one mutant of both draws is no longer caught. Each accounts
for one of the lower counts:

* top 23 (all modules) replaces release 1.1's bit 5 of a window lane's exact
  product, which every folded value used. It now sits below the lane's
  rounding, where it changes nothing.
* top 109 (control) is newly drawn on a line that did not change.
* partition 95 (control) was drawn in release 1.1 too and caught by
  ``stall_out``. The buffer control's return tag now follows the join's
  reads alone and holds through a clear, where release 1.1's also followed
  the passes' reads, which made a stray flag show at once.

The three mutants of release 1.0's draw that led to the bench's latest cases
(see Results) are drawn again and caught: top 5 by ``pullin``, top 11 by
``stall_out`` and top 107 (109 in release 1.1) by ``toggle``.

We applied each survivor by hand to a copy of the RTL, to the whole module
rather than the one instance, and ran the unit tests of the engine, the
transform side, the window side and the sample FIFO on it. Where a survivor
can change what a block does, the unit test of that block now checks it and
fails on the copy. The others change no output under any input that the
function allows, or change only a cycle that the specification leaves free.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Release 1.1
     - Why the bench misses it, and the unit test that catches it
   * - top 1
     - pass read queue of ``u_fbank3`` counts one read more in flight when
       an even number is in flight
     - survived (top 1)
     - Timing only. A read that would fill the sixth word of the queue
       waits while an even number of reads is in flight, so under
       contention a pass ends a cycle later. Every value and its order stay
       the same. In ``make unit-transform`` the passes of symbol 10, read
       out at 80% ready, end at cycle 11,210 instead of 11,209, and its
       readout starts and ends a cycle later. The bench's stalls use margins
       of tens of cycles, and the specification fixes the rate and the
       latency bound, not the cycle, so no test pins it.
   * - top 23
     - bit 2 of the exact product of lane 3 of ``u_fbank3``'s window forced
       to 1 ahead of the rounding
     - not drawn (the line is new)
     - Changes no output. The rounding adds 2^7 and drops bits 0 to 7, and
       the constant has no bit below 7, so no carry leaves bits 0 to 6 and
       the product depends on bits 7 to 27 alone. A SAT proof of the two
       rounding expressions over every 28-bit value holds, and fails, as it
       should, with bit 7 forced instead. The sign-off's proof on the whole
       top did not finish in its minute.
   * - top 24
     - first stage of the core reset synchronizer not reset
     - survived (top 23)
     - The core domain leaves reset one ``clk_core`` cycle early, so the
       synchronizer has one stage, and the only change at the ports is
       ``STATUS`` reading ``CORE_READY`` one ``hclk`` cycle earlier after a
       release of ``rst_core_n``, which the specification bounds from above
       only. ``make unit-fifo`` now checks that each reset synchronizer's
       output falls with its pin and rises on the second clock edge after
       the release. With the first stage not reset it fails on every
       release ("reset output 1 after 1 clock edges since the release").
   * - top 91
     - multiplier angle register of ``u_fbank3`` loads a pass job's angle
       when no job enters
     - survived (top 92)
     - Changes no output. The twiddle and the multiplier stages load every
       cycle and carry that value with an invalid tag, and the held words
       and the write data load only with a valid one.
   * - top 97
     - class-4 groups of ``u_fbank0`` at an odd base also shift the short
       sample chain
     - survived (top 99)
     - Changes no output. Class-4 groups come last in a late half, and the
       prime reads ahead of the next late half's group 0 refill the whole
       chain before any chunk takes from it. ``make unit-window``, which
       reaches all four base phases and checks every folded value, passes
       with it.
   * - top 99
     - ``symbol_base`` of ``u_fbank3`` not held in the clear cycle
     - survived (top 101)
     - Changes no output. ``smp_ready`` is low in every clear cycle, since
       both are registered from the same state, and a clear follows either
       a restart, which lowers ``smp_ready``, or a rising enable in an idle
       or draining state. No sample is accepted, so the register keeps its
       value anyway.
   * - top 109
     - odd delay-line memory of ``u_fbank1`` read by every prime read,
       also at base phase 1
     - not drawn
     - Changes no output. No stage uses the odd memory's output after a
       read that did not enable it. A prime read at phase 1 takes its
       leftover sample from the even word, and every other read enables the
       odd memory anyway. Only the memory's enable and address change. The
       sign-off sets such reads aside by rule, but its analysis did not
       finish on the top.
   * - fbank 13
     - an abandon of either slot also clears ``filling`` of slot 1
     - survived (fbank 13)
     - Changes no output. The abandon comes after the dropped symbol's
       whole early half, which the join takes behind the late half of the
       symbol before. That symbol's join is then done, so its ``filling``
       bit is already 0. ``make unit-transform``, which abandons symbol 8,
       passes with it.
   * - fbank 95
     - the join marks an entry's low partner word as returned whenever the
       last return tag names it
     - caught by ``stall_out``
     - Shows only when a clear comes in the cycle after a join's read of a
       low partner word. That read never returns, its tag stays in the
       buffer control, and the first late group of the next symbol in the
       same entry is joined with a stale partner word. The bench's restarts
       never meet that cycle. ``make unit-transform`` now clears the
       transform side in that cycle and reads out one more symbol, which
       with the mutant is wrong from subband 40 on (0x2376 for 0x2471).
   * - fbank 96
     - ``u_fbank0`` always ready for a prototype word
     - survived (fbank 96)
     - Shows at the partition's port only. The top waits until all four
       partitions are ready, and its registers refuse ``PROTO_HI`` while
       ``RX_EN`` or ``RX_ACTIVE`` is set, so a write reaches a busy
       partition only when a first symbol start came within the status
       synchronizer's delay before it. That symbol is never delivered, and
       the memory ends with the same word. ``make unit-window`` now checks
       that ``cfg_ready`` is high only while ``sts_idle`` is, and offers a
       prototype write in symbol 5 that must wait for idle. With the mutant
       it fails ("cfg_ready high while the partition is not idle").
   * - fbank 102
     - engine's ``previous_valid`` not reset
     - survived (fbank 102)
     - No port changes. After a core reset that cut a frame the engine
       reports data held, but its first advance, at phase 0, overwrites the
       flag before any stage reads it, so no result leaves. The pass only
       runs one empty frame of 16 cycles after the release, and the clear at
       the next enable resets the flag anyway. ``make unit-fft16`` now
       resets the engine with one frame and a half inside and checks that it
       holds nothing after the release and gives no result. With the mutant
       it fails ("engine holding data after reset").
   * - fbank 109
     - join queue head not cleared
     - survived (fbank 110)
     - Changes no output. The queue's tail follows from its head and the
       two entries are alike, so an empty queue works from either head.
       ``make unit-transform``'s clear in mid-join passes with it.
   * - fbank 110
     - join queue head not reset
     - survived (fbank 111)
     - Changes no output, as for fbank 109, since a reset empties the
       queue.

Two survivors also fail ``make unit-transform``, but only because the
simulator runs it in four states. The register that is not reset starts
unknown there. The join's head (fbank 110) never becomes known, and the
engine's flag (fbank 102) keeps ``holding`` unknown, so the passes never
start. Simulated in two states, with the join or the engine started from
0, from 1 or from random values, the test passes, so these failures show the
unknown start value and not a wrong result.

Sample FIFO unit test
=====================

``make unit-fifo`` runs ``tests/unit/top_sample_fifo_tb.sv`` on one sample
FIFO with its clear handshake, the two reset synchronizers and a model of the
root clock gate, which closes now and then. It first stops the reader with
the FIFO empty and counts the writes that go in before one is lost, which
must be ``FIFO_DEPTH`` + 1, the words and the head register. The writer and
the reader then run at random rates, first with the reader faster and then
slower than the writer, so that writes are lost to a full FIFO. Then 400 resets follow at random
phases and lengths: ``rst_adc_n`` alone, ``rst_core_n`` alone, both at once,
and both overlapping. Where the input of a handshake synchronizer changed
less than 2 ns before an edge, its first stage takes the old value in half
the cases, as a flop that went metastable may resolve.

The test checks that every word is read once and in order, that nothing
written before a clear is read once the read side has cleared, that no
pointer, read flag or clear changes between the edges of its own clock
outside its own reset, that the pointers move one Gray bit at a time, and
that the handshake has finished and reading has resumed after the last
reset. It also checks that each reset synchronizer's output falls with its
pin and rises on the second edge of its clock after the release, except
where the release and an edge fall in one time step. We ran it on four
faulty copies of the 8-word RTL as well.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - as designed
     - PASS: 9 writes to fill the 8 words and the head, 22,117 words read
       in order, 6,117 lost writes flagged, 175 late first stages, 601
       reset releases on the second edge
   * - pointers one bit narrower (4 words)
     - FAIL: 4 writes go in from empty, 9 expected
   * - pointer synchronizers of two stages
     - FAIL: 1 word from before a clear read after it
   * - requests that fall without waiting for the acknowledge
     - FAIL: 1,589 words read out of order or from before a clear
   * - first stage of the reset synchronizers not reset
     - FAIL: the reset output rises after one clock edge

Reset value of LOOP
===================

``LOOP`` resets to the nominal gains 0x0000_0602 (``LOOP_RESET`` in
``tb/irx_tb.sv``). The bench writes ``LOOP`` only where a case's gains
differ from what the register holds, so the cases made at the nominal gains
run on the reset value:

- ``ahb`` reads ``LOOP`` in the first ``hclk`` cycle after ``hresetn``
  rises, from a written value of 0x0000_0305, and expects 0x0000_0602.
- The pull-in and drift cases read ``LOOP`` after reset, check it against
  the reset value, fail on any ``LOOP`` write, and match the model's
  corrections and soft values at the reset gains.
- Every other case runs as before, without the ``LOOP`` write that the
  earlier reset value needed.

``make bench`` on commit b40c09e passed both levels (17 of 17 bench items
at the top, 14 of 14 at the partition) with 983 cycles a symbol and a
latency of 1,444 cycles. The workload's power window starts at 129,067 ns,
48 ns earlier than with a ``LOOP`` write, and ends at 276,523 ns.
``make bench-runs`` passed all twelve runs with the inside checks. ``ahb``
printed ``LOOP 00000602 in the first hclk cycle after hresetn``, and every
pull-in and drift case printed ``LOOP 00000602 after reset`` and
``0 writes of LOOP``.

The timing loop reloads its gains from the register within a few
``clk_core`` cycles of a reset, long before its first update, so no bench
run can see the timing loop's own reset value. Only the register file's
reaches the ports, and the equivalence of each layout with the RTL covers
the rest. ``make unit-ahb-regs`` checks the register file's reset value
directly.

Release 1.1 made this change as ECO 1, a scripted stage on release 1.0's
routed top with the RTL, testbench and unit-test changes kept as patches
(records ``r12`` and ``r13``). Its sign-off of the ECO top in r13 ran the
bench, coverage and mutant checks on exactly the RTL and testbench that the
sources now hold. All twelve runs passed with the workload's figures
unchanged (983 cycles a symbol, latency 1,444 cycles), coverage was 98.74%
of lines and 98.44% of branches, and the mutant draw caught 28 of 30 over
all modules and 17 of 20 in control logic, with survivors 1, 23, 92, 99 and
101 as on the release bench. Gate-level and equivalence figures of r13 are
of the ECO layout, and a layout built from these sources gets its own in
the next release run.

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
on the include path. The checks inside the design add
``tb/irx_tb_probes.sv`` and its module ``irx_tb_probes`` as a second top.
It reads ``tests/cases/`` from the project's root.
After a change to the model, ``python3 model/make_cases.py --out tests/cases``
writes the cases again and ``python3 model/check_cases.py tests/cases``
replays them.
