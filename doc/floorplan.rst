==========
Floorplan
==========

The inner receiver is a 2:1 rectangle. The four filter-bank partitions stand
in a row along the south edge, and the top's own logic fills a band along
the north edge above them. Inside a partition the memories are stacked as
strips with their pins facing the logic that uses them. The sizes below are
those of release 2.0's routed layouts. The outline of both levels is set in
``flow/outline.mk``, the other settings live in ``flow/fbank/config.mk`` and
``flow/top/config.mk``, and the scripts that place the macros, pins, ties
and spare cells find them by master and port name.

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

.. list-table:: Standard cells of release 2.0 (run r17)
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Registers
     - Area at synthesis (um2)
     - Area placed (um2)
     - Area routed (um2)
     - Growth from placement
   * - ``irx_fbank``
     - 25,540
     - 4,428
     - 433,017
     - 524,149
     - 545,160
     - 4.0%
   * - ``irx_top`` (own cells)
     - 25,524
     - 2,906
     - 356,506
     - 426,912
     - 441,658
     - 3.5%

The placed area is that of the placement stage, after the scan flops have
replaced the plain ones, the ties have been shared and the spare cells and
port buffers added. The growth to the routed layout is the clock trees,
the hold buffers (most of them at the memory inputs of the partition) and
timing repair. All areas are LEF outlines with the antenna diodes, as
``make area-breakdown`` counts them.

The outline of release 2.0 is sized from this content as routed on release
1.1's outline, spare cells and shared ties included (run r17). There the
partition held 544,688 um2 of cells and the top 442,120 um2, so the block
held 4 x (544,688 + 403,270) + 442,120 + 450,307 = 4,684,259 um2, 48.8% of
that outline's core. Release 1.1 ended with about 16,000 um2 under the 52%
target, and the spare cells then brought 35,000 um2 and the layouts round
them 43,000 um2 more (r16), while two placements of the same content
differed by 0.2% of the core. We therefore keep 1% of the core in hand and
size the core for 51%: 4,684,259 / 0.51 = 9.18 mm2.

Outline
=======

.. list-table:: Outline of release 2.0, utilization of the routed layouts (run r17)
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization routed
   * - ``irx_top`` (whole block)
     - 4,322.88 x 2,162.16
     - 9.60, 15.12 to 4,313.28, 2,150.82
     - 51.0%
   * - ``irx_fbank``
     - 1,053.60 x 1,693.44
     - 7.68, 7.56 to 1,045.92, 1,685.88
     - 54.4%
   * - top band
     - 4,303.68 x 442.26
     -
     - 46.9%

We split the core between the partitions and the top band so that both end
near the target, the partitions a little above it, since their logic sits in
two bands between long memory strips and routes mostly within a band.

The width comes first. A 2:1 die whose core holds 9.18 mm2 is about
4,322 x 2,161 um. Four partitions and three channels fill the core exactly,
and the core keeps 9.60 um at each side, so a partition is
(4,322 - 19.20 - 3 x 29.76) / 4 = 1,053.4 um, rounded up to a whole number
of sites: 2,195 sites, 1,053.60 um, and 4 x 1,053.60 + 3 x 29.76 =
4,303.68 um of core. The channels are 62 sites wide, the largest number of
sites under the specification's 30 um. The partition's core is 1,038.24 um
wide, which holds the widest strip (the delay-line pair, 838.08 um) and
leaves 200.16 um of channel west of it.

The core is then 565 rows (2,135.70 um) high, for 9.19 mm2. The band keeps
release 1.1's 117 rows (442.26 um), which puts the top's 892,000 um2 at
46.9% of it, and the partitions take the rest, 1,693.44 um. The partition
height is a multiple of 15.12 um (112 steps), so that a partition placed
on that grid has its rows (3.78 um) and the reserved Metal5 tracks
(1.68 um) in line with the top's; 15.12 um is the least common multiple of
the two. The die is 4,322.88 x 2,162.16 um, a ratio of 1.999.

On this outline the routed block holds 4,685,687 um2, 51.0% of the core,
which leaves 93,800 um2 (1.0% of the core) under the target. The placed
block is at 49.9%.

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

Both must be run again when the outline changes. On release 1.1's outline
(1,077.60 x 1,738.80 um partitions and a 4,418.88 x 2,207.52 um die) the
settings reproduced both levels' placed and routed DEFs, views and feed
points of commit 178bc70 (run r16). For release 2.0's outline both were run
on the placed top of run r17, which has 28 TopMetal2 straps of ``VDD`` and
29 of ``VSS``.

