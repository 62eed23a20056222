r21: release 2.0
================

A clean clone of commit 3b97ef8, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release``: both levels rebuilt from the RTL to GDS
and views, the sign-off command on each level at the release bars, and the
own checks of the routed layouts. ``make handoff`` then wrote the hand-off
folder from the same build and read every view back. Commit 3b97ef8 is
release 2.0. It changes nothing that the layouts are built from since run
r20 (commit ac70e2d) but the tools include's name for the synthesis log's
estimate line, and the routed DEFs of both levels have r20's hashes
(``339a5493f0f7`` partition, ``408dfc9aad41`` top, first twelve digits of
their SHA-256). The layout pictures that ``make picture`` draws from this
build are byte for byte those committed from r20 (``doc/irx_top.png``,
``doc/irx_fbank.png``).

The run took 82 minutes on 15 cores: 5 for synthesis, layout and views of
both levels, 30 for the partition's sign-off, 34 for the top's, and 8 for
flat timing, clock arrivals, the levels' drop and the block's area. The
hand-off took 5 more.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS irx_fbank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS irx_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` check passed at both levels (18 and 19 items): the figures
lie within 2% of r20's in ``runs/signoff.csv``, which this run did not
write again, since the command does not take ``--record`` with
``--release``. At the release bars the partition's run leaves out the
kit's extra DRC decks (above 10,000 cells); r20 ran them on the same
layout and passed.

The run's summary (``build/signoff-logs/summary.txt``):

.. code-block:: text

   commit 3b97ef8, sign-off arguments '--release'
   PASS layout                  PASS views-fbank            PASS views-top
   PASS rules-routed-fbank      PASS floorplan-routed-fbank PASS eq-fbank
   PASS scan-fbank              PASS xstate-rtl             PASS xstate-synth
   PASS rules-routed-top        PASS floorplan-routed-top   PASS scan-routed-top
   PASS model-loss              PASS signoff-fbank          PASS eq-routed-top
   PASS xstate-routed           PASS idle-power-routed      PASS signoff-top
   PASS flat-timing             PASS flat-clocks            PASS ir-levels
   PASS block-area              PASS block-area-bad

The hand-off's read-back (``make handoff``, 277 s):

.. code-block:: text

   read-back: irx_top.gds holds irx_top, 4322.88 x 2162.16 um, with 4 irx_fbank and 19 memories, 422 cells
   read-back: irx_top.lef holds irx_top, 4322.88 x 2162.16 um, 244 signal pins, 2 supply pins, 1287 Metal5 obstructions
   read-back: irx_top_slow.lib holds irx_top with 258 pins and 486 timing arc sets
   read-back: irx_top linked, 244 ports, 152292 instances with the partitions
   read-back: 152041 nets, parasitics missing on 0 drivers (1292 more drive no load)
   read-back: irx_top.func.sdc read, 3 clocks
   read-back: worst setup slack 0.535 ns, worst hold slack 0.199 ns (one corner, slow)
   read-back: irx_top.shift.sdc read, 3 clocks
   read-back: worst setup slack 1.557 ns, worst hold slack 0.153 ns (one corner, slow)

The typical and fast Liberty views read back alike (258 pins, 486 arc
sets each).

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are those of its release run r13 (the ECO top), and
its area by unit that of r14, which measured the same layouts before ECO 1's
24 inverters (160 um2 at the top). Slack is in ns: setup at the slow
corner, hold at the fast corner, the worst of both modes unless a mode is
named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r13)
     - Release 2.0 (r21)
   * - partition: cells at synthesis / placed cells
     - 28,929 / 34,769
     - 25,540 / 30,500
   * - partition: standard-cell area (um2)
     - 606,398
     - 545,160 (-10.1%)
   * - top: cells at synthesis / placed cells
     - 27,765 / 32,856
     - 25,524 / 30,269
   * - top: standard-cell area (um2)
     - 485,686
     - 441,658 (-9.1%)
   * - block: placed standard-cell area (um2, ``make block-area``)
     - 2,911,278
     - 2,622,298 (-9.9%)
   * - die, top (um)
     - 4,418.88 x 2,207.52
     - 4,322.88 x 2,162.16
   * - die, partition (um)
     - 1,077.60 x 1,738.80
     - 1,053.60 x 1,693.44
   * - utilization, block (``make floorplan-routed-top``)
     - 51.8%
     - 51.0%
   * - partition: setup WNS / TNS / hold
     - +0.144 / 0 / +0.013
     - +0.419 / 0 / +0.091
   * - top: setup WNS / TNS / hold
     - +0.462 / 0 / +0.043
     - +0.589 / 0 / +0.009 (shift), +0.078 (func)
   * - flat timing, func: setup / hold
     - +0.144 / +0.013
     - +0.458 / +0.078
   * - static IR drop, partition / top / levels added (VDD)
     - 0.15% / 1.25% / 1.40%
     - 0.13% / 1.11% / 1.18%
   * - idle standard-cell power against full load
     - 3.23% (4.33 of 134.1 mW)
     - 2.98% (3.61 of 121.1 mW)
   * - power at full load, typical corner (block / partition, mW)
     - 240.2 / 51.2
     - 224.3 / 47.5
   * - implementation loss at 12 / 9 dB backoff (``make model-loss``)
     - 0.066 / 0.001 dB
     - 0.068 / 0.001 dB
   * - throughput (``bench_symbol_cycles``)
     - 983
     - 983
   * - latency, last sample to ``sv_last`` (``bench_latency_cycles``)
     - 1,444
     - 1,444
   * - coverage, lines / branches: partition; top
     - 99.14% / 98.72%; 98.74% / 98.44%
     - 99.63% / 99.12%; 99.09% / 98.74%
   * - mutants caught, all / control: partition; top
     - 29 / 16; 28 / 17
     - 29 / 15; 27 / 16

TNS is 0 wherever the worst setup slack is positive. The loss figures are
against the ideal chain from the same 12-bit samples; against the
converter's quantization alone they are 1.183 / 1.205 dB and 1.212 / 1.229
dB (``doc/model.rst``).

By unit, routed
---------------

``make area-breakdown`` measured this run's layouts at both levels (stage
``6_final``), and ``make area-compare AREA_BEFORE=...`` set them against
r14's measurement of release 1.1. The tables are its output, with each
column adding up to its level's total. Units are grouped as in the plan's
Area plan. Registers count in their unit at their placed size, that is
as scan flops.

Partition (each of four):

.. list-table::
   :header-rows: 1

   * - Unit or kind
     - Release 1.1 cells
     - Release 1.1 area (um2)
     - Release 2.0 cells
     - Release 2.0 area (um2)
     - Change of area
   * - 16-point engine, pass and buffer control
     - 10,581
     - 191,479
     - 8,156
     - 151,338
     - -21.0%
   * - shared complex multiplier
     - 4,337
     - 51,902
     - 3,944
     - 44,626
     - -14.0%
   * - writeback and twiddle ROM
     - 3,827
     - 77,690
     - 3,810
     - 76,730
     - -1.2%
   * - window lanes, accumulators and fetch
     - 4,739
     - 80,592
     - 4,278
     - 71,368
     - -11.4%
   * - control and ingest
     - 489
     - 12,483
     - 458
     - 11,612
     - -7.0%
   * - realignment, join, readout, group buffer
     - 3,500
     - 130,347
     - 3,540
     - 130,520
     - +0.1%
   * - memory wrappers and own cells
     - 183
     - 1,367
     - 192
     - 1,475
     - +7.9%
   * - resizing of synthesized logic
     - 0
     - -802
     - 0
     - -412
     - -48.6%
   * - tie cells
     - 1,334
     - 9,682
     - 638
     - 4,630
     - -52.2%
   * - repair buffers and rebuilt logic
     - 3,794
     - 27,347
     - 3,264
     - 25,077
     - -8.3%
   * - hold buffers
     - 611
     - 6,501
     - 528
     - 6,176
     - -5.0%
   * - clock tree buffers
     - 1,211
     - 16,600
     - 1,150
     - 15,156
     - -8.7%
   * - port buffers and antenna cells
     - 163
     - 1,210
     - 190
     - 1,355
     - +12.0%
   * - spare cells
     - 0
     - 0
     - 352
     - 5,509
     - new
   * - standard cells
     - 34,769
     - 606,398
     - 30,500
     - 545,160
     - -10.1%

Top, own cells:

.. list-table::
   :header-rows: 1

   * - Unit or kind
     - Release 1.1 cells
     - Release 1.1 area (um2)
     - Release 2.0 cells
     - Release 2.0 area (um2)
     - Change of area
   * - combiner and its weight memories' wrappers
     - 17,006
     - 224,727
     - 17,078
     - 225,894
     - +0.5%
   * - sample FIFOs and their clear
     - 4,340
     - 98,264
     - 2,384
     - 56,215
     - -42.8%
   * - timing loop
     - 2,646
     - 46,380
     - 2,648
     - 46,444
     - +0.1%
   * - register file and AHB bridge
     - 1,705
     - 48,256
     - 1,717
     - 48,264
     - +0.0%
   * - capture, control, output stage and event crossings
     - 377
     - 10,942
     - 374
     - 10,935
     - -0.1%
   * - own cells and reset synchronizer
     - 96
     - 1,057
     - 124
     - 1,045
     - -1.1%
   * - resizing of synthesized logic
     - 0
     - 586
     - 0
     - 501
     - -14.5%
   * - tie cells
     - 1,009
     - 7,323
     - 380
     - 2,758
     - -62.3%
   * - repair buffers and rebuilt logic
     - 4,215
     - 32,371
     - 3,789
     - 28,762
     - -11.1%
   * - hold buffers
     - 52
     - 466
     - 94
     - 728
     - +56.2%
   * - clock tree buffers
     - 625
     - 10,364
     - 567
     - 9,897
     - -4.5%
   * - port buffers and antenna cells
     - 761
     - 4,790
     - 762
     - 4,707
     - -1.7%
   * - spare cells
     - 0
     - 0
     - 352
     - 5,508
     - new
   * - standard cells
     - 32,832
     - 485,526
     - 30,269
     - 441,658
     - -9.0%

The partition's changes fall where the plan put them: the engine, the
multiplier and the window lanes (the arithmetic), and the tie cells. The
units that the plan left alone are within 0.2%, but for 108 um2 more in the
memory wrappers and own cells, and the spare cells, which release 1.1 did
not have, take 1.0% of the partition's area and 1.2% of the top's. At the top the sample
FIFOs (16 to 8 words) and the ties carry the change, and the combiner,
which the locked testbench fixes, is unchanged within 0.5%.

The block's area against the job's bound, from ``make block-area``:

.. code-block:: text

   irx_fbank, each            30,500      545,160
   irx_top, own cells         30,269      441,658
   block                     152,269    2,622,298
   against release 1.1 (2,911,278 um2): -9.9%
   job's bound 2,329,000 um2: missed by 293,298 um2 (reported, not judged)
   block area: PASS, 2,622,298 um2 within the release's goal of 2,635,000 um2

Own checks
----------

Every figure equals r20's (``runs/r20-first-signoff.rst``), since the
layouts are the same:

.. code-block:: text

   mode   corner               setup     hold recovery  removal   irx_fbank alone      irx_top alone
   func   slow_1p08V_125C      0.458    0.211    1.054    0.371   0.419 / 0.282        0.589 / 0.211
   func   fast_1p32V_m40C      3.089    0.078    3.905    0.111   2.299 / 0.091        3.094 / 0.078
   shift  slow_1p08V_125C      0.756    0.211   21.762    0.209   25.636 / 0.282       2.426 / 0.175
   shift  fast_1p32V_m40C      5.829    0.078   26.165    0.059   27.516 / 0.091       6.305 / 0.009
   flat timing: PASS, 4 sessions

   rail  irx_fbank (budget 1.0 %)   irx_top (budget 2.0 %)     sum       limit 3.0 %
   VDD   0.108 % (report)           1.069 % (report)           1.178 %   within
   VSS   0.125 % (report)           1.105 % (report)           1.230 %   within

   workload          121.061       64.092   129067-276523          100.00%       PASS
   idle                3.609        0.031    34459-181938          100.00%       PASS
   ratio       2.98% (limit 15%)

   scan fbank: 5 chains, 5 passed, 0 failed, 2706 cycles shifted
   scan top: 26 chains, 26 passed, 0 failed, 2706 cycles shifted
   utilization: block, top and 4 partitions: 4685687 um2 over 9191369 um2, 51.0%
   rules: trunks 0, padding 0, reserved 0: PASS   (both levels)

The top's worst hold, +0.009 ns in shift mode at the fast corner, is the
removal check of ``rst_core_n`` at the first stage of its synchronizer:
the port's delays count from the register clock pin nearest the mean
arrival (0.988 ns), and the synchronizer's clock arrives 0.087 ns after
it. Flat timing of both netlists reads the same removal path at +0.059
ns, and its worst hold in shift mode, +0.078 ns, is the input path from
``adc_ln[1]`` to the capture register. The cause of the 50 ps between the
two readings of the removal path was not analysed.

Timing views
------------

The flow writes each of the partition's timing views in a session of its
own, with only that corner loaded, from constraints without a driving cell
on the clock port; with several corners loaded the fast view would take
the slow corner's clock-to-output and hide hold misses at the top. In this
run's views the first entry of the clock-to-output tables of the 74 output
arcs lies between 1.80 and 2.91 ns in the slow view, 1.15 and 1.84 ns in
the typical one and 0.79 and 1.22 ns in the fast one.

Closure
-------

The first build on the new outline (r17) missed placed timing on the
partition's control port paths, which a placement region fixed at their
cause. The final layouts of r17, the same as r20's and r21's, routed with
no overflow and no DRC, and sign-off found nothing left to fix, so no ECO
stage ran on release 2.0's routed databases. The general ECO scripts stay for the next change
(plan, section Engineering changes).

CI
--

``.ci/run`` on a clean clone of commit d185bbe (CI's mutant phase at six
threads a level, and ``make area-compare``, both after the release commit)
under ``env -i`` with an empty HOME passed in 1,187 s, after the release
run had finished. Its mutants gave the release run's figures: 29 and 15
of 30 and 20 in the partition, 27 and 16 at the top, with the same
coverage (99.63% / 99.12% and 99.09% / 98.74%). With the threads shared
five to the partition and eight to the top (b440a5b) it took 1,184 s; with
the coverage and mutants started as soon as the bench had passed, beside
the unit tests and model checks (dccfe91), 848 s, with the same figures.

Not run
-------

The kit's extra DRC decks (left out at the release bars above 10,000
cells; r20 ran them on the same partition layout and passed), the density
check, and the three-lane runs (``make bench-lanes3``, a listed miss,
record ``r09``). ``runs/signoff.csv`` was not written again. The run's
own flat timing did not report the ``scan_en`` paths apart. After it, flat
timing with the scripts of commit f55fca1 on this run's sign-off outputs
(``make flat-timing`` into a folder of its own, 4 minutes) gave them, with
the same verdict and every other figure unchanged (an excerpt):

.. code-block:: text

   mode   corner            from      check        slack  path (reported, not judged)
   func   slow_1p08V_125C   scan_en   setup            -  no path (held by case analysis)
   shift  slow_1p08V_125C   scan_en   setup       17.178  scan_en to u_fbank3/u_transform.u_join.entry_low[1][29]$_DFFE_PP_/SCE
   shift  slow_1p08V_125C   scan_en   hold         1.096  scan_en to u_regs.weight_data[1][26]$_DFFE_PN0P_/SCE
   shift  fast_1p32V_m40C   scan_en   setup       25.038  scan_en to u_fbank3/u_transform.u_join.entry_low[1][29]$_DFFE_PP_/SCE
   shift  fast_1p32V_m40C   scan_en   hold         0.371  scan_en to u_regs.weight_data[0][26]$_DFFE_PN0P_/SCE
   flat timing: PASS, 4 sessions
