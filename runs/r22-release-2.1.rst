r22 and r23: release 2.1
========================

Release 2.1 is release 2.0 with six faults of the top's own logic mended
(README, section Release 2.1). The mends went in by a new layout of the
top. The partition's sources did not change, and its routed DEF kept
release 2.0's hash (``339a5493f0f7``) in every layout below.

Layouts on the way
------------------

Each layout of the top was judged by the sign-off command's slack, clocks
and electrical checks before the release run. Slack is in ns, setup at the
slow corner and hold at the fast corner, the worst of both modes.

.. list-table::
   :header-rows: 1

   * - Commit
     - What changed
     - Top DEF
     - Setup
     - Hold
     - ``rst_core_n`` removal, shift
   * - 3b97ef8 (r21)
     - release 2.0
     - ``408dfc9aad41``
     - +0.589
     - +0.009
     - +0.009
   * - 1e3e20f
     - the six mends, with a weight commit waiting for the end of a readout
     - ``4c7d0d917b15``
     - +0.681
     - -0.030
     - -0.030
   * - 1e363c8
     - the layout constraints keep the reset pins' removal check
     - ``37f5a2db9636``
     - +0.682
     - +0.077
     - +0.090
   * - b231b36
     - a weight commit may take the read of its own subband
     - ``5b693185ca8a``
     - +0.642
     - +0.045
     - +0.113
   * - 21a535f
     - release 2.0's pin positions
     - ``5c26edca12fc``
     - +0.344
     - +0.071
     - +0.102

The first layout of the mended RTL missed removal by 30 ps at the fast
corner in shift mode, at both stages of the core reset synchronizer. Shift
mode times ``rst_core_n`` from a minimum input delay of 0 at the registers'
mean clock arrival, the synchronizer hangs on the free-running tree about
0.1 ns behind that mean, and the layout constraints had cut hold from the
pin, so nothing padded it. Release 2.0 passed the same check by 9 ps. The
layout constraints now give the reset pins the shift mode's minimum input
delay, and the flow's hold repair padded both stages.

The synthesis and floorplan stamps held the layout SDC alone and not the
two files that it sources, so the first try of that change started no new
layout. The stamps now hold all three.

With commits waiting for the end of a readout, the bench's ``stall_in`` run
failed at both levels: it commits subband 99 while symbol 12 streams and
then waits for subband 300 of the same readout, which passed during the
commit's 3.4 us. A commit now also takes the cycle in which the combiner
reads its own subband, whose values take the new weights from the commit,
and the run passes (331.5 ns for that commit).

The layouts until b231b36 placed the top's pins again from their own
placement: 121 of the 244 signal pins moved, by up to 1,674 um along their
edges. From 21a535f on, every signal pin stands where release 2.0 put it.
That layout's worst setup path is the bridge's held commit word into the
combiner's products (+0.344 ns), a crossing that the constraints bound by
one core period although the word is held for several cycles before use.

r22: release run of 21a535f
---------------------------

A clean clone of commit 21a535f, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release`` (60 minutes) and then ``make handoff``
(202 s, every read-back passed). The layouts have the DEF hashes
``339a5493f0f7`` (partition) and ``5c26edca12fc`` (top).

.. code-block:: text

   SIGNOFF PASS irx_fbank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL irx_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Every check of the top passed but ``record``, whose figures the mends
moved beyond 2% of release 2.0's:

.. code-block:: text

   FAIL  record       14 of 19 items passed, 0 s
           fail excepted_endpoints: 19025, recorded as 17327 (within 0.02)
           fail exceptions: 31, recorded as 32 (within 0.02)
           fail setup_slack_ns: 0.34371, recorded as 0.58876 (within 0.167)
           fail synth_cells: 26145, recorded as 25524 (within 510)
           fail wire_length_um: 2.2977e+06, recorded as 2.1931e+06 (within 4.39e+04)

Every own check in the run's summary passed, ``pins-routed-top`` among
them. A run of the top with ``--record`` on the same build wrote its
figures into ``runs/signoff.csv``, and r23 judged the committed file.

The functional constraints now cut hold from both reset pins in one
command instead of two, which is the exception fewer; the other figures
moved with the mends' cells and the new placement.

Release 2.0 against release 2.1
-------------------------------

Release 2.0's figures are those of its release run r21, release 2.1's
those of r22, whose layouts r23 rebuilt (below). Slack is in ns, setup at
the slow corner and hold at the fast corner, the worst of both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r21)
     - Release 2.1 (r22)
   * - partition: routed DEF
     - ``339a5493f0f7``
     - ``339a5493f0f7``
   * - top: cells at synthesis / placed cells
     - 25,524 / 30,269
     - 26,145 / 30,795
   * - top: standard-cell area (um2)
     - 441,658
     - 447,647 (+1.4%)
   * - block: placed standard-cell area (um2, ``make block-area``)
     - 2,622,298
     - 2,628,287 (+0.2%)
   * - top: signal pins where release 2.0 put them (``make pins-routed-top``)
     - 244
     - 244
   * - top: setup WNS / TNS / hold
     - +0.589 / 0 / +0.009
     - +0.344 / 0 / +0.071
   * - flat timing: setup / hold
     - +0.458 / +0.078
     - +0.344 / +0.071
   * - ``scan_en`` from its pin, shift: setup slow / hold fast
     - +17.18 / +0.37
     - +18.62 / +0.30
   * - static IR drop, partition / top / levels added (VDD)
     - 0.11% / 1.07% / 1.18%
     - 0.11% / 1.07% / 1.18%
   * - idle standard-cell power against full load
     - 2.98% (3.61 of 121.1 mW)
     - 3.32% (4.03 of 121.4 mW)
   * - power at full load, typical corner (block / partition, mW)
     - 224.3 / 47.5
     - 224.6 / 47.5
   * - top's ``clk_core`` registers, mean arrival slow / fast (ns)
     - 2.41 / 1.04
     - 2.63 / 1.16
   * - scan chains of the top's ``clk_core``
     - 458
     - 460 or 461
   * - latency (``bench_latency_cycles``), pace
     - 1,444, 983
     - 1,444, 983
   * - coverage, lines / branches: partition; top
     - 99.63% / 99.12%; 99.09% / 98.74%
     - 99.63% / 99.12%; 99.09% / 98.74%
   * - mutants caught, all / control: partition; top
     - 29 / 15; 27 / 16
     - 29 / 15; 27 / 17
   * - hand-off read-back, func: setup / hold
     - +0.535 / +0.199
     - +0.507 / +0.262

