r17: shared tie cells and release 2.0's outline
===============================================

These runs lay out release 2.0's RTL (rounded filter-bank arithmetic,
8-word sample FIFOs) with spare cells at both levels. Every build was
``make layout NUM_CORES=8`` on this machine, one at a time; the checks
named below ran on the same build folder. Sign-off ran only where the last
section says.

Tie cells
---------

Every flop of the kit has a reset pin, so the partition's 4,042 flops
without a reset each hold ``RESET_B`` from a tie cell, and the floorplan
gives every tied pin a tie of its own (4,733 ties in the partition, 2,644
in the top). Placement's design repair merges most of the flops' ties but
gives each memory pin its own. Built that way on release 1.1's outline, in
a scratch copy without the new hook, release 2.0 ended with 1,286 ties in
the partition (686 on memory pins) and 962 in the top (621).

``flow/scripts/share_ties.tcl`` now groups the loads of each kind of tie by
location after the first global placement. The first placement with it
showed design repair undoing it at the memories:

.. code-block:: text

   3_1_place_gp_skip_io   sg13g2_tiehi ties 634   sg13g2_tielo ties 110
   3_4_place_resized      sg13g2_tiehi ties 780   sg13g2_tielo ties 563

Every group on memory pins was split to one tie a pin again. The shared
ties and their nets are therefore dont_touch, like the spare cells' own.
The first routed build then showed a high tie with memory pins and flop
resets in one group at 67.9 fF, 49.8 fF of it wire, since the flops moved
away from the memory in the later placement: 0.60 ns by the tie's drive,
over the memory pin's limit. Memory and partition pins are now grouped
apart under 0.05 pF. The limits and their derivation are in
``doc/floorplan.rst`` (Tie cells); the drive comes from ``make tie-drive``:

.. code-block:: text

   tie drive: load 100f tiehi rise 8.88569E-10 s tielo fall 5.84604E-10 s
   tie drive: load 200f tiehi rise 1.76592E-09 s tielo fall 1.16002E-09 s

The same RTL on release 1.1's outline, by ``make area-breakdown`` on both
builds:

.. list-table::
   :header-rows: 1

   * - Routed, release 1.1's outline
     - Ties, cells / memory pins
     - Tie area (um2)
     - Spare groups
     - Cells
     - Cell area (um2)
     - Setup slow / hold fast (ns)
   * - ``irx_fbank``, without the hook
     - 600 / 686
     - 9,334
     - 51
     - 31,210
     - 551,888
     - +0.505 / +0.099
   * - ``irx_fbank``, shared
     - 519 / 111
     - 4,573
     - 44
     - 30,469
     - 544,688
     - +0.538 / +0.113
   * - ``irx_top``, without the hook
     - 341 / 621
     - 6,982
     - 48
     - 30,898
     - 446,651
     - +0.500 / +0.056
   * - ``irx_top``, shared
     - 276 / 105
     - 2,765
     - 44
     - 30,195
     - 442,120
     - +0.408 / +0.066

The ties alone save 4,761 um2 a partition and 4,217 um2 at the top, 23,261
um2 over the block. The levels' areas fell by 7,200 and 4,531 um2, with
fewer spare groups (the count follows the cells after sharing) and the
usual spread of repair. The tie count and the largest fanout (8) were the
same at placement, after the clock tree, after routing and in the final
layout at both levels, so no later repair splits or merges a group. On the
final layouts the extracted load of a tie is at most 96 fF (partition) and
168 fF (top) on cells and 49 fF on memory pins, within 0.20 and 0.05 pF.
``make eq-fbank eq-top``, ``make scan-fbank scan-top``, the rules and
floorplan checks and the placement checks passed on both builds.

Content and the outline
-----------------------

The shared build on release 1.1's outline measured the content: the routed
block held 4,684,263 um2 over a core of 9,595,966 um2, 48.8% (``make
floorplan-routed-top``). ``doc/floorplan.rst`` (Sizes, Outline) sizes the
core for 51% of that, keeping 1% of the core under the 52% target, which
gives partitions of 1,053.60 x 1,693.44 um and a die of 4,322.88 x
2,162.16 um. ``make outline-goals`` wrote the die-area goals (1,784,209 and
9,346,759 um2) and ``make supply-feeds`` the top's 56 and 58 feed points.

First build on the new outline
------------------------------

Both levels routed with no overflow and no DRC, and the block read 51.0%,
but two targets were missed. The partition placed at -0.747 ns, on the
control's port paths:

.. code-block:: text

   u_control.symbol_base[10]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)    7.74    8.48   -0.75 (VIOLATED)
   4.50    4.50 ^ input external delay
   0.97    5.59 ^ input5670/X (sg13g2_buf_1)

