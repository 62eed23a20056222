==================
Integration notes
==================

The inner receiver ``irx_top`` is a hardened block for the modem chip. It
takes 12-bit samples from the four coupler ports of the front end on
``clk_adc``, returns a sample-clock correction to the front end, delivers
equalized soft values to the FEC decoder on ``clk_core``, and is configured
by firmware over AHB-Lite on ``hclk``. Inside, four copies of the filter-bank
partition ``irx_fbank`` stand along the south edge. The plan
(``doc/plan.rst``) describes the design, and ``doc/interface.rst`` specifies
what is seen at the ports and registers.

The partition has passed sign-off (run r06). The top has passed a partial
sign-off run and its whole run is still going, so the block is not signed
off yet. The open items are listed at the end.

Hand-off views
==============

No single make target builds the hand-off. Each view comes from the target
below, and building the top builds the partition first. Files are under
``build/flow/top/`` unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
   * - GDS, with the partitions and the kit's memories merged in
     - ``final.gds`` (and ``final.def`` of the same run)
     - ``make gds-top``
   * - LEF abstract
     - ``views/irx_top.lef``
     - ``make views-top``
   * - Liberty, slow, fast and typical corners
     - ``views/irx_top_slow.lib``, ``_fast.lib``, ``_typ.lib``
     - ``make views-top``
   * - routed netlist
     - ``views/irx_top.v``, with the partition's
       ``build/flow/fbank/views/irx_fbank.v``
     - ``make views-top``, ``make views-fbank``
   * - SPEF
     - ``views/irx_top.spef``, with the partition's
       ``build/flow/fbank/views/irx_fbank.spef``
     - ``make views-top``, ``make views-fbank``
   * - SDC, functional mode
     - ``constraints/irx_top.ports.sdc`` and ``irx_top.func.sdc``
     - in the repository
   * - SDC, scan shift
     - ``constraints/irx_top.ports.sdc`` and ``irx_top.shift.sdc``
     - in the repository
   * - rules report
     - ``build/checks/rules-top.rpt`` (and ``rules-fbank.rpt``)
     - ``make rules-top TOP_RULES_DEF=build/flow/top/final.def
       TOP_RULES_STAGE=``

The rules targets check the placed layout unless they are given the routed
DEF, as above. The Liberty views are of functional mode and keep the
block's own clock tree latency, without source latency, so the chip's tree
can balance against them. The SDC files set their port delays with
``at_mean_arrival``, a procedure that they source from the sign-off
installation, and a chip flow without it must supply the procedure or
replace those delays.

Outline and pins
================

The die is 4,418.88 x 2,207.52 um, with partitions of 1,077.60 x 1,738.80 um
(commit 153e7f4, routed in r05). Pins on the west and east edges are on
Metal3, those on the north edge on Metal4, and the south edge has none.
Buses keep their bit order. The positions below are those of the r05
layout of commit 153e7f4, and the LEF gives the final ones.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Where
   * - west
     - ``adc_ln``, ``adc_lpe``, ``adc_npe``, ``adc_cm``, ``adc_sym_start``,
       ``clk_adc``, ``rst_adc_n``, ``fe_corr``, ``fe_corr_valid``
     - along the top band, y 1,895 to 2,194 um
   * - east
     - ``sv_valid``, ``sv_data``, ``sv_subband``, ``sv_last``, ``sv_ready``
     - along the top band, y 1,929 to 2,111 um
   * - north
     - ``h*`` (AHB-Lite, ``hclk``, ``hresetn``)
     - west of the weight memories, x 1,308 to 1,394 um (``htrans[0]``,
       which the slave does not read, at x 2.4 um)
   * - north
     - ``clk_core``
     - in the gap between the first two weight memories, x 2,239 um
   * - north
     - ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in[25:0]``,
       ``scan_out[25:0]``
     - spread along the edge, the partitions' chains over their partitions

Clocks and resets
=================

The chip provides three clocks, asynchronous to each other, and one
active-low reset for each. ``clk_adc`` is the front end's
sample clock, which ``fe_corr`` steers. The front end must follow
``fe_corr`` as a phase modulo one sample, rotating through the wrap without
repeating or skipping a sample (Inner receiver ports and registers, section
Sample-clock correction). The schedule of the plan is derived
for ``clk_core`` at 120 MHz against ``clk_adc`` at 62.5 MHz, that is
983.04 core cycles a 512-sample symbol.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset
     - Insertion delay, slow (ns)
     - Insertion delay, fast (ns)
   * - ``clk_core``
     - 120 MHz
     - ``rst_core_n``
     - 2.3 to 2.7
     - 1.0 to 1.2
   * - ``clk_adc``
     - 62.5 MHz
     - ``rst_adc_n``
     - 0.68 to 0.78
     - 0.28 to 0.33
   * - ``hclk``
     - 100 MHz
     - ``hresetn``
     - 0.57 to 0.66
     - 0.24 to 0.29