Partition
=========

.. figure:: irx_fbank.png
   :width: 360px

   ``irx_fbank`` of release 2.0 as routed in run r20, from its GDS (``make
   picture``). North is up. The four memory strips (orange) stand against the east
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
     - 207.84
     - 7.56
     - MX
     - north, window band
   * - delay line, odd words
     - 629.28
     - 7.56
     - MX
     - north, window band
   * - prototype
     - 261.12
     - 714.42
     - R0
     - south, window band
   * - transform buffer
     - 360.00
     - 835.38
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
(ingest, window lanes and control) takes 45% of the 1,148.43 um left, and
the transform band the rest. The share is that of the placed cell area
below and above the strips, so both bands come out near 40% full. The
prototype's place is snapped down to the row grid.

The west side of the core is the channel for the signals between the two
bands (samples in, folded values out, the coefficient port and the clock
trunk). It is 200.16 um wide beside the delay-line pair, 253.44 um beside
the prototype and 352.32 um beside the transform buffer.

The control (``u_control``) takes the slip and sample inputs from pins over
that channel, with 3.8 ns of the period left by the ports' budget. Its 59
registers are held in the channel beside the window band, between the
delay-line pair and the prototype, by an inclusive region that the macro
script draws from the memories' places (``FBANK_WEST_UNITS``). Left free on
this outline, the placer took them 500 um east, and the paths from the
ports missed the budget by 0.75 ns at placement, 1.0 ns of it in the wire
from the pins (run r17).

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
     - 9.60 + 1,083.36 k
     - 15.12
     - R0, pins north
   * - weight memory 0
     - 1,346.72
     - 1,958.04
     - R0, pins south
   * - weight memories 1 and 2
     - 2,191.68 and 3,036.64
     - 1,958.04
     - R0, pins south

The partitions go west to east in the order of their instance names, so
``u_fbank0`` (L-N) is next to the ADC pins. The channels between them carry
no signal of their own and get placement blockages.