By unit, routed
~~~~~~~~~~~~~~~

``make area-breakdown`` measured r22's layouts and a rebuild of release
2.0's (a checkout of 3b97ef8, ``make layout``, whose DEFs have r21's
hashes), and ``make area-compare AREA_NAMES="'Release 2.0' 'Release
2.1'"`` set them side by side. The partition's columns are equal. The top,
own cells:

.. list-table::
   :header-rows: 1

   * - Unit or kind
     - Release 2.0 cells
     - Release 2.0 area (um2)
     - Release 2.1 cells
     - Release 2.1 area (um2)
     - Change of area
   * - combiner and its weight memories' wrappers
     - 17,078
     - 225,894
     - 17,420
     - 228,468
     - +1.1%
   * - sample FIFOs and their clear
     - 2,384
     - 56,215
     - 2,345
     - 56,068
     - -0.3%
   * - timing loop
     - 2,648
     - 46,444
     - 2,671
     - 47,653
     - +2.6%
   * - register file and AHB bridge
     - 1,717
     - 48,264
     - 1,745
     - 49,054
     - +1.6%
   * - capture, control, output stage and event crossings
     - 374
     - 10,935
     - 373
     - 11,030
     - +0.9%
   * - own cells and reset synchronizer
     - 124
     - 1,045
     - 119
     - 1,025
     - -1.9%
   * - resizing of synthesized logic
     - 0
     - 501
     - 0
     - 421
     - -16.0%
   * - tie cells
     - 380
     - 2,758
     - 375
     - 2,722
     - -1.3%
   * - repair buffers and rebuilt logic
     - 3,789
     - 28,762
     - 3,890
     - 29,286
     - +1.8%
   * - hold buffers
     - 94
     - 728
     - 111
     - 871
     - +19.6%
   * - clock tree buffers
     - 567
     - 9,897
     - 610
     - 10,445
     - +5.5%
   * - port buffers and antenna cells
     - 762
     - 4,707
     - 776
     - 4,970
     - +5.6%
   * - spare cells
     - 352
     - 5,508
     - 360
     - 5,634
     - +2.3%
   * - standard cells
     - 30,269
     - 441,658
     - 30,795
     - 447,647
     - +1.4%

r23: release run of 1456ccc
---------------------------

Commit 1456ccc holds the renewed ``runs/signoff.csv`` and changes nothing
that the layouts are built from. A clean clone of it, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--release`` (69 minutes) and then
``make handoff`` (246 s). The layouts have r22's DEF hashes, the pictures
that ``make picture`` draws from this build are byte for byte the committed
ones, and every figure above is the same in both runs.

.. code-block:: text

   SIGNOFF PASS irx_fbank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS irx_top: 31 passed; not applicable: frozen, rebuilt, faults

The ``record`` check passed at both levels (18 and 19 items). Every step of
the summary passed (``build/signoff-logs/summary.txt``): layout, views of
both levels, rules, floorplan, equivalence, scan, four-state runs on RTL,
synthesis and routed netlists, ``pins-routed-top``, model loss, both
sign-off runs, idle power, flat timing, flat clocks, the levels' drop and
the block's area with its bad input. The hand-off's read-back:

.. code-block:: text

   read-back: irx_top.gds holds irx_top, 4322.88 x 2162.16 um, with 4 irx_fbank and 19 memories, 425 cells
   read-back: irx_top.lef holds irx_top, 4322.88 x 2162.16 um, 244 signal pins, 2 supply pins, 1287 Metal5 obstructions
   read-back: irx_top_slow.lib holds irx_top with 258 pins and 486 timing arc sets
   read-back: irx_top linked, 244 ports, 152818 instances with the partitions
   read-back: 152549 nets, parasitics missing on 0 drivers (1297 more drive no load)
   read-back: irx_top.func.sdc read, 3 clocks
   read-back: worst setup slack 0.507 ns, worst hold slack 0.262 ns (one corner, slow)
   read-back: irx_top.shift.sdc read, 3 clocks
   read-back: worst setup slack 0.583 ns, worst hold slack 0.262 ns (one corner, slow)

Not run
-------

At the release bars the partition's run leaves out the kit's extra DRC
decks (above 10,000 cells); r20 ran them on the same partition layout. The
three-lane runs (``make bench-lanes3``, a listed miss) and the cycle
model's stall search (``make model-stall-reach``) were not part of either
run. One weakness found by reading the design is open (README, Open
items): a weight commit written in the read of its own subband takes that
subband's weights from the bridge's holding register, which an ``hresetn``
followed by a new commit can change during a stall of ``sv_ready``.
