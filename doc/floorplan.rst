==========
Floorplan
==========

The inner receiver is a 2:1 rectangle. The four filter-bank partitions stand
in a row along the south edge, and the top's own logic fills a band along
the north edge above them. Inside a partition the memories are stacked as
strips with their pins facing the logic that uses them. All sizes below come from the first synthesis of
the full RTL. The outline of both levels is set in ``flow/outline.mk``, the
other settings live in ``flow/fbank/config.mk`` and ``flow/top/config.mk``,
and the scripts that place the macros, pins and spare cells find them by
master and port name.

Sizes
=====

The outline is sized for the finished layout, since the utilization target
(52%) holds for the signed-off block. Utilization counts placed standard-cell
area (fill and decap aside) plus macro area, over the core area of the whole
block, with each partition counted by its content.

.. list-table:: Macros
   :header-rows: 1

   * - Memory
     - Use
     - Size (um)
     - Area (um2)
     - Count
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - delay line, even and odd words
     - 416.64 x 191.34
     - 79,720
     - 2 a partition
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - prototype
     - 784.48 x 118.78
     - 93,181
     - 1 a partition
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - transform buffer
     - 685.49 x 219.77
     - 150,650
     - 1 a partition
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - weights
     - 784.48 x 191.34
     - 150,102
     - 3 in the top

A partition holds 403,270 um2 of memory and the top 450,307 um2, so the 19
macros take 2.06 mm2.

.. list-table:: Standard cells
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Registers
     - Area at synthesis (um2)
     - Area placed (um2)
     - Growth to the end
     - Area expected (um2)
   * - ``irx_fbank``
     - 28,135
     - 4,451
     - 458,308
     - 550,241
     - 7%
     - 588,757
   * - ``irx_top`` (own cells)
     - 27,424
     - 3,130
     - 378,487
     - 458,617
     - 10%
     - 504,479

The placed area is that of the placement stage, after the scan flops have
replaced the plain ones and the ports and long nets have been buffered; it
is 20% above the synthesis area at both levels. The growth to the end allows
for the clock trees, hold buffers at the memory inputs and timing repair.

The routed layouts end with 610,134 um2 of standard cells in a partition
(35,062 cells) and 469,647 um2 in the top (32,241 cells). The partition is
above its expected area because it repairs hold into its memories to
0.15 ns. The block then holds 4 x (610,134 + 403,270) + 469,647 + 450,307 =
4.97 mm2, which asks for a core of 9.56 mm2 at 52%. An earlier outline with
a core of 9.45 mm2 reached 52.5% with this content, so each partition was
made 20 sites wider and the top band four rows taller. The first estimate of
the plan (3,910 x 1,955 um) assumed about 18,000 cells a partition and is
too small for the RTL as written: it would reach about 65% with the same
content.

Outline
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization routed
   * - ``irx_top`` (whole block)
     - 4,418.88 x 2,207.52
     - 9.60, 15.12 to 4,409.28, 2,196.18
     - 51.8%
   * - ``irx_fbank``
     - 1,077.60 x 1,738.80
     - 7.68, 7.56 to 1,069.92, 1,731.24
     - 55.3%
   * - top band
     - 4,399.68 x 442.26
     -
     - 47.3%

We split the core between the partitions and the top band so that both end
near the target, the partitions a little above it, since their logic sits in
two bands between long memory strips and routes mostly within a band.

The width comes first. Four partitions and three channels fill the core
exactly: 4 x 1,077.60 + 3 x 29.76 = 4,399.68 um. The channels are 62 sites
wide, the largest number of sites under the specification's 30 um, and the
partition width is a whole number of sites (2,245). For a 2:1 die with a
core of about 9.6 mm2 the die is about 4,420 x 2,210 um, and the partition
width follows from it.

The partition height is a multiple of 15.12 um (115 steps, 1,738.80 um), so
that a partition placed on that grid has its rows (3.78 um) and the
reserved Metal5 tracks (1.68 um) in line with the top's; 15.12 um is the
least common multiple of the two. The top band takes the rest of a core of
577 rows, 442.26 um.

