r16: the outline from four settings, spare cells, and a narrower partition
==========================================================================

These runs build release 1.1's content (the RTL of commit 178bc70) with
the flow changes for release 2.0's floorplan: the outline taken from the
settings in ``flow/outline.mk``, and spare cells for metal-only changes at
both levels. Each level was built with ``make layout NUM_CORES=4`` on this
machine. Sign-off ran only the checks named below.

The outline from its settings
-----------------------------

On commit 517f587 the die and core of both levels come from
``flow/scripts/outline.tcl`` and the top's channels from its core by
query. The build took 9 minutes 15 seconds. Both levels' placed and final
DEFs, the partition's abstract and timing views and the top's views
(abstract, timing views, netlist, SPEF) were byte for byte those of the
release 1.1 build of commit 178bc70. The GDS files differ only in the time
stamps of their library and structure records (415 and 426 records), with
every other record equal. ``make supply-feeds`` on the placed top wrote
the same 58 feed points a net as the hand-typed list, and its one change
to ``signoff/irx_top.common.toml`` is the comment that names it. Given a
DEF without TopMetal2 straps it stops with ``VDD has no TopMetal2 strap``.

Spare cells
-----------

The first build with spare cells (the flow of commit 668fe19) doubled the
partition's clock tree:

.. code-block:: text

   release 1.1   [INFO CTS-0018]     Created 1207 clock buffers.   Max level of the clock tree: 8.
   with spares   [INFO CTS-0018]     Created 2410 clock buffers.   Max level of the clock tree: 11.

The release 1.1 log also held CTS-0934, where the tree builder keeps to the
``sg13g2_buf`` family, and the new log did not. The tree was built mostly
of inverters (1,422 ``clkbuf_leaf`` cells, 1,129 of them inverters). Three
more trees of the partition, each to the clock-tree stage, showed that the
spare flops set the builder on that course, wherever they are clocked from:

.. list-table::
   :header-rows: 1

   * - Partition, to the clock tree
     - Clock cells
     - Levels
     - Cells after the tree
     - Area after the tree (um2)
   * - release 1.1
     - 1,207
     - 8
     - 34,552
     - 604,843
   * - spare flops on ``clk_core`` at the pin
     - 2,410
     - 11
     - 36,597
     - 621,869
   * - spare flops on the clock net of the nearest flop
     - 2,313
     - 11
     - 36,307
     - 619,511
   * - spare groups without the flop
     - 1,252
     - 9
     - 35,166
     - 612,491
   * - nearest flop's clock net, buffers only
     - 1,253
     - 8
     - 35,206
     - 614,541
   * - ``clk_core`` at the pin, buffers only (kept)
     - 1,301
     - 8
     - 35,437
     - 619,300

Commit 4ff4b9b gives the tree builder the buffers alone
(``-buf_list``). The flops stay on ``clk_core`` ahead of every clock gate,
which a change can use for any register, at 48 clock cells more than the
nearest flop's clock net took. The layouts of commit 4ff4b9b:

.. list-table::
   :header-rows: 1

   * - Level, routed
     - Spare groups
     - Setup slow (ns)
     - Hold fast (ns)
     - DRC
     - Cells
     - Area (um2)
   * - ``irx_fbank``, release 1.1
     - -
     - +0.145
     - +0.067
     - 0
     - 34,739
     - 606,235
   * - ``irx_fbank``, spares
     - 57
     - +0.474
     - +0.005
     - 0
     - 35,587
     - 622,644
   * - ``irx_top``, release 1.1
     - -
     - +0.469
     - +0.078
     - 0
     - 32,286
     - 482,554
   * - ``irx_top``, spares
     - 52
     - +0.383
     - +0.077
     - 0
     - 32,953
     - 494,243

The partition grew by 16,409 um2, of which the spare groups hold 7,136.
The rest is repair on a different placement: the ``rebuffer``, ``remap``
and ``fanout`` cells of timing and design repair grew by 3,199, 2,819 and
1,558 um2, where setup came out 0.33 ns better. The worst fast hold, +0.005
ns, is at the prototype memory's ``A_DIN[62]``, the memory-input path for
which the partition repairs to 0.15 ns; release 1.1 ended it at +0.067 ns.

The checks on these layouts (rebuilt from commit 4ff4b9b with the same
DEFs, byte for byte, and commit 672a79f changes only the placement check):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-fbank``
     - PASS, 5 chains of 986 or 987 flops
   * - ``make scan-top``
     - PASS, 26 chains: 20 partition chains of 986 or 987, 465 four times
       on ``clk_core``, 996 on ``clk_adc``, 558 on ``hclk``
   * - ``make rules-fbank``, ``make rules-top``, placed and routed
     - PASS at both stages, trunks 0, padding 0, reserved 0
   * - ``make check-floorplan-fbank``, ``make check-floorplan-top``, placed
     - PASS, block 51.2%
   * - ``make check-floorplan-top`` on the routed DEFs
     - FAIL, utilization: block 5,052,192 um2 over 9,595,966 um2, 52.6%,
       over 52.0% (release 1.1: 51.8%)
   * - ``make eq-fbank``, ``make eq-top``
     - PASS (11 s and 9 s)
   * - sign-off ``--early``, both levels, placed DEF
     - sdc, constrained and exceptions pass; ``lock`` fails on
       ``tb/irx_tb.sv``, ``tb/irx_tb_checks.svh`` and ``tb/irx_tb_runs.svh``,
       which are release 1.1's while the lock holds release 2.0's bench
   * - sign-off ``--only design,structure,electrical,placement``,
       ``irx_fbank``, routed
     - PASS, every item
   * - sign-off ``--only structure,placement,electrical``, ``irx_top``,
       routed
     - PASS, every item
   * - sign-off ``--only equiv``, ``irx_fbank``, routed
     - PASS, 4,875 of 4,875 registers matched, the spare flops aside
   * - sign-off ``--only slack``, ``irx_fbank``, routed
     - FAIL, hold at the fast corner in both modes: -0.026 ns at one
       endpoint, ``u_proto.u_macro/A_DIN[62]``; setup +0.447 ns

