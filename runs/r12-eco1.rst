r12: ECO 1 on the released top, and release 1.1
================================================

ECO 1 makes the nominal loop gains 0x0000_0602 the reset value of
``LOOP``, which release 1.0 reset to 0x0000_0A04. It is a functional ECO
on the routed top of release 1.0: the release's sources, constraints and
flow stay as they are, the change is a pair of patches in ``eco/eco1/``
and a scripted stage on the released routed database, and the partition is
not touched. This run rebuilt release 1.0 on a clean checkout of commit
d3ebaad with an empty build folder, applied the ECO, ran the sign-off
command at the release bars on the partition and on the ECO top together
with every own check of the ECO layout, and wrote the hand-off folder from
the ECO layout:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release
   make handoff

Release 1.0 rebuilt
-------------------

The rebuilt routed DEFs have sha256 ``3d91ec80...`` (partition) and
``2b3ec4dd...`` (top). r11 kept neither its routed DEFs nor their hashes,
so they were not compared byte for byte with this rebuild; what was
compared are the flow's final figures, which are r11's: setup +0.145 ns
and hold +0.067 ns in the partition, +0.469 ns and +0.078 ns at the top,
32,286 top cells in the flow's count. From here on these hashes stand for
release 1.0's layouts. The partition's sign-off run is that of this
rebuild; its record check compared its figures with the rows recorded
from r11 in ``runs/signoff.csv`` and passed.

The change
----------

The patched RTL changes the reset value of ``KP_SHIFT`` and ``KI_SHIFT``
in the register file and, in the timing loop, of the gain synchronizer's
two stages, the held copy of the gains and the gains in use. Synthesis of
the patched RTL and of the release RTL give the same registers, and
``scripts/eco/reset_changes.py`` lists the 20 whose reset value differs,
by name, from the two netlists:

.. code-block:: text

   u_regs.kp_shift[2:1], u_regs.ki_shift[3:2]
   u_tloop.u_gain_sync.sync_stage1[8:7], [2:1]
   u_tloop.u_gain_sync.sync_stage2[8:7], [2:1]
   u_tloop.gains_previous[8:7], [2:1]
   u_tloop.kp_shift[2:1], u_tloop.ki_shift[3:2]

The first four are in the ``hclk`` domain and the rest in ``clk_core``.
Every flop of the design resets to 0, and synthesis makes a register that
resets to 1 from a flop that stores its complement. The ECO stage
(``flow/scripts/eco_reset_values.tcl``, ``make eco1-layout``) therefore
keeps each changed flop's cell, place, clock, reset and scan enable, and
makes it store the other polarity: an inverter at D, unless the data comes
straight from another changed flop, and one at Q that takes over the
functional loads. The synchronizer's two stages, and the crossing into the
first, are flop to flop, so no logic comes between them. Scan inputs that
Q drives stay on Q. In three places repair buffers on a changed flop's
output also carried the next flop's scan input; that input moves to the
flop's Q, or to the new inverter's output where an odd number of inverters
led to it, so no chain inverts.

The stage's plan (``make eco1-plan``, the same query without a change)
gave 8 inverters at D (``sg13g2_inv_1``) and 16 at Q (``sg13g2_inv_2``),
3 scan inputs moved and 51 nets to route again. The goals of the ECO's
sign-off configuration were set from it before the first ECO run. The stage
places each inverter on the nearest free site within 40 um of its flop that
no Metal1 or Metal2 wire crosses, one site from every neighbour, routes the
51 nets with every other net held as special wiring, checks antennas and
writes the variant ``eco1`` of the flow. It took about a minute and
reported 0 DRC and 0 antenna violations. Every run of it on this record's
builds gave the same DEF (sha256 ``34429f8b...``). The flow's final report of the variant gave the
same slack as the release (setup +0.469 ns, hold +0.078 ns), 32,310 cells
and 482,714 um2 in its own count.

The first way tried, and dropped
--------------------------------

