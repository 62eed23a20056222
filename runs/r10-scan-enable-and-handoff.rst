r10: scan enable timed in shift, and the hand-off read back
===========================================================

Until this run ``scan_en`` was timed in no mode. The shift constraints held
it at 1 by case analysis, the functional ones at 0, and the top's flow cut
every path from it (``set_false_path``), so neither its buffer tree nor its
rise and fall between shift and capture at the scan multiplexers was
checked. The tester switches it like its other pins, and it must settle
within a 40 ns tester cycle at every scan flop.

The shift constraints of both levels now hold only ``test_mode`` and time
``scan_en`` from the tester with the 10 ns budget. At the top the pin gets
that delay against each of the three clocks, since the tester keeps no
phase between them. The first top run cut the paths from one clock's delay
to another clock's flops with false paths, and sign-off's constrained check
failed on them as crossings without a bound:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
     fail crossings/shift: clk_core to clk_adc, hclk to clk_adc: no bound on
     the paths to u_capture.sample[0][0]$_DFF_P_/SCE, ... and 994 more; ...

Bounds on those paths alone (``set_max_delay -ignore_clock_latency`` from
each other clock through the pin) then passed every timing check, but CI's
early run of the top, on the synthesized netlist where ``scan_en`` reaches
only the partitions, failed on them:

.. code-block:: text

   fail paths: 2 of 34 exceptions match no path in any mode: set_max_delay at
   constraints/irx_top.shift.sdc:77, set_max_delay at constraints/irx_top.shift.sdc:78

One bound of the shift period from the pin now covers every path from it,
with the hold checks kept against each flop's clock and cut between clocks
as for every crossing. At the flops of the delay's own clock it replaces
the setup check, which it matches but for the clock's latency. Sign-off
notes ``timed by set_max_delay alone, with no port budget: scan_en``.

In the flow, which has only the functional periods, the top bounds the pin
by 30 ns (the shift period less the budget) in place of the false path.
The timer counts the functional input delay of 4 ns on top of the bound, so
the flow keeps about 3 ns in hand. A session on an earlier routed top with
both sets of constraints showed this on one path: 18.72 ns of slack to
``u_fbank0/scan_en`` with the flow's constraints against 21.77 ns in shift
(the per-clock check of the first version), at the slow corner. The layout
tool's modes
(``set_mode``, ``define_scene -mode``) were read about but not tried: the
stock flow sets up its corners and reads one SDC at every stage, and a
second mode would have meant replacing that. The partition's flow already
times ``scan_en`` as a functional input (4.5 ns of 8.333), which is
tighter than shift, so it was left as it is.

``make layout NUM_CORES=6`` rebuilt the top from synthesis. The partition
was synthesized again because a common RTL file had joined its inputs,
gave the same netlist, and was routed again from its clock tree with the
same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10
   * - top, flow, detailed route: setup slow / hold fast
     - +0.550 / +0.070 ns
     - +0.354 / +0.046 ns
   * - top, cells after detailed route
     - 31,357
     - 31,158
   * - top, sign-off timing: setup slow / hold fast
     - +0.544 / +0.062 ns
     - +0.316 / +0.023 ns
   * - partition, sign-off timing: setup slow / hold fast
     - +0.268 / +0.064 ns
     - +0.268 / +0.064 ns
   * - ``scan_en`` at the top, setup slow / hold fast
     - not timed
     - +15.99 / +0.32 ns
   * - ``scan_en`` in the partition, setup slow / hold fast
     - not timed
     - +26.21 / +0.19 ns

The top's worst hold is now a removal path from ``hresetn`` in functional
mode at the fast corner, not a ``scan_en`` path. The worst ``scan_en``
setup path at the top ends at ``u_comb.group3[2][33]`` (23.59 ns of arrival
against 39.58 ns at the slow corner), and its worst hold at
``u_bridge.hold_data[132]`` on ``hclk``. The partitions' timing views still carry setup and hold arcs from
``scan_en`` to ``clk_core``. Sign-off's record will see more excepted
endpoints at the top (18,424 against 2,584), since the new bound covers
every scan flop in shift.

Only the sign-off command's timing checks were run on these layouts
(``--only timing``), and both passed in both modes. Flat timing of both levels
(``make flat-timing flat-clocks``, pointed at these two runs) passed in both
modes at both corners:

.. code-block:: text

   mode   corner               setup     hold recovery  removal
   func   slow_1p08V_125C      0.268    0.096    0.796    0.455
   func   fast_1p32V_m40C      3.117     0.01    3.973    0.154
   shift  slow_1p08V_125C      1.407    0.096   19.583    0.455
   shift  fast_1p32V_m40C      5.976     0.01   25.073    0.154
   flat timing: PASS, 4 sessions

Its hold of 0.010 ns at the fast corner runs from ``scan_in[23]`` to a scan
input of the combiner (``u_comb.product2[1][0][24]``), a functional-mode
path of the top that the rebuild moved, against 0.062 ns in r08. It
passes, but with little margin.

``make handoff`` then wrote the hand-off folder from these layouts and read
every view back, each in a session of its own:

.. code-block:: text

   read-back: irx_top.gds holds irx_top, 4418.88 x 2207.52 um, with 4 irx_fbank and 19 memories, 424 cells
   read-back: irx_top.lef holds irx_top, 4418.88 x 2207.52 um, 244 signal pins, 2 supply pins, 1314 Metal5 obstructions
   read-back: irx_top_slow.lib holds irx_top with 258 pins and 486 timing arc sets
   read-back: 173054 nets, parasitics missing on 0 drivers (192 more drive no load)
   read-back: irx_top.func.sdc read, 3 clocks
   read-back: worst setup slack 0.318 ns, worst hold slack 0.203 ns (one corner, slow)
   read-back: irx_top.shift.sdc read, 3 clocks
   read-back: worst setup slack 2.176 ns, worst hold slack 0.203 ns (one corner, slow)

The 192 drivers without a load are unused memory outputs in the
partitions: port A of the transform buffer (32 bits) and eight bits of each
delay-line memory. The flow's netlists leave out the antenna diodes, so the
first read of the SPEF files against them gave 3,626 warnings. The hand-off
netlists are therefore written from the routed DEFs with the diodes kept.
The read-back failed as it should on a copy of the folder with
``irx_top_fast.lib`` cut in half (``syntax error`` at line 8539) and on one
with a port name of the functional SDC misspelt (``Warning 366``).

The rules check of the routed top, which ``make handoff`` runs first,
passed (trunks 0, padding 0, reserved tracks 0). Not run on these layouts:
the rest of sign-off (DRC, LVS, antennas, grid, drop, power, crossings,
bench and the others), the partition's rules check, the project's scan,
equivalence and floorplan checks, and the idle power run.