The port buffer drove 711 um of wire to the control's logic, whose 59
registers the placer had put at (792, 657) um, 500 um east of the channel
that their pins stand over. On release 1.1's outline the same registers
sat at (289, 507) um and the same paths placed at +0.28 ns. An inclusive
region now holds them in the west channel beside the window band
(``FBANK_WEST_UNITS``), and the partition placed at -0.202 ns.

The top's rules check found two trunk wires below Metal4:

.. code-block:: text

   trunks: clknet_leaf_0__00342_: wire on Metal3 at (150.020, 1708.040)-(150.395, 1708.240)
   trunks: clknet_leaf_3__00342_: wire on Metal3 at (2316.740, 1708.040)-(2317.110, 1708.240)

These were 1.015 um Metal3 jogs onto the clock pins of ``u_fbank0`` and
``u_fbank2``, where the partition's own clock wiring stands in the
abstract's edge band beside the pin. The flow's mending moves the pin's
cell, which a partition cannot do, so it left them. It now routes such a
net again with Metal2 and Metal3 blocked within 2 um of the pin, and the
trunk came down onto the pin on Metal4 (0 trunk violations, 0 DRC).

The second build showed the partition's own case of a jog that moving
cannot mend: a leaf buffer (``clkbuf_leaf_87_clk_core``, ``sg13g2_buf_1``)
whose input and output are both trunks was moved in each of five rounds
and kept three wires below Metal4, as in r16. Such a buffer now takes the
next larger clock buffer. In the final build two were resized in the first
round and the third round found none.

Before and after
----------------

Release 1.1 is its release build (commit 178bc70): cells and areas from
``make area-breakdown`` (antenna diodes included), slack from the flow's
own reports. Release 2.0 is the final build on the new outline (commit
7539cdb).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``irx_fbank`` 1.1
     - ``irx_fbank`` 2.0
     - ``irx_top`` 1.1
     - ``irx_top`` 2.0
   * - cells, placed / routed
     - 32,981 / 34,769
     - 28,790 / 30,500
     - 31,742 / 32,832
     - 28,947 / 30,269
   * - cell area placed / routed (um2)
     - 585,511 / 606,398
     - 524,149 / 545,160
     - 472,250 / 485,526
     - 426,912 / 441,658
   * - die (um)
     - 1,077.60 x 1,738.80
     - 1,053.60 x 1,693.44
     - 4,418.88 x 2,207.52
     - 4,322.88 x 2,162.16
   * - utilization, routed
     - 55.3% of own core
     - 54.4% of own core
     - 51.8% of the block
     - 51.0% of the block
   * - setup WNS / TNS at placement, slow (ns)
     - -0.462 / -1.006
     - -0.202 / -0.330
     - +0.317 / 0
     - +0.532 / 0
   * - setup WNS / TNS routed, slow (ns)
     - +0.145 / 0
     - +0.493 / 0
     - +0.469 / 0
     - +0.589 / 0
   * - hold WNS routed, fast (ns)
     - +0.067
     - +0.116
     - +0.078
     - +0.079
   * - global-route overflow (edges over the adjusted capacity)
     - 0 (15)
     - 0 (3)
     - 0 (65)
     - 0 (408)
   * - DRC after detailed routing
     - 0
     - 0
     - 0
     - 0

The block's standard cells come to 4 x 545,160 + 441,658 = 2,622,298 um2,
9.9% under release 1.1's 2,911,278 um2 and within the plan's 2,629,000. The
partition's hold is repaired to 0.15 ns at the fast corner as in release
1.1 (``HOLD_SLACK_MARGIN`` unchanged) and reads +0.150 ns after the clock
tree. On the final build all these passed: ``make eq-fbank eq-top``,
``make scan-fbank scan-top`` (5 chains of 894 or 895 flops; 26 at the top,
458 on each ``clk_core`` chain, 560 on ``clk_adc``, 558 on ``hclk``),
``make rules-fbank rules-top rules-routed-fbank rules-routed-top`` (0, 0,
0), ``make check-floorplan-fbank check-floorplan-top
floorplan-routed-fbank floorplan-routed-top`` (placed block 49.9%, routed
51.0%, die 2:1 at 1.999) and the flow's placement checks.

Sign-off, and what was not run
------------------------------

``signoff run signoff/irx_fbank.toml --only slack`` on the final routed
partition passed 42 of 42 items (SIGNOFF PARTIAL by design):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 154 s
   figures: period_ns=8.333 setup_slack_ns=0.41925 hold_slack_ns=0.091014
   hold/func/fast_1p32V_m40C | 0.091014 ns, u_transform.u_writeback.wr_data[12]$_DFFE_PP_/Q to u_transform.u_tbuf.u_macro/A_DIN[12]

Release 1.1 signed off at +0.013 ns of hold on the same kind of path into
a memory. No other sign-off check ran on these layouts, and none on the
top. The tie-drive figures are the kit's slow models of the two cells in
the simulator, without the layout's parasitics, and the groups' wire loads
were read from the flow's extraction, not sign-off's.