The first version of the stage swapped each changed flop whose reset value
becomes 1 to the kit's scan flop with set (``sg13g2_sdfbbp_1``) with its
reset tied high. It changed 105 nets, and the sign-off's ``equiv`` check
failed: the resynthesized netlist stores ten of those registers as their
complement, so the proof saw ten registers of the other polarity, and from
them 57 registers' next states and ``hrdata[2]`` and ``hrdata[11]`` differ.
That way also moved the clock and reset pins of every swapped flop. In
that version, and in a first version of the inverter stage that placed by
the detailed placer and routed with the other nets free, the router also
moved seven or eight neighbouring nets, one of them a clock leaf
(``clknet_leaf_74__00342_``). The search for clear sites and the held nets
stopped that; the ``frozen`` check below finds no other net changed.

The sign-off's RTL check, and the first release run
----------------------------------------------------

The first release run of this record, on commit a5146ff, met two faults,
and was stopped during the ECO top's sign-off once both were understood.

A whole sign-off run of the ECO top on the same layout, beside it in the
working build, failed the ``rtl`` check alone (``SIGNOFF FAIL irx_top_eco1
(not signed off): 31 passed; failed: rtl``): 32 of 78 outputs and 1,186 of 1,989 registers' next
states differed from the patched RTL, and 1,374 registers on each side had
no partner, all of them in arrays that the ECO does not touch (the
combiner's pipeline, the weight registers, the sample FIFOs'
synchronizers), and every difference came through them. Runs of that check
alone (``signoff run ... --only rtl``) on the same build then gave:

.. list-table::
   :header-rows: 1

   * - Layout, RTL, draw
     - Result
   * - release top, release RTL, default draw
     - pass, 7 of 7 items (432 of 11,419 points on random cycles)
   * - release top, a copy of the release RTL under ``build/``
     - pass, 7 of 7 items
   * - ECO top, release RTL, default draw
     - fail, the same 1,374 registers without a partner
   * - ECO top, patched RTL, default draw
     - fail, as in the whole run
   * - ECO top with its output nets' register names moved to the Q
       inverters (a trial stage), patched RTL, default draw
     - fail, the same
   * - the ECO top, and the trial, each with the 20 changed flops named as
       in the patched netlist (scratch copies of the DEF)
     - fail, the same
   * - ECO top, patched RTL, ``--seed 7``
     - pass, 7 of 7 items (435 of 11,436 points on random cycles)

The check pairs registers whose names differ between the RTL and the
netlist by its random draw, and at the default draw it pairs none of those
arrays on the ECO layout. The same layout passes against the same RTL at
another draw, the sign-off's ``equiv`` check proves it equal register by
register to the patched RTL's netlist, and ``make eq-eco1`` proves it
against the patched RTL. The item is therefore listed as a ``tool:`` row in
``signoff/pending`` (``irx_top_eco1:rtl``), with ``make eq-eco1`` as the
check that stands in, and the ECO stage is the one planned, without the
trial's renames (which also added four nets to ``nets_rerouted``, 55
against the goal of 51). The release run does not take ``--seed``, since
that also draws other mutants.

The same run also lost its own ``eq-eco1`` step: the ECO top's sign-off
run and ``eq-eco1``, which run side by side, both checked the patches'
input stamp and one removed the other's temporary file. Each check now
writes a file of its own.

Frozen figures against the ECO's goals
--------------------------------------

From the ``frozen`` and ``goals`` checks of the ECO top's sign-off run,
which compare the ECO layout with the release's routed top:

From the ``frozen`` and ``goals`` checks of the ECO top's sign-off run in
the release run, which compare the ECO layout with the release's routed
top. The ports, pin shapes and order, outline, clock tree and placement
each showed 0 changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
     - Reason of the goal
   * - ``cells_added``
     - at most 24
     - 24
     - 8 inverters at D and 16 at Q
   * - ``cells_removed``
     - 0
     - 0
     - no cell leaves
   * - ``cells_resized``
     - 0
     - 0
     - no cell takes another master
   * - ``cells_moved``
     - 0
     - 0
     - every start cell keeps its place
   * - ``nets_rerouted``
     - at most 51
     - 51
     - 8 data and 16 output nets whose pins change, 3 repair-buffer nets
       that hand a scan input back, and the 24 new inverters' nets

Timing before and after
-----------------------

