r24 to r26: release 2.2
=======================

Release 2.2 is release 2.1 with two faults of the top's register bridge
mended (README, section Release 2.2). The mends went in by a new layout of
the top, with release 2.0's partition layout, outline and pins. The
partition's sources did not change, and its routed DEF kept release 2.0's
hash (``339a5493f0f7``) in every layout below.

The faults
----------

Both came in with release 2.1's mends and were found by simulation of
``irx_top`` at its ports.

1. ``hresetn`` made the bridge's request fall while its core side was
   between the partitions taking a prototype word and the acknowledge
   (``cfg_taken`` or ``written``). Only the request and the acknowledge
   held the root gate open, so the gate closed with the core side frozen
   there, and the next transfer's request opened it again and was
   acknowledged at once: its ``PROTO_HI`` ended with OKAY and was never
   written. ``make unit-bridge-hreset`` (1,000 rounds) failed with 30 such
   words on the RTL of 1010950.
2. A weight commit written in the read of its own subband leaves a bypass
   pending until the pipeline advances, and stage 2 takes that subband's
   weights from the bridge's holding register. When ``hresetn`` dropped the
   request during a stall of ``sv_ready``, the bridge went idle and loaded
   the next commit's word, which the pending bypass then used; its
   ``commit_done`` completed the new commit, which had written nothing.
   ``make unit-commit-hreset`` (20 rounds) failed with 298 errors in 7
   rounds on the RTL of 0a07c84.

Mends: 84d77fd holds the root gate open until the bridge's core side has
finished or abandoned a transfer, and lets the ``hclk`` side load the
holding registers and raise a request only while a registered busy flag of
the core side, synchronized into ``hclk`` and read as busy during
``hresetn``, reads idle. 2136f35 adds the combiner's pending bypass to that
flag. Both tests pass from 2136f35 on, and the unit tests of the register
file, the combiner, weight commits and the core reset pass on it.

r24: layout of 2136f35
----------------------

The main build rebuilt the partition from its sources (``make gds-fbank
views-fbank``, 10 minutes on 8 threads; DEF ``339a5493f0f7``, release
2.0's) and the top from the mended RTL (``make layout``, 10 minutes; top
DEF ``e3a54fd8d42c``). The flow's own final timing gave +0.545 ns of setup
at the slow corner and +0.062 ns of hold at the fast corner. The sign-off
command's slack, electrical, clocks and crossings checks on it (its own
output folder) passed:

.. code-block:: text

   setup/func/slow_1p08V_125C  0.2915 ns, u_bridge.hold_data[147] to u_comb.product2[2][1][31]
   hold/func/fast_1p32V_m40C   0.036852 ns, scan_in[23] to u_tloop.slip_count[12]
   hold/shift/fast_1p32V_m40C  0.036852 ns, same path
   removal/func/fast_1p32V_m40C 0.13082 ns, hresetn to u_regs.fe_corr_value[9]
   PASS  crossings    17 of 17 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       22 of 22 items passed

The worst setup path is still the bridge's held commit word into the
combiner's products, a crossing that the constraints bound by one core
period; it lost 52 ps against release 2.1 with the new placement. The
worst hold path moved to a scan input of the timing loop.

``make block-area`` on this build: top 30,749 placed cells and 449,178
um2 (+1,531 um2, +0.3% against release 2.1), block 2,629,819 um2, within
the release's goal of 2,635,000 um2.

A run of the top with ``--record`` on this build was stopped in its DRC
after 76 minutes, since a run without ``--release`` also runs the kit's
extra decks. A run with ``--record --only`` on the checks that give the
record's figures read 34.68 mW for the block's power, since the top counts
each partition's power only beside a partition run that says PASS on the
same build, which this build did not have. Neither file was committed;
its other figures lay within 2% of release 2.1's, so the release run went
ahead with release 2.1's record.

r25: release run of f1ab5b7
---------------------------