The margins hold what stands outside the core. A partition keeps 16 sites
and two rows between its core and its edge, room for the pins and the
top's wires along the edge. The top keeps 20 sites at the sides and three
rows at the north for its supply ring (below), and 15.12 um at the south,
which puts the partitions on the 15.12 um grid.

Settings
--------

Four numbers in ``flow/outline.mk`` set the outline: the partition's width
and height, the channel between partitions and the height of the top band.
With them stand the margins, in sites at the sides and rows at the south
and north (16, 2 and 2 for a partition, 20, 4 and 3 for the top).
``flow/scripts/outline.tcl`` turns these into the die and core of both
levels (``DIE_AREA`` and ``CORE_AREA`` of each ``config.mk``) as above: the
top's core is four partitions and three channels wide and a partition and
the band high. It stops the flow when a number is off its grid, that is
a partition width that is not a whole number of sites, a partition height
off the 15.12 um grid, a channel off the sites or a band height off the
rows. A width of 1,009 um, for example, is refused with 1,008.96 and
1,009.44 um offered.

Nothing else in the flow is typed from the outline. The top's macro script
spreads the partitions over the core's width with equal channels, the
weight memories stand against the core's north edge around the die's
middle, the pins are placed by the memories' places, and the grid, the
reserved tracks and the spare cells find the die, rows and macros in the
layout. Two figures of the sign-off configuration follow the outline as
well, and are written by scripts rather than typed:

* ``make outline-goals`` writes each level's die-area goal (its own
  ``signoff/NAME.toml``) from the settings. The specification's locked
  goals (9,760,000 and 1,875,000 um2) stay as ceilings.
* ``make supply-feeds`` writes the top's supply feed points into
  ``signoff/irx_top.common.toml``, one at each end of every TopMetal2 strap
  of the placed top (Static drop, below).

Both must be run again when the outline changes. On release 1.1's content
the settings give the outline above, and both levels' placed and routed
DEFs, views and feed points came out equal to those of commit 178bc70 (run
r16).

Partition
=========

.. figure:: irx_fbank.png
   :width: 360px

   ``irx_fbank`` as routed in run r11, from its GDS (``make picture``).
   North is up. The four memory strips (orange) stand against the east
   edge of the core, the delay line at the south edge, then the prototype
   and the transform buffer. The placed cells are drawn as density (blue),
   and the TopMetal1 supply straps faint grey.

.. list-table:: Memories of ``irx_fbank``, lower-left corners in um
   :header-rows: 1

   * - Instance (by master)
     - x
     - y
     - Orientation
     - Pins face
   * - delay line, even words
     - 231.84
     - 7.56
     - MX
     - north, window band
   * - delay line, odd words
     - 653.28
     - 7.56
     - MX
     - north, window band
   * - prototype
     - 285.12
     - 733.32
     - R0
     - south, window band
   * - transform buffer
     - 384.00
     - 854.28
     - MX
     - north, transform band

Every signal pin of the kit's memories is on the south edge of its master,
so a strip whose pins face north is mirrored (MX). The strips stand against
the east edge of the core. The two delay-line memories are 10 sites apart,
even words west. The prototype and the transform buffer stand back to back,
the buffer on the first row line above the prototype (2.18 um higher). The
two memories' Metal4 supply pins reach their facing edges, so abutted
memories would short VDD to VSS there.

The height between the strips is divided between the two bands: the window band
(ingest, window lanes and control) takes 45% of the 1,193.79 um left, and
the transform band the rest. The share is that of the placed cell area
below and above the strips, so both bands come out near 40% full. The
prototype's place is snapped down to the row grid.

The west side of the core is the channel for the signals between the two
bands (samples in, folded values out, the coefficient port and the clock
trunk). It is 224.16 um wide beside the delay-line pair, 277.44 um beside
the prototype and 376.32 um beside the transform buffer.

Cells keep 10 sites off the sides of a memory and two rows off its top and
bottom (``MACRO_PLACE_HALO``), which leaves the memories' Metal2 pins room
to fan out.

All partition pins are on the north edge, on Metal4. The clock, reset,
sample, slip, coefficient and enable ports stand over the west channel,
west of the transform buffer; the subband stream, status and scan ports
take the rest of the edge. Buses keep their bit order.