The insertion delays are from the pin to the registers, from the flat clock
report (``make flat-clocks``) on the older layouts of r04 (the partition's
route and the top's trial route). The port budgets count from the mean
arrival at the registers, so the chip's registers at these ports should
be clocked about as late, or the chip must budget the difference. The budgets themselves are in the plan
(section Timing budgets).

``rst_core_n`` and ``rst_adc_n`` are released through a synchronizer inside,
so the chip may assert and release them without regard to the clocks.
``hresetn`` goes straight to the ``hclk`` registers. The chip may assert it
at any time but must release it in step with ``hclk``, as the AHB-Lite
system's reset is, within the AHB inputs' budget. What a reset of one domain
alone does is specified in *Inner receiver ports and registers* (section
Resets of one domain). In scan shift the tester supplies all three clocks at
25 MHz and holds the resets high.

Power
=====

The block has one supply net pair, ``VDD`` and ``VSS``, with pins on
TopMetal2. They are horizontal straps across the whole width of the die,
4.00 um wide, a ``VDD`` and a ``VSS`` strap every 75.60 um with 37.80 um
between them (31 of each in the r05 layout of commit 153e7f4). Inside,
the block uses every layer from Metal1 to TopMetal2, with TopMetal1 and
TopMetal2 for its grid.

The requirement allows 3% static drop per rail at the cells. We budget 1%
inside a partition, measured from its TopMetal1 pins, and 2% in the top,
measured from the block's TopMetal2 pins, since the two drops add. The chip's
drop up to the TopMetal2 pins adds to both, so the chip may spend what the
measured drops leave of the 3%. At the typical corner with the workload's
activity, sign-off measured 0.14% on ``VDD`` and 0.11% on ``VSS`` in the
partition (r06), and the top dropped 1.27% on ``VDD`` and 1.25% on ``VSS``
(r05, confirmed on ``VDD`` by the top's partial sign-off run). A cell in a
partition thus sees about 1.4%, which leaves the chip about 1.6% of each
rail. The top's figure holds only if the chip feeds every TopMetal2 strap at
both ends, on the block's west and east edges, as a core ring inside the
kit's pad ring does. Its drop builds along the 4.4 mm straps between those
ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
     - Status
   * - block at full load, standard cells
     - 136.0 mW
     - ``make idle-power-routed``, routed netlists of both levels with
       their extracted parasitics, slow corner, activity of the
       testbench's workload run
     - measured (r08)
   * - block at full load, memories
     - 64.2 mW
     - as above
     - measured (r08)
   * - block idle (receive disabled, samples arriving), standard cells
     - 4.37 mW
     - as above, activity of the idle scenario
     - measured (r08)
   * - idle against full load, standard cells
     - 3.21% (the requirement allows 15%)
     - as above
     - measured (r08)
   * - one partition at full load, all cells and memories
     - 51.99 mW
     - sign-off power check on the partition (r08), typical corner,
       activity of the workload run
     - signed off, typical corner only
   * - block at full load, the top with the four partitions
     - 242.5 mW
     - sign-off power check on the top (r08), typical corner, activity of
       the workload run
     - signed off, typical corner only

With the root clock gate held open (``make idle-power-faults``, on the
synthesized netlists), the idle scenario gives 32.6% of full load, so the gate
carries the idle figure.

Reserved Metal5 tracks
======================

One Metal5 track in four is reserved for the chip's front-end-to-MAC nets,
over the whole outline. The tracks run east to west across the full width of
the die. They are 1.68 um apart (four times the 0.42 um Metal5 pitch), and
the first lies on the die's south edge (offset 0), so the tracks stand at
y = 0, 1.68, 3.36 um and so on from the block's origin. The block keeps each one free with an
obstruction of the minimum Metal5 width (0.20 um) centred on it, and no
signal, clock or supply shape of the block comes nearer than its spacing.
The die height is a whole number of track pitches (1,314 in the current
settings), so the tracks stay in place when the block is mirrored about its
horizontal axis. The chip must place the block with its origin on its own
1.68 um track grid in y.

Test
====

The block is full scan, with 26 chains, each on one clock and each brought to
its own pin pair at the top. No chain holds more than 975 flops, against a
limit of 1,000.

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Runs through
     - Flops a chain
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk_core``
     - ``u_fbank0``
     - 975
   * - ``scan_in[9:5]``, ``scan_out[9:5]``
     - ``clk_core``
     - ``u_fbank1``
     - 975
   * - ``scan_in[14:10]``, ``scan_out[14:10]``
     - ``clk_core``
     - ``u_fbank2``
     - 975
   * - ``scan_in[19:15]``, ``scan_out[19:15]``
     - ``clk_core``
     - ``u_fbank3``
     - 975
   * - ``scan_in[23:20]``, ``scan_out[23:20]``
     - ``clk_core``
     - top
     - 399 or 400
   * - ``scan_in[24]``, ``scan_out[24]``
     - ``clk_adc``
     - top
     - 972
   * - ``scan_in[25]``, ``scan_out[25]``
     - ``hclk``
     - top
     - 560

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Scan shift
     - Effect at 1
   * - ``scan_en``
     - 0
     - 1
     - every flop takes its scan input
   * - ``test_mode``
     - 0
     - 1
     - every clock gate is open, and ``rst_core_n`` and ``rst_adc_n`` go
       from their pins to their flops past the synchronizer, as ``hresetn``
       always does

Shift is timed at 40 ns on all three clocks, with every pin driven and
strobed at 10 ns. Capture, with ``test_mode`` at 1 and ``scan_en`` at 0, is
not a signed-off mode. The flow repaired those paths at the functional
periods, but no sign-off mode times them. The memories' BIST ports are
tied off in their wrappers, so the block offers no memory test.

Open items
==========

Both levels passed a whole sign-off run on the layouts of commit 2670c87
(r08), with DRC, LVS and antenna clean; the top's run leaves out the kit's
extra DRC rules, as a release does above 10,000 cells. The top's abstract
leaves the reserved Metal5 tracks open: a band of a minimum wire and its
spacing is cut out of the Metal5 obstruction at each one. These items are
still open:

* The front end must mark only the first sample of each acquisition,
  since every mark restarts a running receiver (design review DR-16). The
  RTL that restarts on it has not yet been laid out or signed off.
* The power figures of the sign-off runs are of the typical corner; the
  slow-corner figures come from the project's own power run.