A clean clone of f1ab5b7 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release`` (79 minutes, the last 25 beside the start of the
next release run). Its layouts have the DEF hashes of r24
(``339a5493f0f7``, ``e3a54fd8d42c``). Every own check passed, and both
levels failed on ``record``, the top on ``levels`` as well because the
partition's run said FAIL:

.. code-block:: text

   SIGNOFF FAIL irx_fbank (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL irx_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

   FAIL  record       17 of 18 items passed
           fail bench_power_from_ns: 1.3326e+05, recorded as 1.2907e+05 (within 2.58e+03)
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 19044, recorded as 19025 (within 0.02)

The bench's power window starts 4.2 us later at the partition than
release 2.1 recorded: every prototype word and weight commit of the
workload now waits for the bridge's core side to report itself idle, about
3 ns a transfer over 688 transfers, and the partition's window is counted
from the top's workload. The top's excepted endpoints grew by 19 and its
timed ones by 21 with the mended bridge's synthesis. The figures were renewed on the
main build, whose DEFs have the same hashes: the bench's power window of
both levels (commit 8ff00a0, ``signoff run --record --only
lock,design,bench``) and the top's layout figures (2eb9430, ``--only``
on size, structure, placement, routing, parasitics, slack, corners,
constrained and exceptions). The top's power stays release 2.1's 224.6
mW, which r25 matched (224.7 mW). A release run of 8ff00a0 was stopped
during its partition sign-off once the top's record failure was read.

Figures of the renewed record against release 2.1's: setup slack 0.291 ns
(0.344), hold slack 0.037 ns (0.071), standard-cell area 449,178 um2
(447,647), cells at synthesis 26,101 (26,145), wire length 2.342e6 um
(2.298e6), timed and excepted endpoints 18,230 and 19,044 (18,209 and
19,025), the bench's power window 133,259 to 280,715 ns at both levels.

r26: release run of 2eb9430
---------------------------

A clean clone of commit 2eb9430, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release`` (77 minutes, beside CI for its first 14)
and then ``make handoff`` (every read-back passed). The layouts have r24's
DEF hashes (``339a5493f0f7`` and ``e3a54fd8d42c``), and every figure below
equals r25's.

.. code-block:: text

   SIGNOFF PASS irx_fbank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS irx_top: 31 passed; not applicable: frozen, rebuilt, faults

Every own check in the run's summary passed: layout, views, rules, floorplan,
pins, scan, equivalence, X-state, loss, idle power (3.24%), flat timing and
clocks, IR levels (1.178% VDD, 1.231% VSS) and block area (2,629,819 um2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r23)
     - Release 2.2 (r26)
   * - top: cells at synthesis / placed cells
     - 26,145 / 30,795
     - 26,101 / 30,749
   * - top: standard-cell area (um2)
     - 447,647
     - 449,178 (+0.3%)
   * - top: setup WNS / TNS / hold (sign-off)
     - +0.344 / 0 / +0.071
     - +0.291 / 0 / +0.037
   * - flat timing: setup / hold
     - +0.344 / +0.071
     - +0.291 / +0.070
   * - ``rst_core_n`` removal, shift, fast (sign-off)
     - +0.102
     - +0.235
   * - ``scan_en`` from its pin, shift: setup slow / hold fast
     - +18.62 / +0.30
     - +17.99 / +0.43
   * - idle standard-cell power against full load
     - 3.32% (4.03 of 121.4 mW)
     - 3.24% (3.93 of 121.5 mW)
   * - power at full load, typical corner (block, mW)
     - 224.6
     - 224.7
   * - coverage, lines / branches: partition; top
     - 99.63% / 99.12%; 99.09% / 98.74%
     - 99.63% / 99.02%; 99.10% / 98.67%
   * - mutants caught, all / control: partition; top
     - 29 / 15; 27 / 17
     - 29 / 15; 27 / 17
   * - top's ``hclk`` scan chain
     - 558
     - 560
   * - hand-off read-back, func: setup / hold
     - +0.507 / +0.262
     - +0.535 / +0.236

The partition's source did not change; its branch coverage and the top's
moved because the workload's memory transfers now end a few ns later. The
tag ``release-2.2`` marks 2eb9430.