Top
===

.. list-table:: Macros of ``irx_top``, lower-left corners in um
   :header-rows: 1

   * - Instance (by master)
     - x
     - y
     - Orientation
   * - ``u_fbank0`` to ``u_fbank3``
     - 9.60 + 1,107.36 k
     - 15.12
     - R0, pins north
   * - weight memory 0
     - 1,394.72
     - 2,003.40
     - R0, pins south
   * - weight memories 1 and 2
     - 2,239.68 and 3,084.64
     - 2,003.40
     - R0, pins south

The partitions go west to east in the order of their instance names, so
``u_fbank0`` (L-N) is next to the ADC pins. The channels between them carry
no signal of their own and get placement blockages.

The weight memories line the north edge of the core with their pins facing
the combiner below them. A gap of 126 sites (60.48 um) at the middle of the
edge holds the ``clk_core`` pin, and below it the root buffer and the root
clock gate; the other weight memories stand 126 sites apart too, for the
combiner's wires. West of the memories, 1,385 um of the band hold the
sample FIFOs and the register file; east of them, 540 um hold the output
stage.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``adc_*``, ``clk_adc``, ``rst_adc_n``, ``fe_corr*``
   * - east
     - ``sv_*``
   * - north, west of the weight memories
     - ``h*`` (AHB-Lite, ``hclk``, ``hresetn``)
   * - north, in the middle gap
     - ``clk_core``
   * - north
     - ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``

Pins on the north and south edges are on Metal4, those on the east and west
edges on Metal3.

Grids
=====

.. list-table::
   :header-rows: 1

   * - Grid
     - Pitch (um)
     - Reason
   * - sites
     - 0.48
     - the cells' site
   * - rows
     - 3.78
     - the cells' height
   * - tracks, Metal1 to Metal5
     - 0.48 in x, 0.42 in y
     - the cells' pin grid (the platform's Metal5 tracks would miss it)
   * - reserved Metal5 tracks
     - 1.68
     - every fourth Metal5 track, counted from the die's origin
   * - partition places
     - 15.12
     - rows and reserved tracks both
   * - TopMetal1 straps
     - 75.60 a pair, 2.20 wide
     - five steps of 15.12
   * - Metal4 stripes
     - under each strap, 1.20 wide
     - ties every rail it crosses
   * - via stacks, Metal4 to TopMetal1
     - 15.12 along each strap
     - nine reserved-track steps
   * - Metal5 straps over memories
     - 15.12 a pair, 1.00 wide
     - between reserved tracks
   * - TopMetal2 straps (top)
     - 75.60 a pair, 4.00 wide
     -

Power grid
==========

Both levels have Metal1 rails and TopMetal1 straps; the partition's straps
are its supply pins. A reserved Metal5 track every 1.68 um leaves 1.48 um
of free Metal5 between two tracks, and a TopVia1 needs a Metal5 pad 0.62 um
high. Centred between two tracks the pad keeps 0.43 um to each, but rails
are 3.78 um apart, so only one rail in four would fall where a pad fits. A
narrow Metal4 stripe under each strap therefore ties every rail it crosses,
and the stacks from Metal4 to TopMetal1 (one TopVia1 cut over three Via4
cuts) stand only at the centres between reserved tracks, one every 15.12 um.
With one stack carrying up to 1.2 mA by the current limits of its cuts, a
partition has over 1,000 stacks on each net, far more than its current
needs.

The memories' supply pins are on Metal4, inside the strips. Metal5 straps
1.00 um wide cross them, centred between reserved tracks, where they keep
the 0.24 um spacing that a wide Metal5 wire needs; the straps of a pair are
four track steps apart. Every memory of one master must then stand at the
same place against the reserved tracks, which the power-grid script checks.

The top adds TopMetal2 straps over the whole die, which are its supply pins,
and joins the partitions' TopMetal1 pins from them by vias. Over the
partitions these straps meet nothing of the top's own, so a ring of
TopMetal1 and TopMetal2 (2.00 um wide, 2.00 um apart) in the core margin
joins their ends. The grid generator keeps its shapes about 3.3 um away from
a partition's TopMetal1 obstruction, so the ring stands 3.50 um outside the
core.