None of sign-off's structure checks (latch, loop, constant output, unread
input, undriven net, fighting drivers) and none of its electrical checks
names a spare cell, so the open outputs and tied inputs need no entry. The
timer does not list the spare flops' tied ``D`` and ``RESET_B`` as
unconstrained endpoints, so the flow's placement check passes unchanged.

The hold miss is on the path that the partition's hold margin of 0.15 ns
is there for, from ``u_window.u_fetch.proto_wdata[62]`` through one
repair buffer into the prototype memory:

.. code-block:: text

   u_window.u_fetch.proto_wdata[62]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)   110.6 fF  0.2865  0.8526
   rebuffer9491/X (sg13g2_buf_1)                                        5.4 fF  0.1422  0.9948
   u_proto.u_macro/A_DIN[62]  data arrival 0.9951, required 1.0213 (library hold 0.3847)
   slack (VIOLATED) -0.0262

The flow's own report ended the path at +0.005 ns; release 1.1 ended the
same kind of path at +0.067 ns in the flow and +0.013 ns at sign-off. It
was not mended here, since release 2.0 lays the partition out again from
new RTL and its sign-off judges that layout.

A partition built without the dont_touch marks on the spare gates, ties
and tie nets (the same flow to detailed routing, in a build folder of its
own) routed to the same parasitics, byte for byte: the present flow
neither removes nor sizes the spare cells. The marks stay as a guard for
later repair rounds, such as those of an ECO.

The block fails the 52% target on release 1.1's outline with the spare
cells in: they hold 35,054 um2 and the rest of the layouts grew by 42,631
um2. Release 1.1 had about 15,400 um2 in hand. The outline of release 2.0 is
sized from the new content with the spare cells in.

A lattice centred on the rows
-----------------------------

The lattice was also tried centred on the free rows instead of starting at
the core's corner, which moves the top's lowest line of groups about 50 um
nearer the partitions and shifts every group of the partition by a few
tens of um. The scan checks and the placed rules and floorplan checks passed as above,
but three checks failed on that layout, so the lattice stays as committed:

* the rules check of the routed levels found one trunk wire below Metal4 in
  the partition (``clknet_5_16__f_clk_core``, a 0.9 um Metal2 jog whose
  cell ``trunk_access.tcl`` moved in each of its five rounds without
  mending it) and two in the top, Metal3 jogs at the clock pins of
  ``u_fbank0`` and ``u_fbank3``, which the script leaves since the pin
  belongs to a partition;
* sign-off's slack on the partition failed on setup, -0.263 ns at 8
  endpoints in the transform's writeback, with hold passing at +0.061 ns;
* the routed block came to 52.4%.

The two layouts differ only in where the same spare groups stand, so the
trunk, slack and utilization results of this content move by this much
with small changes of placement.

A narrower partition
--------------------

The partition was built again with ``OUTLINE_PARTITION_WIDTH=1008.96`` on
the make command line (the height stays 1,738.80 um) in a build folder of
its own, through placement and then to detailed routing, with the spare
cells and buffers-only tree of commit 4ff4b9b. Its core is 993.60 x
1,723.68 um. The macro script placed the four memory strips against the
east edge as before, so the channel west of the strips narrowed by 68.64
um:

.. list-table::
   :header-rows: 1

   * - West channel beside
     - 1,077.60 um wide
     - 1,008.96 um wide
   * - the delay-line pair (838.08 um, the widest strip)
     - 224.16 um
     - 155.52 um
   * - the prototype
     - 277.44 um
     - 208.80 um
   * - the transform buffer
     - 376.32 um
     - 307.68 um

.. list-table::
   :header-rows: 1

   * - Partition, 1,008.96 um wide
     - Result
   * - placed, own core
     - 58.2% (cells 593,746 um2, memories 403,270 um2), no placement
       violation, floorplan and rules checks PASS
   * - setup at placement, estimated wires
     - -0.581 ns (full width, release 1.1: -0.462 ns)
   * - global route
     - no overflow, 40 edges over the adjusted capacity (full width: 4),
       setup +0.367 ns, hold +0.150 ns
   * - detailed route
     - 0 violations, setup +0.390 ns, hold +0.136 ns slow and +0.063 ns
       fast, 35,548 cells, 618,533 um2

The widest strip and the channels fit, and the partition with release 1.1's
content and the spare cells placed and routed at 58% of its core. Only the
partition was built; the top was not built on a narrower outline, and no
sign-off check ran on the narrow partition.
