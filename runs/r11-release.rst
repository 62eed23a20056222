r11: both levels signed off in one clean build
==============================================

This run rebuilt both levels from the RTL on a clean checkout of commit
677aa4d with an empty build folder, then ran the sign-off command at both
levels at the release bars together with every own check of the project,
and wrote the hand-off folder:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release
   make handoff

It is the first layout with the fixes of design review DR-16 to DR-27 (a
new acquisition on a running receiver, ``STATUS.RX_ACTIVE`` after a core
reset, the timing loop on the combined low band with one whole-sample
step), with ``scan_en`` timed in shift, and under the locked outline goals.
Before it, both levels had passed whole sign-off runs only separately, on
different commits and on the earlier RTL (``r08``), and the last layout
(``r10``) had been checked for timing only.

The step summary of ``make signoff`` (``build/signoff-logs/summary.txt``):

.. code-block:: text

   commit 677aa4d, sign-off arguments '--release'
   PASS layout
   PASS views-fbank
   PASS views-top
   PASS rules-routed-fbank
   PASS floorplan-routed-fbank
   PASS eq-fbank
   PASS scan-fbank
   PASS xstate-rtl
   PASS xstate-synth
   PASS signoff-fbank
   PASS rules-routed-top
   PASS floorplan-routed-top
   PASS eq-top
   PASS scan-top
   PASS xstate-routed
   PASS signoff-top
   PASS idle-power-routed
   PASS flat-timing
   PASS flat-clocks
   PASS ir-levels

The verdict lines of the two sign-off runs:

.. code-block:: text

   SIGNOFF PASS irx_fbank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS irx_top: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` took 98 minutes: five for the layout of both levels and
their views, 42 for the partition's sign-off run and 41 for the top's, on
eight threads each and beside a CI run on the same machine for the first
25 minutes, and ten for flat timing, clock arrivals and the levels' drop. At the top, ``goals`` passed on the die area
(9,754,766 um2 against 9,760,000) and ``levels`` found the partition's
whole run passed; the partition passed its goal with 1,873,731 um2
against 1,875,000. As a release above 10,000 cells, both runs left out the
kit's extra DRC rules.

Figures
-------

Slack is in ns, setup at the slow corner and hold at the fast corner. The
flow's figures are those of its own report after detailed routing; the
sign-off's are the worst of its timing check over both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - r11
   * - partition, flow after detailed route: setup / hold
     - +0.465 / +0.049 (r04)
     - +0.145 / +0.067
   * - top, flow after detailed route: setup / hold
     - +0.354 / +0.046 (r10)
     - +0.469 / +0.078
   * - partition, sign-off: setup / hold
     - +0.268 / +0.064 (r08)
     - +0.144 / +0.013
   * - top, sign-off: setup / hold
     - +0.544 / +0.062 (r08), +0.316 / +0.023 (r10)
     - +0.462 / +0.043
   * - flat timing, functional: setup / hold
     - +0.268 / +0.010 (r10)
     - +0.144 / +0.013
   * - ``scan_en`` at the top: setup slow / hold fast
     - not timed (r08), +15.99 / +0.32 (r10)
     - +18.01 / +0.11
   * - ``scan_en`` in the partition: setup slow / hold fast
     - not timed (r08), +26.21 / +0.19 (r10)
     - +26.38 / +0.18
   * - cells at synthesis, partition / top
     - 29,118 / 26,499 (r08)
     - 28,929 / 27,765
   * - placed cells, partition / top (sign-off)
     - 35,085 / 31,908 (r08)
     - 34,769 / 32,832
   * - standard-cell area, partition / top (um2)
     - 610,134 / 467,057 (r08)
     - 606,398 / 485,526
   * - global route, tracks over the adjusted capacity, partition / top
     - -
     - 15 / 65, all on edges with free tracks
   * - detailed route DRC, partition / top
     - 0 / 0
     - 0 / 0
   * - static drop, levels added, VDD / VSS
     - 1.41% / 1.36% (r08)
     - 1.40% / 1.36%
   * - idle standard-cell power against full load
     - 3.21% (r08)
     - 3.23% (4.33 of 134.1 mW)
   * - coverage at the top, lines / branches
     - 98.61% / 98.25% (r08)
     - 98.74% / 98.44%
   * - mutants caught at the top, all / control
     - 27 / 16 of 30 / 20 (r08)
     - 26 / 16 of 30 / 20
   * - bench runs in sign-off
     - 10, ``acquisition`` a listed miss (r08)
     - 12 with 19 scenarios, all pass

The partition's setup slack is lower than in r08 (0.144 against 0.268 ns).
Its worst path now runs inside the pass engine
(``u_transform.u_pass.u_engine.stage_a_index[3]`` to ``part_im_1[32]``),
and its hold of 0.013 ns at the fast corner is the write data of the
prototype memory (``u_window.u_fetch.proto_wdata[54]`` to ``A_DIN[54]``).
Both pass, and flat timing of both levels gives the same two paths as the
worst. The top's worst hold is a removal in shift mode (``rst_core_n`` to
the core reset synchronizer, 0.043 ns at the fast corner); its functional
hold is 0.059 ns.

Flat timing of both levels together passed in both modes at both corners:

.. code-block:: text

   mode   corner               setup     hold recovery  removal
   func   slow_1p08V_125C      0.144    0.198    1.107    0.351
   func   fast_1p32V_m40C      3.076    0.013    3.846    0.109
   shift  slow_1p08V_125C      1.839    0.198   21.785    0.068
   shift  fast_1p32V_m40C      6.099    0.013   26.009    0.038
   flat timing: PASS, 4 sessions

``make handoff`` then wrote the hand-off folder from these layouts and read
every view back, each in a session of its own:

.. code-block:: text

   read-back: irx_top.gds holds irx_top, 4418.88 x 2207.52 um, with 4 irx_fbank and 19 memories, 425 cells
   read-back: irx_top.lef holds irx_top, 4418.88 x 2207.52 um, 244 signal pins, 2 supply pins, 1314 Metal5 obstructions
   read-back: irx_top_slow.lib holds irx_top with 258 pins and 486 timing arc sets
   read-back: irx_top_typ.lib holds irx_top with 258 pins and 486 timing arc sets
   read-back: irx_top_fast.lib holds irx_top with 258 pins and 486 timing arc sets
   read-back: irx_top linked, 244 ports, 171931 instances with the partitions
   read-back: 172894 nets, parasitics missing on 0 drivers (192 more drive no load)
   read-back: irx_top.func.sdc read, 3 clocks
   read-back: worst setup slack 0.146 ns, worst hold slack 0.215 ns (one corner, slow)
   read-back: irx_top linked, 244 ports, 171931 instances with the partitions
   read-back: 172894 nets, parasitics missing on 0 drivers (192 more drive no load)
   read-back: irx_top.shift.sdc read, 3 clocks
   read-back: worst setup slack 2.525 ns, worst hold slack 0.054 ns (one corner, slow)

Release run
-----------

The release commit 8b916d4 differs from 677aa4d in
documents only. The same two commands on a clean checkout of it, with an
empty build folder, passed every step again (``make signoff`` in 102
minutes, ``make handoff`` in six). Both routed DEFs were identical to
those above, every figure of both sign-off reports was the same (only the
simulator's run time differed), and the flat timing, drop, idle power,
floorplan and scan reports matched apart from paths and run times. The verdict lines were
the same as above.

The top's mutant draw left survivors 5, 11 and 109, which earlier draws did
not have. The bench cases added after the release catch all three (see
the verification notes). Not run here: the kit's extra DRC rules (left out
at the release bars above 10,000 cells), the density check, and the
three-lane runs (``make bench-lanes3``, a listed miss, record ``r09``).