The flow stops if any supply shape on Metal5 comes nearer a reserved track
than the spacing its width asks for, and the reserved tracks are then
blocked over the whole die for all later wires.

Static drop
-----------

The drops of the two levels add, so we share the specification's 3% for
each rail out as 1.0% for a partition and 2.0% for the top. Sign-off feeds
a partition over its TopMetal1 pins. For the top we take the chip as
wire-bonded with the kit's pad ring, whose core ring meets both ends of
every TopMetal2 strap at the block's west and east edges. Those 58 strap
ends of each net are the top's feed points in
``signoff/irx_top.common.toml``, written from the placed top by ``make
supply-feeds``, and nothing feeds the block inside its edges. All current then crosses the die
along the horizontal TopMetal2 straps (16 ohm from end to end), and the
drop is largest halfway along them, over ``u_fbank1`` and ``u_fbank2``.

.. list-table:: Static drop at sign-off, typical corner, on the workload
   :header-rows: 1

   * - Level
     - Power (mW)
     - VDD
     - VSS
     - Share
   * - ``irx_fbank``
     - 52.0
     - 1.72 mV (0.14%)
     - 1.28 mV (0.11%)
     - 1.0%
   * - ``irx_top``
     - 244.4
     - 15.2 mV (1.27%)
     - 15.0 mV (1.25%)
     - 2.0%

The top counts each partition with the power of its own sign-off run, so a
cell in a partition sees at most about 1.4% of drop from the block's edge.
The grid therefore stays as it is, with 0.7% of the top's share in hand.

Clock trees
===========

Each level builds its trees after placement, of the kit's buffers alone
(``sg13g2_buf_1`` to ``sg13g2_buf_16``), with clusters of at most eight
sinks, the fanout limit of the kit's Liberty. The tree builder's own
non-default rule is off, because the trunk rule replaces it.

