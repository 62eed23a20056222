r13: the ECO top's RTL check with its retimed registers, the unit tests in make, and release 1.1
===================================================================================================

Release 1.1 in r12 (commit d3ebaad) signed off the partition, but the ECO
top ``irx_top_eco1`` failed the sign-off command's ``rtl`` check at the
default draw, which stood as a ``tool:`` row in ``signoff/pending``. This
record gives the sign-off configuration's own setting for the case, the
check before and after it, the unit tests that no target ran, and the
release run on the new release commit 178bc70. Nothing in the layout
changed: the ECO stage, the RTL and the patches are those of r12.

The RTL check before
--------------------

The check compares the final netlist with the RTL register by register,
from matching start states. On the ECO layout at the default draw (r12,
and again in the working build at the start of this record) it failed:

.. code-block:: text

   outputs    32 of 78 outputs differ from the RTL: hrdata[0], hrdata[1], ...
   registers  1186 of 1989 registers' next states differ from the RTL
   note: 1374 registers of the RTL have no partner: u_fifo0.u_wr_ptr_sync.sync_stage[10], u_comb.product2[2][127], ...
   note: every difference comes through those registers: ... if synthesis moved or recoded them,
         keep their names or list them in [[retimed]] (signoff help logic)

``points.txt`` of that run holds 2,748 lines of registers without a
partner (1,374 on each side, all in arrays: the combiner's ``product2``,
``group3``, ``weight1``, ``value1`` and ``window``, the register file's
``weight_data``, and the sample FIFOs' pointer synchronizers), 32 outputs
and 1,186 next states; none of the 20 registers that ECO 1 changed is in
it. In the passing runs of r12 (release top, and the ECO top at
``--seed 7``) the same arrays are paired and 3,363 and 3,368 registers'
next states are compared, against 1,989 here. The one difference between
the ECO top and release 1.0's top, which passes this check, is the 20
registers whose flops now store the complement of the RTL register under
the same names.

The entry
---------

``signoff help logic`` (section equiv, rtl) gives ``[[retimed]]`` for RTL
registers that a later step changed: they are listed, and what they feed
rests on the check's random runs. The entry lists the 20 registers alone,
by bit, in ``signoff/irx_top_eco1.toml`` only (commit 6d8aa96); the release
top's configuration and the locked limits are unchanged:

.. code-block:: toml

   [[retimed]]
   registers = [
     "u_regs.ki_shift[2]", "u_regs.ki_shift[3]",
     "u_regs.kp_shift[1]", "u_regs.kp_shift[2]",
     "u_tloop.u_gain_sync.sync_stage1[1]", "u_tloop.u_gain_sync.sync_stage1[2]",
     "u_tloop.u_gain_sync.sync_stage1[7]", "u_tloop.u_gain_sync.sync_stage1[8]",
     "u_tloop.u_gain_sync.sync_stage2[1]", "u_tloop.u_gain_sync.sync_stage2[2]",
     "u_tloop.u_gain_sync.sync_stage2[7]", "u_tloop.u_gain_sync.sync_stage2[8]",
     "u_tloop.gains_previous[1]", "u_tloop.gains_previous[2]",
     "u_tloop.gains_previous[7]", "u_tloop.gains_previous[8]",
     "u_tloop.ki_shift[2]", "u_tloop.ki_shift[3]",
     "u_tloop.kp_shift[1]", "u_tloop.kp_shift[2]",
   ]
   reason = "ECO 1 inverts the stored polarity of these twenty flops to change their reset values (LOOP resets to 0x0000_0602); make eq-eco1 proves the ECO layout against the patched RTL"

The untouched arrays are not listed, since the run below needed only the
20.

The RTL check after
-------------------

``signoff run signoff/irx_top_eco1.toml --only rtl -j 4`` with its own
``--out``, at the default draw, in the working build on the same layout
(DEF ``34429f8b...``):

.. list-table::
   :header-rows: 1

   * - Item
     - Before (r12, default draw)
     - After (entry, default draw)
   * - ports
     - pass
     - pass
   * - outputs
     - fail, 32 of 78 differ
     - pass, 78 of 78 proved
   * - registers (next state)
     - fail, 1,186 of 1,989 differ
     - pass, 2,931 of 3,368 proved, the rest on random cycles
   * - clocks
     - pass, 1,988 of 1,988
     - pass, 3,366 of 3,366
   * - resets
     - pass, 1,988 of 1,988
     - pass, 3,366 of 3,366
   * - macros
     - pass, 1,256 of 1,256
     - pass, 1,256 of 1,256
   * - random
     - not reached
     - pass, 0 differences in 64 random runs of 20,000 cycles
   * - points on random cycles
     - -
     - 437 of 11,434 compare points

The check passed 7 of 7 items in 656 s, and noted that nothing failed
under the pending row, which then left ``signoff/pending`` (commit
6d8aa96). A run with the entry at ``--seed 3`` also passed 7 of 7 items
(437 of 11,442 points on random cycles). Two draws do not show that the
pairing holds at every draw; the release run below uses the default one.

Unit tests that no target ran
-----------------------------

``tests/unit/`` held four benches that no make target ran. Each now has a
target beside ``unit-combiner`` and ``make unit-blocks`` runs the four in
turn; ``make ci`` runs them (commit 33e0c4d). Run on the release sources
as they are:

.. list-table::
   :header-rows: 1

   * - Target
     - First run
     - Result
     - On a bad input (one-off runs on 178bc70)
   * - ``make unit-fft16``
     - never finished
     - pass, 400 frames
     - fails with 901 errors with one twiddle constant of the engine
       changed (30274 to 30275)
   * - ``make unit-transform``
     - pass
     - pass
     - fails with one subband value of the vectors changed
   * - ``make unit-window``
     - never finished
     - pass, 5,632 values checked, 63 saturated
     - fails (more than 20 errors) with the accumulator's rounding
       constant halved
   * - ``make unit-ahb-regs``
     - pass, expecting 0x0000_0A04
     - pass
     - fails on both ``LOOP`` reads on ECO 1's patched RTL

Both first failures were faults of the tests, which are fixed; the RTL did
not change. The engine's bench drew its advance inside a combinational
block, which is evaluated only when its inputs change: after the reset a
draw of no advance was never made again, and the engine waited for ever
(the same stop in a second simulator showed it was the bench). The
window's bench left the control's ``restart`` input unconnected, since it
predates the new acquisition's restart; ``smp_ready`` then stayed low after
the second sample. It now ties ``restart`` low.

``make eco1-check`` now also runs the register file's test on ECO 1's
patched copy (``make eco1-unit-ahb-regs``). ``eco/eco1/unit.patch`` makes
it expect 0x0000_0602 after reset and 0x0000_1F02 after a byte write of
``KI_SHIFT`` (the second read keeps the reset ``KP_SHIFT``, which release
1.0's test had as 4). The patched test passes on the patched RTL and fails
on the release RTL (commit 178bc70).

The design review named ``model/check_drift.py --bad pilot-detector`` as
the test of DR-27, which no target ran. ``make model-drift-bad`` runs the
drift check on both of its bad inputs and passes only if each fails
(pilot-only detector: 7 problems; reversed slip: 4); ``make ci`` runs it.
The review's rows now name only what a target runs and say where nothing
does (commit c51f448).

Release run
-----------

On a clean clone of commit 178bc70 with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release
   make handoff

``make signoff`` passed every step in 86 minutes, its first 19 beside a CI
run on the same machine; ``make handoff`` wrote the hand-off folder from
the ECO layout and read each view back in five minutes, with the same
read-back lines as r12:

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
   read-back: irx_top.shift.sdc read, 3 clocks
   read-back: worst setup slack 2.525 ns, worst hold slack 0.055 ns (one corner, slow)

The second link of the netlists, for the shift mode, printed the same two
lines as the first and is left out above.

.. code-block:: text

   commit 178bc70, sign-off arguments '--release'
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
   PASS signoff-eco1
   PASS flat-timing-eco1
   PASS flat-clocks-eco1
   PASS ir-levels-eco1

The rebuilt routed DEFs have the hashes recorded in r12, compared in full
here:

.. code-block:: text

   3d91ec8066944cecfd1290940e3826bafaa4e55c0fc8ca9d37a71de9a5acea69  build/flow/fbank/final.def
   2b3ec4dd68ae24159edccfd992101a12bf33751534a8a62e4e7aeb08bf7dfec2  build/flow/top/final.def
   34429f8b8d8cbb9d693c4a21b9031da4e20e369ea97578a9bde6f437355c5bcd  build/flow/top_eco1/final.def

r12 recorded the first eight hexadecimal digits of each, and these match.
The working build's DEFs, built from the same sources before this record
and kept on this machine, have the same three full hashes. r12's own
release build was not kept, so its DEFs were compared with these through
the recorded digits alone.

The verdict lines:

.. code-block:: text

   SIGNOFF PASS irx_fbank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS irx_top_eco1: 32 passed; not applicable: rebuilt, faults

The ECO top's ``rtl`` check passed 7 of 7 items, with 437 of 11,434
compare points on random cycles, as in the working build. Its other
figures are r12's: frozen ``cells_added`` 24 (goal at most 24),
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 51 (at most 51), and 0 changes in ports, pins, pin order,
outline, clock tree and placement; worst sign-off slack +0.462 ns setup
and +0.043 ns hold at the top, +0.144 ns and +0.013 ns in the partition;
coverage 98.74% of lines and 98.44% of branches; mutants 28 of 30 and 17
of 20 caught (survivors 1, 23, 92, 99 and 101); ``record`` 19 of 19 items
within its tolerance of ``runs/signoff.csv``. The own checks gave r12's
figures: flat timing +0.144 ns setup and +0.013 ns hold in functional mode;
idle power 3.23% (4.328 of 134.075 mW, limit 15%); the drop of both levels
added 1.404% VDD and 1.355% VSS (limit 3%), now read from two passing runs.

CI
--

``.ci/run`` on a clean clone of 178bc70 under ``env -i`` with an empty
HOME passed in 1,115 s (19 minutes), beside the release run, and on
commit cdb5761 (documents and a comment after the release commit) in
1,158 s on a quiet machine. It ran the
four new unit targets, ``make model-drift-bad`` and the patched register
file test.

Not run
-------

The kit's extra DRC rules (left out at the release bars above 10,000
cells), the density check, and the three-lane runs (``make bench-lanes3``,
a listed miss, record ``r09``). The ``rtl`` check with the entry ran at
two draws only (the default and ``--seed 3``). The release top's own
sign-off is not in ``make signoff``. ``runs/signoff.csv`` was not written
again: the ECO top's figures are r12's.
