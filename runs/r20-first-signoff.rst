r20: release 2.0's first sign-off of both levels
================================================

A clean clone of commit ac70e2d, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record``: both levels rebuilt to GDS and views, the
sign-off command on each level with its figures recorded, and the own
checks of the routed layouts. The release bars were not used, since the
command does not take ``--record`` with ``--release``; so the partition's
run included the kit's extra DRC decks, which a release leaves out above
10,000 cells. The layouts are those of run r17 (the same settings and
thread count give the same DEFs).

Partition
---------

``SIGNOFF PASS irx_fbank: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, in 105 minutes, about 50 of them in the extra
DRC decks. Against release 1.1's release run (r13):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r13)
     - Release 2.0 (r20)
   * - cells at synthesis
     - 28,929
     - 25,540
   * - placed cells
     - 34,769
     - 30,500
   * - standard-cell area (um2)
     - 606,398
     - 545,160
   * - die (um)
     - 1,077.60 x 1,738.80
     - 1,053.60 x 1,693.44
   * - setup slack, slow (ns)
     - +0.144
     - +0.419
   * - hold slack, fast (ns)
     - +0.013
     - +0.091
   * - static IR drop
     - 0.15% VDD
     - 0.13%
   * - power at full load, typical (mW)
     - 51.2
     - 47.5
   * - lines / branches covered
     - 99.14% / 98.72%
     - 99.63% / 99.12%
   * - mutants, all / control
     - 29 / 16
     - 29 / 15

The partition's worst hold slack at the fast corner rose from 13 to 91 ps
with the same repair margin into the memories (0.15 ns). Its cause was not
analysed.

Top
---

``SIGNOFF PASS irx_top: 30 passed; not applicable: frozen, rebuilt, faults,
record``, in about 40 minutes, from the same layouts and the partition's run
beside it (its levels check read that run's PASS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r13, ECO top)
     - Release 2.0 (r20)
   * - cells at synthesis
     - 27,765
     - 25,524
   * - placed cells
     - 32,856
     - 30,269
   * - standard-cell area (um2)
     - 485,686
     - 441,658
   * - die (um)
     - 4,418.88 x 2,207.52
     - 4,322.88 x 2,162.16
   * - setup slack, slow (ns)
     - +0.462
     - +0.589
   * - hold slack, fast (ns)
     - +0.043
     - +0.078 in func, +0.009 in shift
   * - static IR drop
     - 1.25% VDD
     - 1.11%
   * - power at full load, typical (mW)
     - 240.2
     - 224.3
   * - lines / branches covered
     - 98.74% / 98.44%
     - 99.09% / 98.74%
   * - mutants, all / control
     - 28 / 17
     - 27 / 16

The top's worst hold path in shift mode keeps 9 ps at the fast corner,
against 43 ps in release 1.1. It passes, but with little room for an ECO
that lengthens the clock tree.


Own checks
----------

Every own check passed on the same layouts (``build/signoff-logs/summary.txt``
of the run):

.. code-block:: text

   PASS rules-routed-fbank      PASS rules-routed-top
   PASS floorplan-routed-fbank  PASS floorplan-routed-top
   PASS eq-fbank                PASS eq-routed-top
   PASS scan-fbank              PASS scan-routed-top
   PASS xstate-rtl              PASS xstate-synth       PASS xstate-routed
   PASS model-loss              PASS idle-power-routed
   PASS flat-timing             PASS flat-clocks        PASS ir-levels
   PASS block-area              PASS block-area-bad

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - flat timing, func slow / fast
     - setup +0.458 ns, hold +0.211 / +0.078 ns; recovery +1.054, removal
       +0.111 ns
   * - flat timing, shift slow / fast
     - setup +0.756 ns, hold +0.211 / +0.078 ns
   * - IR drop of both levels added
     - VDD 0.108% + 1.069% = 1.18%, VSS 0.125% + 1.105% = 1.23%, limit 3%
   * - idle standard-cell power
     - 3.61 mW against 121.1 mW at the workload, 2.98% (limit 15%)
   * - utilization, block
     - 4,685,687 um2 over 9,191,369 um2, 51.0% (partition 54.4% of its own
       core)
   * - scan chains
     - 894 or 895 flops a partition chain, 458 to 560 in the top; 26 chains
       shifted through
   * - block placed standard-cell area
     - 2,622,298 um2, 9.9% under release 1.1, within the release's goal of
       2,635,000; the job's 2,329,000 missed by 293,298 um2
   * - rules (trunks, padding, reserved tracks)
     - 0, 0, 0 at both levels


What failed or was not run
--------------------------

The first attempt at the layouts stopped when the disk filled during the
partition's detailed route (a simulation log of an unrelated scratch run
had grown to 51 GB). The next step rebuilt the stage from its saved inputs
and the run went on, so ``layout`` is listed as failed in the run's summary
while its outputs are complete. The top's sign-off that ``make signoff``
started was stopped and run again from the same layouts beside the
partition's, into a folder of its own, to finish within the session; the
own checks that read it were then run by hand on the same build. The
release run at the release bars, on a clean checkout of the commit that
carries these records, is the next step.