A trunk is every clock net on the way from a clock port to a partition's
clock pin, or to the input of a buffer or inverter that drives further
cells. Nets that reach only register, memory or clock-gate pins are leaves.
Every trunk gets the rule ``clock_trunk`` (Metal4 and Metal5 at the
layer's width and twice its spacing) and is routed on those two layers
only. Below Metal4 a trunk may only reach its pins, within 1.0 um of each.
Two things break that unless the flow acts:

* A trunk pin under a Metal4 supply stripe is reached over a Metal3 jog of
  about 1.4 um. Before routing, every clock cell with such a pin moves by
  the fewest sites that keep its trunk pins 0.6 um clear of the stripes.
* Another trunk passing over a pin at double spacing forces the same jog.
  After detailed routing, the cell of each such pin moves by the length of
  its jog and the nets of every moved cell are routed again, for up to
  five rounds. The routed partitions so far needed one to three rounds of
  one or two cells.

The memories' clock pins are taken off the clock before the tree is built,
so that the builder gives them no branch of their own. Afterwards each
memory gets a buffer of its own beside its clock pins, a twin of the nearest
leaf buffer on that buffer's input net, so it is clocked at the same depth
as the registers. A leaf net itself seldom has room under the fanout limit.
In the top the weight memories hang on the tree behind the root clock gate,
as the RTL clocks them.

The top's tree takes each partition's clock pin as a sink whose own latency
comes from the partition's timing view (``max_clock_tree_path``), so the
top's registers are clocked about as late as the partitions' registers (1.1
ns at a partition pin, 2.5 ns at the top's registers, at the slow corner).

Timing repair after the tree and again after global routing keeps 0.15 ns
of hold at the fast corner in the partition and 0.10 ns at the top.
Detailed routing and sign-off's extraction at minimum RC took up to 80 ps
from the hold of the partition's memory inputs after a repair to 0.10 ns.

Routing
=======

Both levels route signals on Metal2 to Metal5. Global routing keeps back
65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5, which leaves the
crowded lower layers to pin access. Detailed routing starts only from a
global route without overflow whose setup slack at the slow corner is no
worse than -0.1 ns.

The top's checks see a partition only through its abstract. Each partition
input therefore gets an antenna diode (``sg13g2_antennanp``) beside its pin,
and each gate that a partition drives gets one beside it, before global
routing. The abstract keeps the real shapes of a 3 um band along the
partition's edge and blocks the rest of each layer, so that the top's
router can reach the pins on the north edge.

Only fill cells (``sg13g2_fill_1``, ``sg13g2_fill_2``) fill the rows, since
the kit's decap cells break Metal1 spacing.

Spare cells
===========

Each level carries spare cells for metal-only changes, about 1% of its
cells. They stand in groups of eight, each group in one row:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_tielo``
     - 1
     -
   * - ``sg13g2_inv_2``
     - 2
     - low
   * - ``sg13g2_nor2_1``
     - 1
     - low
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``D`` low, ``RESET_B`` high, ``CLK`` on ``clk_core``, ``SCE`` on
       ``scan_en``, ``SCD`` stitched
   * - ``sg13g2_mux2_1``
     - 1
     - low
   * - ``sg13g2_nand2_1``
     - 1
     - high
   * - ``sg13g2_tiehi``
     - 1
     -

The two tie cells of a group hold every input of its spare cells. The
NAND's inputs and the flop's reset go high and the rest low, so that no tie
drives more than the eight pins that the kit's fanout limit allows. Every
output is left open. The flop is clocked from the ``clk_core`` pin, ahead
of every clock gate, so that a change can build any register from it, with
the group's multiplexer as its enable. It is a scan flop like the others
and joins its level's ``clk_core`` chains (Scan chains, below).

``flow/scripts/spare_cells.tcl`` adds the groups after the first global
placement, before the chains are stitched. The count is 1% of the level's
cells at that point (the netlist with its scan flops and tie cells), over
the six spare cells of a group, rounded up: 57 groups in a partition and
52 in the top for release 1.1's content. The script takes the rows as cut
round the macros, less the placement blockages, and lays a square lattice
over the core with one point for each group's share of that row area,
alternate lines offset by half a step. It makes the step as coarse as
still gives a point to every group and thins out any surplus evenly. Each
group is centred on its point in the row that holds it, on the sites, and fixed
there, so global and detailed placement work round it. A flop has five
or more signal pins, so it keeps one free site on each side inside its
group, and the padding rule holds whatever stands next to the group. In
the partition the groups stand about 158 um apart, and in the top about
161 um, in the band only.

Repair, the clock tree and legalization keep them. The gates, ties and tie
nets are marked dont_touch, so that no repair round removes or sizes them,
an ECO's included. The present flow kept them unchanged without the marks
as well (r16). The flops are not marked, since the tree builder stops on a
sink that it may not touch, and they are sinks of the ``clk_core`` tree
like any register. The tree is built of buffers alone, because with the
spare flops among its sinks the builder otherwise took inverters and
doubled the partition's tree (r16). They
count in the area like every other standard cell (fill aside), and the
floorplan check's utilization includes them.

.. list-table:: Spare cells in release 1.1's content (run r16)
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Tie cells
     - Area (um2)
     - Share of the routed level
   * - ``irx_fbank``
     - 57
     - 342
     - 114
     - 7,136
     - 1.0% of the cells, 1.1% of the cell area
   * - ``irx_top``
     - 52
     - 312
     - 104
     - 6,510
     - 0.9% of the cells, 1.3% of the cell area

Scan chains
===========

The chains are stitched by location after the first global placement. The
flops of a clock are laid on a path that snakes through horizontal bands,
each twice the mean distance between flops high, and the path is cut into
that clock's chains. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flops a chain, release 1.1
     - With spare flops (r16)
   * - ``irx_fbank``
     - 0 to 4
     - ``clk_core``
     - 975
     - 986 or 987
   * - ``irx_top``
     - 20 to 23
     - ``clk_core``
     - 452
     - 465
   * - ``irx_top``
     - 24
     - ``clk_adc``
     - 996
     - 996
   * - ``irx_top``
     - 25
     - ``hclk``
     - 558
     - 558

The top's chains 0 to 19 are the partitions' own, five each, brought to the
top's pins. The flow stops when a chain would hold over 1,000 flops. The
spare flops run on ``clk_core`` at both levels, since the top's one
``clk_adc`` chain has room for four more flops only.
