==================
Integration notes
==================

The inner receiver ``irx_top`` is a hardened block for the modem chip, on
IHP SG13G2. It takes 12-bit samples from the four coupler ports of the
power-line front end on ``clk_adc``, returns a sample-clock correction to
the front end, streams equalized 16-bit soft values to the FEC decoder on
``clk_core``, and is configured by firmware over AHB-Lite on ``hclk``.
Inside, four copies of the filter-bank partition ``irx_fbank`` stand in a
row along the south edge, with the top's own logic and its three weight
memories in a band along the north edge. The block holds 19 memories in
all.

These notes are for the chip team, who get the hand-off folder. Where the
specification (*Inner receiver ports and registers*, and the plan, *Inner
receiver plan*) fixes a behaviour, the section named here gives it in full.

The released hand-off folder is that of release 2.2, from its release run
r26 (commit 2eb9430). In it both levels were rebuilt from the RTL in one
clean build and judged by the sign-off command at the release bars
(SIGNOFF PASS for ``irx_fbank`` and ``irx_top``), with the project's own
checks of the routed layouts, and ``make handoff`` wrote every view below
and read each one back. Release 2.2 is rebuilt from a checkout of commit
2eb9430. Unless a figure below names another run, it is r26's.

The hand-offs before it are those of release 2.1 (commit 1456ccc, run r23),
release 2.0 (commit 3b97ef8, run r21) and release 1.1 (commit 178bc70, run
r13).

Changes in release 2.2
======================

Release 2.2 mends two faults of the top's register bridge that came in with
release 2.1's mends, with the ports, registers, memories, clocks, outline,
pins and budgets of release 2.1. The partition's layout is release 2.0's,
with the same routed DEF.