Sign-off timing of the top alone (the partition by its Liberty views), the
worst slack in ns over each mode and corner. Before is the release's routed
top, after the ECO top, each timed by ``signoff run --only slack`` in the
working build, whose routed DEFs are those of the release run
(``build/signoff/irx_top-v10-slack`` and
``build/signoff/irx_top_eco1-slack``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow 1.08 V 125 C
     - +0.462
     - +0.462
     - +0.284
     - +0.284
   * - func, typical 1.20 V 25 C
     - +2.365
     - +2.365
     - +0.153
     - +0.153
   * - func, fast 1.32 V -40 C
     - +3.093
     - +3.093
     - +0.059
     - +0.059
   * - shift, slow
     - +3.240
     - +3.240
     - +0.154 (removal)
     - +0.155 (removal)
   * - shift, typical
     - +5.321
     - +5.321
     - +0.093 (removal)
     - +0.093 (removal)
   * - shift, fast
     - +6.486
     - +6.486
     - +0.043 (removal)
     - +0.043 (removal)

The columns are the sign-off's figures ``setup_slack_MODE_CORNER_ns``
and ``hold_slack_MODE_CORNER_ns``, each the worst over its kind of check
(setup with recovery and output setup, hold with removal and output hold).
No worst path runs through a changed flop or a new inverter: the worst
setup path is a weight memory's read into the combiner
(``u_comb.g_wmem[1]`` ``A_DOUT[14]`` to ``u_comb.weight1[1][0][14]``), the
worst functional hold a weight memory's address at the fast corner, and
the worst in shift the removal at the core reset synchronizer. The ECO
moved the worst removal by 0.02 ps and output hold slacks by up to 1.4 ps.

Flat timing of both levels together, from the two sign-off runs'
netlists and parasitics (``make flat-timing-eco1``), before (r11) and
after:

.. code-block:: text

   r11 (release top)
   mode   corner               setup     hold recovery  removal
   func   slow_1p08V_125C      0.144    0.198    1.107    0.351
   func   fast_1p32V_m40C      3.076    0.013    3.846    0.109
   shift  slow_1p08V_125C      1.839    0.198   21.785    0.068
   shift  fast_1p32V_m40C      6.099    0.013   26.009    0.038

   r12 (ECO top)
   mode   corner               setup     hold recovery  removal
   func   slow_1p08V_125C      0.144    0.198    1.107    0.352
   func   fast_1p32V_m40C      3.076    0.013    3.846    0.109
   shift  slow_1p08V_125C      1.839    0.198   21.784    0.068
   shift  fast_1p32V_m40C      6.099    0.013   26.009    0.038

The worst flat paths are the partition's own, as in r11, and they did not
move.

Steps and verdicts
------------------

The step summary of ``make signoff`` (``build/signoff-logs/summary.txt``):

.. code-block:: text

   commit d3ebaad, sign-off arguments '--release'
   PASS layout
   PASS views-fbank
   PASS views-top
   PASS eco1-layout
   PASS eco1-views
   PASS eco1-design
   PASS rules-routed-fbank
   PASS floorplan-routed-fbank
   PASS eq-fbank
   PASS scan-fbank
   PASS xstate-rtl
   PASS xstate-synth
   PASS rules-eco1
   PASS floorplan-eco1
   PASS scan-eco1
   PASS signoff-fbank
   PASS eq-eco1
   PASS xstate-eco1
   PASS idle-power-eco1
   FAIL signoff-eco1 (build/signoff-logs/signoff-eco1.log)
   PASS flat-timing-eco1
   PASS flat-clocks-eco1
   PASS ir-levels-eco1

The rebuilt routed DEFs were those named above (partition ``3d91ec80...``,
release top ``2b3ec4dd...``, ECO top ``34429f8b...``). Every own check of
the ECO layout passed: the rules (trunks, padding, reserved tracks 0, 0,
0), the floorplan, the scan shift through all 26 chains with the same
members as the release's and the 20 changed flops on them, equivalence of
the ECO layout with the patched RTL (``make eq-eco1``), four-state outputs
after reset on the routed netlists, idle power (3.23%, 4.328 of 134.075 mW,
limit 15%), flat timing in both modes, the clock arrivals across the
levels, and the drop of both levels added (1.404% VDD and 1.355% VSS,
limit 3%). The drop check read the ECO top's run although its verdict is
FAIL, and says so (``ir: irx_top: FAIL run``).

The verdict lines of the two sign-off runs:

.. code-block:: text

   SIGNOFF PASS irx_fbank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL irx_top_eco1 (not signed off): 31 passed; failed: rtl; not applicable: rebuilt, faults

The ECO top's one failure is the ``rtl`` check, whose two failing items
the run marks ``[open: tool: ...]`` from the row in ``signoff/pending``. At
the release bars an open item fails, so the ECO top is not signed off by
the sign-off command. (At the normal bars the command's help gives an
all-open failure the verdict SIGNOFF OPEN; no such run was made here.) Every other check of the ECO top passed, ``frozen``, ``goals``
and ``levels`` (the partition's whole run of this build) among them, and
``record`` found every figure within 2% of ``runs/signoff.csv``.

``make signoff`` took 96 minutes on eight threads a sign-off run, the
first 22 of them beside a CI run on the same machine.

Function on the patched sources
-------------------------------

The ECO top's sign-off run takes the patched RTL and testbench
(``build/eco1/src``, made by ``make eco1-src``) through its own design
description (``build/eco1/design.json``):

- ``bench``: all twelve runs pass on the patched RTL, with the workload's
  figures unchanged (983 cycles a symbol, latency 1,444 cycles).
- ``coverage``: 98.74% of lines and 98.44% of branches (the bar is 90%),
  as on the release bench.
- ``mutants``: 28 of 30 caught over all modules and 17 of 20 in control
  logic (bars 85% and 70%). The survivors are 1, 23, 92, 99 and 101, the
  same draw as the release bench's after its three added cases; their
  reasons stand in ``doc/verification.rst``.
- ``gatesim``: all twelve runs pass on the patched RTL's netlist and on the
  ECO layout's, from three random starts and from all ones.
- ``equiv``: the ECO layout equals the patched RTL's netlist, register by
  register, with each register's clock, edge, reset and set.
- ``rtl``: open, as above (``tool:`` row); ``make eq-eco1`` passed.

Views that changed
------------------

``make handoff`` wrote the hand-off folder from the ECO layout and read
every view back, in five minutes. Against the same folder written from the
release's routed top in the working build, whose routed DEFs are the same
(``make handoff`` with the release layout, views and rules report named on
the command line), the partition's netlist and
parasitics are the same files, and so is the top's abstract. The top's
GDS, netlist (24 more instances), parasitics, the three Liberty views (the
slews and delays of the arcs whose paths the ECO touched) and the rules
report (its first line names the ECO DEF) changed. The two SDC files
changed only in the register clock pin that the port delays name as their
reference: the pin nearest the mean clock arrival is another one on the
ECO layout.

.. code-block:: text

   read-back: irx_top.gds holds irx_top, 4418.88 x 2207.52 um, with 4 irx_fbank and 19 memories, 425 cells
   read-back: irx_top.lef holds irx_top, 4418.88 x 2207.52 um, 244 signal pins, 2 supply pins, 1314 Metal5 obstructions
   read-back: irx_top_slow.lib holds irx_top with 258 pins and 486 timing arc sets
   read-back: irx_top_typ.lib holds irx_top with 258 pins and 486 timing arc sets
   read-back: irx_top_fast.lib holds irx_top with 258 pins and 486 timing arc sets
   read-back: irx_top linked, 244 ports, 171955 instances with the partitions
   read-back: 172918 nets, parasitics missing on 0 drivers (192 more drive no load)
   read-back: irx_top.func.sdc read, 3 clocks
   read-back: worst setup slack 0.146 ns, worst hold slack 0.215 ns (one corner, slow)
   read-back: irx_top linked, 244 ports, 171955 instances with the partitions
   read-back: 172918 nets, parasitics missing on 0 drivers (192 more drive no load)
   read-back: irx_top.shift.sdc read, 3 clocks
   read-back: worst setup slack 2.525 ns, worst hold slack 0.055 ns (one corner, slow)

Not run
-------

The kit's extra DRC rules (left out at the release bars above 10,000
cells), the density check, and the three-lane runs (``make bench-lanes3``,
a listed miss, record ``r09``). The release 1.0 top's own sign-off is not
in ``make signoff`` any more. The ECO top's figures in ``runs/signoff.csv``
come from ``--record`` runs on the same layout in the working build (all
but power, then power once the partition's run had finished), since the
sign-off command does not take ``--record`` with ``--release``. The register file's unit test
(``tests/unit/top_ahb_regs_tb.sv``) still expects the release's 0x0A04 and
is not run on the patched sources; no make target runs it.