The weight memories line the north edge of the core with their pins facing
the combiner below them. A gap of 126 sites (60.48 um) at the middle of the
edge holds the ``clk_core`` pin, and below it the root buffer and the root
clock gate; the other weight memories stand 126 sites apart too, for the
combiner's wires. West of the memories, 1,337 um of the band hold the
sample FIFOs and the register file; east of them, 492 um hold the output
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
edges on Metal3. Release 2.0's layout placed each pin within these regions
near the logic that it serves. From release 2.1 on every signal pin stays
where release 2.0 put it, so that the chip keeps the same abstract:
``flow/top/pin_positions.tcl``, written by ``make pin-positions`` from
release 2.0's routed top, fixes them, and ``make pins-routed-top`` checks
the routed top against it.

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
every TopMetal2 strap at the block's west and east edges. Those strap ends
(56 of ``VDD`` and 58 of ``VSS`` on release 2.0's outline) are the top's
feed points in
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
  one or two cells. Two cases do not yield to a move. A buffer whose input
  and output are both trunks has its two pins too close for two drops at
  double spacing, so it takes the next larger clock buffer of the tree's
  list instead, whose output pin reaches farther. A partition's clock pin
  at the top cannot move, so the top's trunk to it is routed again with
  Metal2 and Metal3 blocked within 2 um of the pin for that round, and
  comes down onto the pin on Metal4. Release 2.0's layouts needed two
  resized buffers in the partition and, in one build, two partition pins
  at the top (run r17).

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

Tie cells
=========

Every flop of the kit has a reset pin, so a flop without a reset holds its
``RESET_B`` high from a tie cell, and each memory has its test inputs and
unused pins tied. Release 2.0's partition has 4,042 such flops and 686 tied
memory pins, and the top has 2,017 tied cell pins and 621 tied memory pins.
The floorplan gives every tied pin a tie of its own. Placement's design
repair then merges the ties of the flops but gives every memory pin its own
tie again, which left 1,286 ties in the partition (9,334 um2) and 962 in the
top (6,982 um2) on release 1.1's outline (run r17).

``flow/scripts/share_ties.tcl`` shares them by location after the first
global placement, ahead of the spare cells and the scan chains. It finds
the tie cells by query (a core master whose one signal pin is an output)
and takes each kind apart. The loads are ordered in bands, and each load
not yet served starts a group with the nearest free loads within reach, up
to the limits below. The group's first tie serves it from the group's
centre, and the others are deleted. Memory and partition pins are grouped
apart from cells, since their slew limits are tighter and they stand still
while the cells move in the later placement. Each shared tie and its net
is marked dont_touch, because design repair would otherwise give every
memory pin a tie of its own again. Ties marked dont_touch (the spare cells'
own) and ties that drive a port (the scan outputs, until the chains take
them) are left as they are.

A tie cell has no timing arc, so the timer gives its net no slew, and the
load limit comes from the cells' transistor netlists. ``make tie-drive``
releases each tie from the other rail into a load at the slow corner
(1.08 V, 125 C, slow models):

.. list-table:: Tie drive at the slow corner, 10% to 90% (run r17)
   :header-rows: 1

   * - Load (fF)
     - ``sg13g2_tiehi`` (ns)
     - ``sg13g2_tielo`` (ns)
   * - 50
     - 0.45
     - 0.30
   * - 100
     - 0.89
     - 0.58
   * - 200
     - 1.77
     - 1.16
   * - 300
     - 2.64
     - 1.74

The high tie, 8.9 ns/pF, sets the limits:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - From
   * - ``TIE_SHARE_FANOUT``
     - 8
     - the kit's fanout limit, which sign-off holds
   * - ``TIE_SHARE_MAX_LOAD``, cells
     - 0.20 pF
     - the cells' slew limit of 2.51 ns less the flow's 20% margin (0.225
       pF), and the kit's 0.3 pF less 20%
   * - ``TIE_SHARE_MAX_LOAD``, memory and partition pins
     - 0.05 pF
     - the memories' slew limit of 0.595 ns less 20% (0.053 pF)
   * - ``TIE_SHARE_WIRE_CAP``
     - 0.19 fF/um
     - the flow's wire estimate plus the 11% of sign-off's extraction
   * - ``TIE_SHARE_DISTANCE``
     - 75 um
     - below

The load of a group counts its pins' capacitance and a star of wire from
its first load to each other load. Eight flop resets (4.8 fF each) within
reach of the first take at most 39 fF of pins and 7 x 75 um of wire, 139
fF in all, and the limit would allow a reach of 120 um. Trial groupings of
the partition gave 958, 679, 630 and 624 ties at a reach of 30, 50, 75 and
100 um, so we take 75 um, past which the count hardly falls.

.. list-table:: Tie cells routed on release 1.1's outline, without and with sharing (run r17)
   :header-rows: 1

   * - Level
     - Ties on cells
     - Ties on memory pins
     - Tie area (um2)
     - Level's cell area (um2)
   * - ``irx_fbank``, repair's merge alone
     - 600
     - 686
     - 9,334
     - 551,888
   * - ``irx_fbank``, shared
     - 519
     - 111
     - 4,573
     - 544,688
   * - ``irx_top``, repair's merge alone
     - 341
     - 621
     - 6,982
     - 446,651
   * - ``irx_top``, shared
     - 276
     - 105
     - 2,765
     - 442,120

Sharing takes 4,761 um2 of ties off a partition and 4,217 um2 off the top,
23,261 um2 off the block, and the spare cells, counted after it, come to 44
groups at each level instead of 51 and 48. On the release's own outline the
routed tie nets carry at most 96 fF in the partition and 168 fF in the
top on cells (1.5 ns by the table), and 49 fF on memory pins (0.26 ns on a
high tie, 0.28 ns on a low one). No repair after placement changes them: the
count and fanout of every tie are the same at placement, after the clock
tree, after routing and in the final layout.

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
placement, after the ties are shared and before the chains are stitched. The count is 1% of the level's
cells at that point (the netlist with its scan flops and tie cells), over
the six spare cells of a group, rounded up: 57 groups in a partition and
52 in the top for release 1.1's content, and 44 at each level for release
2.0's, whose ties are shared by then (run r17). The script takes the rows as cut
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
     - Release 2.0 (r17)
   * - ``irx_fbank``
     - 0 to 4
     - ``clk_core``
     - 975
     - 986 or 987
     - 894 or 895
   * - ``irx_top``
     - 20 to 23
     - ``clk_core``
     - 452
     - 465
     - 458
   * - ``irx_top``
     - 24
     - ``clk_adc``
     - 996
     - 996
     - 560
   * - ``irx_top``
     - 25
     - ``hclk``
     - 558
     - 558
     - 558

The top's chains 0 to 19 are the partitions' own, five each, brought to the
top's pins. The flow stops when a chain would hold over 1,000 flops. The
spare flops run on ``clk_core`` at both levels, since the top's one
``clk_adc`` chain has room for four more flops only.