.. list-table::
   :header-rows: 1

   * - Behaviour at the ports
     - Release 2.1
     - Release 2.2
   * - ``PROTO_HI`` or ``WEIGHT_DATA5`` write after ``hresetn`` met a
       memory transfer that the core domain had taken
     - could end with OKAY with the word not written
     - OKAY only once the word is written; the write holds the bus until
       the core domain has finished the transfer that ``hresetn`` met
   * - ``hresetn`` during a stall of ``sv_ready`` that holds a weight commit
       written in the read of its own subband
     - that subband of one symbol could take the next commit's weights, and
       that commit could end with OKAY with its word not written
     - the subband takes the written commit's weights; a commit started
       after the release holds the bus until the stall ends
   * - memory transfers back to back
     - a new transfer started once the previous acknowledge had fallen
     - a new transfer starts once the core side reports itself idle, a few
       ns later (the workload's 688 transfers take about 2.1 us more)

Changes in release 2.1
======================

Release 2.1 mends six faults of the top's own logic that simulation against
the specification found, with the ports, registers, memories, clocks,
outline and budgets of release 2.0. The partition's layout is release
2.0's, with the same routed DEF.

.. list-table::
   :header-rows: 1

   * - Behaviour at the ports
     - Release 2.0
     - Release 2.1
   * - weight commit during a readout
     - stopped the combiner's intake for two cycles, so many commits could
       drop a symbol with ``sv_ready`` high
     - takes no readout cycle: it is written between readouts, in a stall,
       or in the read of its own subband, and may hold the bus for up to
       about 3.7 us
   * - ``PROTO_HI`` or ``WEIGHT_DATA5`` write met by ``rst_core_n``
     - could end with OKAY with the word not written
     - OKAY only once the word is written; each takes one ``clk_core``
       cycle more
   * - restart during a timing update
     - could leave the integrator stepped without a pulse
     - leaves the loop unchanged
   * - ``FE_CORR`` after an enable
     - kept the slip count of before it until the first mark
     - reads a slip count of 0 from about 75 ns after the ``CTRL`` write
   * - ``FE_CORR`` after ``rst_core_n``
     - kept the values of before the reset
     - reads 0 until the core next reports
   * - enable after a disable near a mark
     - could start on a sample written before the disable
     - starts at the first mark after the enable

.. list-table::
   :header-rows: 1

   * - View
     - Against release 2.0
   * - ``irx_top.gds``, ``irx_top.lef``
     - the same outline, signal pins (each on its layer, position and size
       of release 2.0, ``make pins-routed-top``), supply straps and reserved
       tracks; new placement and routing inside
   * - ``irx_top.v``, ``irx_top.spef``
     - a new netlist and parasitics
   * - ``irx_fbank.v``, ``irx_fbank.spef``
     - unchanged
   * - ``irx_top_slow.lib``, ``irx_top_typ.lib``, ``irx_top_fast.lib``
     - the same pins and arcs, new tables and clock latencies
   * - ``irx_top.func.sdc``, ``irx_top.shift.sdc``
     - the same constraints, with a new reference register clock pin

Changes in release 2.0
======================

Release 2.0 has the function, ports, registers, clocks, memories, cycle
counts and budgets of release 1.1, with ``LOOP`` resetting to 0x0000_0602
in the RTL itself. Its standard cells take 9.9% less area: the filter
bank's arithmetic was rebuilt from the model within the loss budget, the
sample FIFOs hold 8 words, and registers that only carried a value the
function already had are gone (``doc/plan.rst``, section Area plan). Every
view changed:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.1
   * - ``irx_top.gds``, ``irx_top.lef``
     - a smaller die, 4,322.88 x 2,162.16 um against 4,418.88 x 2,207.52
       um, with the pins on the same edges and layers at new positions
       (section Pins and budgets); the reserved Metal5 tracks on the same
       1.68 um grid from the south edge
   * - ``irx_top.v``, ``irx_fbank.v``, ``irx_top.spef``, ``irx_fbank.spef``
     - new netlists and parasitics; spare cells in both levels (section
       Spare cells)
   * - ``irx_top_slow.lib``, ``irx_top_typ.lib``, ``irx_top_fast.lib``
     - the same pins and arcs (258 pins and 486 arc sets, as in r11),
       new tables and clock latencies (section Clocks)
   * - ``irx_top.func.sdc``, ``irx_top.shift.sdc``
     - the same constraints, with a new reference register clock pin
   * - ``irx_top.rules.rpt``
     - the same result (0 trunk, padding and reserved-track violations)

The scan chains keep their pins and clocks, with new lengths (section
Test).

Changes in release 1.1
======================

ECO 1 resets ``LOOP`` to the nominal loop gains 0x0000_0602, where release
1.0 reset it to 0x0000_0A04 (``doc/interface.rst``). It adds 24 inverters
to the top's own logic and routes 51 of its nets again; nothing else in the
layout moved, and the partition is release 1.0's.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.0
   * - ``irx_fbank.v``, ``irx_fbank.spef``
     - unchanged
   * - ``irx_top.lef``
     - unchanged
   * - ``irx_top.gds``
     - changed: the 24 inverters and the 51 nets
   * - ``irx_top.v``, ``irx_top.spef``
     - changed: 24 more instances and their nets; the parasitics of the
       rerouted nets, and the coupling of the nets beside them
   * - ``irx_top_slow.lib``, ``irx_top_typ.lib``, ``irx_top_fast.lib``
     - changed in the tables of the arcs whose paths the ECO touched; the
       same pins and arcs
   * - ``irx_top.func.sdc``, ``irx_top.shift.sdc``
     - changed only in the register clock pin that the port delays name as
       their reference (the one nearest the mean clock arrival)
   * - ``irx_top.rules.rpt``
     - the same result, on the ECO layout

The read-back's slacks were the same in releases 1.0 and 1.1 but the
worst hold in shift, 0.055 ns in release 1.1 against 0.054 ns.

Hand-off folder
===============

``make handoff`` builds the folder ``build/handoff/`` from the finished
layouts and then reads every view back in a fresh session of its own. The
target fails if a view cannot be read.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Read back by
   * - ``irx_top.gds``
     - layout with the four partitions and the kit's memories merged in
     - KLayout: top cell ``irx_top``, four ``irx_fbank`` and 19 memories
   * - ``irx_top.lef``
     - abstract, with the reserved Metal5 tracks left open
     - OpenROAD: ``read_lef``, size, pins and Metal5 obstructions
   * - ``irx_top_slow.lib``, ``irx_top_typ.lib``, ``irx_top_fast.lib``
     - timing views, functional mode, one corner each
     - OpenSTA: ``read_liberty``, pins and timing arcs
   * - ``irx_top.v``, ``irx_top.spef``
     - routed netlist of the top, with the partitions as instances, and its
       parasitics
     - OpenSTA: ``link_design`` and ``read_spef``, every loaded net
       annotated
   * - ``irx_fbank.v``, ``irx_fbank.spef``
     - routed netlist and parasitics of the partition, for a hierarchical
       timing run (``read_spef -path u_fbank0`` and so on)
     - with the top, as above
   * - ``irx_top.func.sdc``, ``irx_top.shift.sdc``
     - constraints of each mode
     - OpenSTA: ``read_sdc`` with no warning, ``check_setup`` clean, and
       the slack of one corner
   * - ``irx_top.rules.rpt``
     - the manufacturability rules check of the routed top
     -

The two netlists keep the antenna diodes, whose pins the extracted nets
reach, and leave out the fill cells. The Liberty views keep the block's own
clock tree latency without source latency, so that the chip's tree can
balance against them. They are of functional mode.

Each SDC file is written by the timer (OpenSTA's ``write_sdc``) from the
sign-off constraints of its mode, on the routed top with its parasitics at
the slow and fast corners. Every number is resolved and the files call no
procedure. The port delays count from the mean clock arrival at the block's
registers, so each names a register clock pin near that mean as its
``-reference_pin``. A chip timer then counts the budget from that pin's
propagated arrival, whatever the chip's own insertion delay is. Apart from a
first line that names their source, the files keep no comments. The reason for each exception stands in the project's
constraint files and, in short, in the sections below.

In r26 the read-back timed the linked netlists of both levels with their
parasitics at the slow corner alone. It gave a worst setup slack of
+0.535 ns and hold slack of +0.236 ns in functional mode, and +0.545 ns
and +0.236 ns in shift. In release 2.1 (r23) it gave +0.507 and +0.262 ns
in functional mode, +0.583 and +0.262 ns in shift.

Pins and budgets
================

The die is 4,322.88 x 2,162.16 um. Pins on the west and east edges are on
Metal3, those on the north edge on Metal4, and the south edge has none.
Buses keep their bit order. The positions are those of release 2.0's
layout in run r21, which releases 2.1 and 2.2 keep pin for pin
(``flow/top/pin_positions.tcl``), and the abstract gives them exactly.

Each budget is the part of the period that the chip may take outside the
block, given as the port's input or output delay. It counts from the mean
clock arrival at the block's registers (see Clocks). The minimum delay is 0
at every port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Position (um)
     - Clock
     - Budget outside (ns)
   * - west
     - ``adc_ln``, ``adc_lpe``, ``adc_npe``, ``adc_cm``, ``adc_sym_start``
     - y 1,905 to 2,145
     - ``clk_adc``
     - 6.4 of 16.0
   * - west
     - ``fe_corr``, ``fe_corr_valid``
     - y 1,980 to 1,994
     - ``clk_core``
     - 3.75 of 8.333
   * - west
     - ``clk_adc``, ``rst_adc_n``
     - y 1,973 and 2,117
     -
     -
   * - east
     - ``sv_valid``, ``sv_data``, ``sv_subband``, ``sv_last``, ``sv_ready``
     - y 1,879 to 1,901
     - ``clk_core``
     - 3.75 of 8.333
   * - north
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hrdata``, ``hreadyout``, ``hresp``, ``hresetn``,
       ``hclk``
     - x 1,260 to 1,346 (``htrans[0]`` at 2.4)
     - ``hclk``
     - 5.0 of 10.0
   * - north
     - ``clk_core``, ``rst_core_n``
     - x 2,132 and 1,234
     -
     -
   * - north
     - ``scan_in[25:0]``, ``scan_out[25:0]``, ``scan_en``, ``test_mode``
     - x 45 to 4,110 (``scan_en`` at 1,783, ``test_mode`` at 1,782), each
       partition's chains over it
     - the chain's clock
     - 4.0 of the period in functional mode

``htrans[0]`` is not read, since the slave treats SEQ as NONSEQ and BUSY as
IDLE, as AHB-Lite allows. In scan shift every pin has a budget of 10.0 ns
of the 40 ns tester period (see Test). The sign-off constraints drive every
input with ``sg13g2_buf_4`` and load every output with 20 fF, and the SDC
files keep these lines.

Clocks
======

The chip supplies three clocks, asynchronous to each other. No path inside
assumes a phase between them, and every signal between them passes a
two-stage synchronizer, a Gray-coded FIFO pointer, or a word held while a
synchronized request announces it. The constraints bound those paths by the
shorter period and check no hold on them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset
     - Mean arrival at the registers, slow / fast (ns)
   * - ``clk_core``
     - 120 MHz
     - ``rst_core_n``
     - 2.47 / 1.06
   * - ``clk_adc``
     - 62.5 MHz
     - ``rst_adc_n``
     - 0.79 / 0.32
   * - ``hclk``
     - 100 MHz
     - ``hresetn``
     - 0.87 / 0.37

The arrivals are the means over the top's own registers, from the timing
of both levels together in r26 (``make flat-clocks``). At the slow corner
the top's ``clk_core`` registers arrive at 2.25 to 2.67 ns and the
partitions' at 2.29 to 2.68 ns, ``u_fbank1`` earliest and ``u_fbank2``
latest. Release 2.1's means were 2.63 / 1.16, 0.75 / 0.31 and 0.92 / 0.41
ns. The chip's registers
at the ports should be clocked about as late as these means, or the chip
must budget the difference. ``clk_adc`` is the front end's sample clock, which ``fe_corr``
steers. The schedule assumes ``clk_core`` at 120 MHz against ``clk_adc`` at
62.5 MHz, that is 983.04 core cycles for a symbol of 512 samples.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
   * - ``rst_core_n``
     - at any time
     - at any time, through a two-stage synchronizer in ``clk_core``
   * - ``rst_adc_n``
     - at any time
     - at any time, through a two-stage synchronizer in ``clk_adc``
   * - ``hresetn``
     - at any time
     - in step with ``hclk``, with the AHB inputs' 5.0 ns budget, as an
       AHB-Lite system releases it

``hresetn`` goes straight to the ``hclk`` registers, so that the slave
takes a transfer whose address phase is at the first ``hclk`` edge after
the release. Its recovery and removal are timed against ``hclk``.

Each reset may be asserted alone. The full behaviour is in *Inner receiver
ports and registers*, section Resets of one domain. In short:

* ``rst_adc_n`` clears the four sample FIFOs. The partitions drop the
  partial symbol and deliver the complete ones. Once the reset is released
  and the last complete symbol has left, they restart at the next mark on
  ``adc_sym_start``, that is with the next acquisition. The registers keep
  their values.
* ``rst_core_n`` resets the datapath and the core side of the register
  bridge and keeps the memory contents. ``sv_valid`` and ``fe_corr_valid``
  are low during the reset. ``STATUS.CORE_READY`` is low around it, and a
  prototype or weight transfer gets an ERROR response then, which firmware
  repeats. If ``CTRL.RX_EN`` is still 1 after the release, the datapath
  starts as after an enable, at the next mark. The decoder must be reset
  with it (see Soft-value stream, Core reset).
* ``hresetn`` resets the slave and the register file. ``CTRL.RX_EN``
  returns to 0, so the datapath drains and stops as on a disable. A memory
  transfer that it meets loses its response, and firmware repeats it; the
  repeat holds the bus until the core domain has finished the first.

No port accepts a transfer while the logic behind it is in reset.
Samples presented at the first five ``clk_adc`` edges after ``rst_adc_n``
rises may not be written, so a symbol start among them may not be seen.
From the sixth edge on every sample is written.

Front end
=========

Samples and acquisition mark
----------------------------

Every ``clk_adc`` edge presents one sample on each of the four ports.
``adc_sym_start`` marks the first sample of each acquisition, that is the
first symbol start that the front end's coarse detection finds in a packet,
and no other sample. The mark must lie within one sample of the symbol
grid; the timing loop pulls in a start one sample early or late with one
slip. After an enable, or a FIFO clear by a reset, the block starts at the
next mark. Once running, the partitions count symbol boundaries themselves,
and a new mark restarts all four of them on the marked sample without
firmware action (*Inner receiver ports and registers*, section New
acquisition). The first three symbols of an acquisition fill the delay line,
and the fourth is the first delivered. A front end that marked every symbol
would restart the block on each of them. Marks must be at least three
samples apart. FIFO writes stop within three ``clk_adc`` cycles of a
disable.

Sample-clock correction
-----------------------

Once per delivered symbol ``fe_corr_valid`` pulses for one ``clk_core``
cycle with a new ``fe_corr``, which holds between pulses and is 0 after
reset. ``fe_corr`` is the sampling phase modulo one sample, in units of
2^-16 sample, and an increase asks for later sampling. The front end takes
the change from the previous value modulo 65536 into [-32768, 32767] and
moves its phase by that much, rotating through the wrap without repeating
or skipping a sample. For example, 0x7F00 to 0x8100 is a step of +512, and
0x0100 to 0xFF00 one of -512. The first eight updates of an acquisition
move ``fe_corr`` only by the loop's clock-offset estimate, and the eighth
may slip the window by one whole sample instead; later updates track with
steps limited to 0.375 sample, so a clock offset wraps ``fe_corr`` without
a slip. An enable or a new acquisition keeps ``fe_corr``, so the sampling
phase runs on without a step. ``LOOP`` resets to the nominal gains
(0x0602) from release 1.1 on, so firmware need not write it; on release
1.0, whose reset value 0x0A04 is slower, firmware writes the nominal gains
after loading the weights. The loop itself is described in the plan,
section Pilot timing recovery.

Soft-value stream
=================

Framing
-------

A transfer happens on a ``clk_core`` edge with ``sv_valid`` and
``sv_ready`` high. Once ``sv_valid`` is high it stays high, with the value
unchanged, until the transfer. ``sv_ready`` may change in any cycle. Each
delivered symbol gives 432 transfers, for subbands 41 to 472 in order, with
``sv_last`` on subband 472. With ``sv_ready`` held high the last value of a
symbol leaves at most 2,400 ``clk_core`` cycles after the symbol's last
sample (1,444 measured by the testbench's workload run, r11, r21, r23 and r26).

Drops
-----

``sv_ready`` low for up to 59 cycles within a symbol's readout loses
nothing. A longer stall of up to 700 cycles at an even window base, or 600
at an odd one, drops at most one symbol, and the next one is delivered in
full. A drop sets ``STATUS.OVERRUN``. A
value already on ``sv_*`` stays until it is transferred. If any value of the
dropped symbol was presented, the symbol then ends with exactly one end
transfer (``sv_subband`` 0, ``sv_last`` 1, ``sv_data`` 0). The next symbol
follows it complete, from subband 41. The decoder can therefore close every
symbol on ``sv_last`` and tell a dropped one by its subband. The full rules
and an example are in *Inner receiver ports and registers*, section
Backpressure.

Core reset
----------

``sv_valid`` is low during ``rst_core_n``. A core reset in the middle of a
symbol leaves the decoder with a partial symbol and no end transfer, and
the decoder's soft-value input must be reset with the core domain: it
takes ``rst_core_n`` (or a reset asserted with it) and discards the values
of a symbol that has not ended with ``sv_last``. This is the only case in
which ``sv_valid`` falls without a transfer. The first symbol delivered
after the reset is symbol 3 of the next acquisition, complete from subband
41.

New acquisition
---------------

A mark on a running block abandons every symbol of the earlier acquisition
that has not ended. One whose values had reached ``sv_*`` ends with the end
transfer, as on a drop, but ``STATUS.OVERRUN`` is not set and
``STATUS.PRIMED`` falls until symbol 3 of the new acquisition.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with pins on TopMetal2.
They are horizontal straps across the whole width of the die, 4.00 um wide,
a ``VDD`` and a ``VSS`` strap every 75.60 um with 37.80 um between them.
Inside, the block uses Metal1 to TopMetal2, with TopMetal1 and TopMetal2
for its grid.

The static drop figures assume that the chip feeds every TopMetal2 strap
at both ends, on the block's west and east edges (1.1 um inside the die),
as a core ring inside the kit's pad ring does, and nowhere else. The drop
then builds along the 4.3 mm straps between the two feeds. The requirement
allows 3% a rail at the cells, which we share out as 1% inside a partition
and 2% in the top, since the drops add.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - static drop in a partition, from its TopMetal1 pins
     - 0.11% ``VDD``, 0.13% ``VSS``
     - sign-off, r26
   * - static drop in the top, from the TopMetal2 strap ends
     - 1.07% ``VDD``, 1.11% ``VSS``
     - sign-off, r26
   * - both levels added (``make ir-levels``)
     - 1.18% ``VDD``, 1.23% ``VSS``
     - r26
   * - block at full load, standard cells, slow corner
     - 121.5 mW
     - ``make idle-power-routed``, r26
   * - block idle (receive disabled, samples arriving), standard cells
     - 3.93 mW, 3.24% of full load
     - ``make idle-power-routed``, r26
   * - block at full load, all cells and memories, typical corner
     - 224.7 mW
     - sign-off, r26

The chip's own drop up to the strap ends comes on top of these, so it may
spend about 1.7% of each rail. The drop figures were taken at the typical
corner with the workload's activity, on the layouts of r26. Release 2.0's
idle power was 3.61 mW, 2.98% of 121.1 mW, and release 2.1's 4.03 mW,
3.32% of 121.4 mW: from release 2.1 on, the FIFOs' write-pointer
synchronizers run on the free-running clock.

Reserved Metal5 tracks
======================

One Metal5 track in four is reserved over the whole outline for the chip's
front-end-to-MAC nets. The tracks run east to west across the full width,
1.68 um apart (four times the 0.42 um Metal5 pitch), the first on the
die's south edge, so they stand at y = 0, 1.68, 3.36 um and so on from the
block's origin, 1,288 of them up to the north edge. No signal, clock or
supply shape of the block comes nearer a track than the Metal5 spacing,
which the rules report shows. The abstract cuts a band of a minimum wire and its spacing out of
the Metal5 obstruction at each track. The die height is a whole number of
track pitches, so the tracks stay in place when the block is mirrored about
its horizontal axis. The chip must place the block with its origin on its
own 1.68 um track grid in y.

Test
====

The block is full scan, with 26 chains, each on one clock and each on its
own pin pair. The counts are those of the layouts of r26, where every
chain shifted through (``make scan-fbank scan-routed-top``).

.. list-table::
   :header-rows: 1

   * - Pins
     - Clock
     - Runs through
     - Flops a chain
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk_core``
     - ``u_fbank0``
     - 894 or 895
   * - ``scan_in[9:5]``, ``scan_out[9:5]``
     - ``clk_core``
     - ``u_fbank1``
     - 894 or 895
   * - ``scan_in[14:10]``, ``scan_out[14:10]``
     - ``clk_core``
     - ``u_fbank2``
     - 894 or 895
   * - ``scan_in[19:15]``, ``scan_out[19:15]``
     - ``clk_core``
     - ``u_fbank3``
     - 894 or 895
   * - ``scan_in[23:20]``, ``scan_out[23:20]``
     - ``clk_core``
     - top
     - 460 or 461
   * - ``scan_in[24]``, ``scan_out[24]``
     - ``clk_adc``
     - top
     - 560
   * - ``scan_in[25]``, ``scan_out[25]``
     - ``hclk``
     - top
     - 560

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Shift
     - Capture
     - Effect at 1
   * - ``test_mode``
     - 0
     - 1
     - 1
     - every clock gate is open, and ``rst_core_n`` and ``rst_adc_n`` go
       from their pins to their flops past the synchronizers
   * - ``scan_en``
     - 0
     - 1
     - 0
     - every flop takes its scan input

In shift the tester runs all three clocks at 40 ns and drives and strobes
every pin, the resets included, 10 ns after the clock. The tester holds no
phase between the three clocks. ``scan_en`` gets the same 10 ns budget
against each clock, and every path from it is bounded by the 40 ns period
(``set_max_delay`` from the pin), so its rise and fall between shift and
capture settle within a tester cycle at every scan flop. Its hold is
checked against the clock of each flop. Flat timing of both levels
together (``make flat-timing`` on r26's sign-off outputs, which reports the
worst paths from ``scan_en`` apart) gave the slack below in shift mode; in functional mode ``scan_en`` is held
at 0 and has no path. The r11 rows are release 1.0's, from the sign-off
timing runs of each level.

.. list-table::
   :header-rows: 1

   * - ``scan_en``
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - block, from its pin through both levels (r26)
     - +17.99 ns
     - +25.35 ns
     - +1.27 ns
     - +0.43 ns
   * - top, to its flops and the partitions' pins (r11)
     - +18.01 ns
     - +25.47 ns
     - +0.50 ns
     - +0.11 ns
   * - partition, from its own pin (r11)
     - +26.38 ns
     - +27.80 ns
     - +0.50 ns
     - +0.18 ns

In r26 the worst setup path ends at a scan flop of ``u_fbank3``'s join
(``u_transform.u_join.entry_low[1][29]``) and the worst hold at one of the
register file's weight registers (``u_regs.weight_data[0][21]``). The worst slacks of
shift mode over all paths in r26's sign-off were +0.291 ns of setup and
+0.037 ns of hold at the top, and +25.64 and +0.091 ns in the partition.
The top's setup path is the bridge's held commit word into the combiner's
products, which the constraints bound by one core period in both modes.
The removal of ``rst_core_n`` at its synchronizer, +0.009 ns in release
2.0 and +0.102 ns in release 2.1, is +0.235 ns.

Capture, with ``test_mode`` at 1 and ``scan_en`` at 0, is timed in shift
mode too, since ``scan_en`` is free there, but only at the 40 ns shift
period. The memories' BIST ports are tied off in their wrappers, so the
block offers no memory test.

Spare cells
===========

Both levels hold spare cells for a metal-only change, about 1% of each
level's cells, spread evenly over the rows (``doc/floorplan.rst``, section
Spare cells). A group stands in one row and is named by its number:
``spare_N_tielo_1``, ``spare_N_inv_1`` and ``spare_N_inv_2``
(``sg13g2_inv_2``), ``spare_N_nor2_1``, ``spare_N_sdfrbpq_1``,
``spare_N_mux2_1``, ``spare_N_nand2_1`` and ``spare_N_tiehi_1``. Its two
tie nets are ``spare_N_low`` and ``spare_N_high``. Release 2.1's
partition holds 44 groups (352 cells) and its top 45 (360 cells), as in
release 2.1.

A change takes a spare cell by cutting its inputs off the tie net and
wiring them, and its output, to the logic that it mends. Every output is
open until then. The flop is clocked from ``clk_core`` ahead of every clock
gate and sits on a ``clk_core`` scan chain: its ``SCD`` and ``Q`` carry the
chain, and ``Q`` may also feed logic, but the chain must stay whole. Its
``D`` is tied low and its ``RESET_B`` high, so a register with a reset also
needs its reset net wired to ``RESET_B``, and one with an enable takes the
group's multiplexer ahead of ``D``. The gates, ties and tie nets are marked
dont_touch in the layout, which the change must clear on the cells that it
uses. In the routed database the groups are fixed, so they stay where
they are through any placement of the change.

A change on the top alone must leave the partitions' spare cells as they
are, since the four partitions share one layout.

Estimates and open items
========================

These figures rest on models rather than on the routed layout alone, and
should be taken as estimates:

* Sign-off times the top through the partition's Liberty views. Flat
  timing of both levels together (``make flat-timing``, r26) passed in both
  modes at both corners, with +0.291 ns of setup at the slow corner, from
  the bridge's held commit word into the combiner's products, and +0.070 ns
  of hold at the fast corner, from ``scan_in[23]`` into a scan flop of the
  timing loop.
* The power and drop figures of sign-off are of the typical corner, and
  the kit's memories are modelled by their Liberty power tables.
* The clock arrivals above are those of the layout of r26 and move with
  every layout.

These items are open:

* The timing error is measured on the combined low band (subbands 41 to
  106), not on the pilots that the requirements name, because an error on
  the low-band pilots alone missed the pull-in and lost lock at 100 ppm in
  the model (design review DR-27).
