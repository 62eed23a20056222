=====================================
Inner receiver ports and registers
=====================================

The inner receiver ``irx_top`` takes four streams of 12-bit samples from the
power-line front end and delivers one stream of equalized 16-bit soft values to
the FEC decoder. Firmware configures it over AHB-Lite. Inside, four copies of
the filter-bank partition ``irx_fbank`` (``u_fbank0`` for L-N, ``u_fbank1`` for
L-PE, ``u_fbank2`` for N-PE, ``u_fbank3`` for common mode) each turn one port's
samples into 512 real subbands per symbol.

This page gives what is seen at the ports and registers of both levels, fully
enough to verify from. The arithmetic behind the values is in the plan
(``doc/plan.rst``, section Arithmetic).

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reset (active low)
     - Logic
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - ``rst_core_n``
     - partitions, FIFO read sides, combiner, timing recovery, core side of the register bridge
   * - ``clk_adc``
     - 16.0 ns (62.5 MHz)
     - ``rst_adc_n``
     - sample capture, FIFO write sides
   * - ``hclk``
     - 10.0 ns (100 MHz)
     - ``hresetn``
     - AHB-Lite slave, register file, AHB side of the bridge

The three clocks are mutually asynchronous. ``rst_core_n`` and ``rst_adc_n``
may be asserted and released at any time, and are released inside through a
two-stage synchronizer in their own clock domain. ``hresetn`` may be asserted
at any time but must be released in step with ``hclk``, as AHB-Lite requires,
with the other AHB inputs' timing. In scan shift (``scan_en`` and
``test_mode`` at 1) all three clocks run at 40 ns.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``adc_ln``, ``adc_lpe``, ``adc_npe``, ``adc_cm``
     - in
     - 12 each
     - ``clk_adc``
     - west
     - two's-complement samples, one per ``clk_adc`` cycle on every port
   * - ``adc_sym_start``
     - in
     - 1
     - ``clk_adc``
     - west
     - high with the first sample of an acquisition (the first symbol start that coarse detection finds in a packet), low otherwise
   * - ``fe_corr``
     - out
     - 16
     - ``clk_core``
     - west
     - sampling phase modulo one sample period, units of 2^-16 sample period; the front end follows it continuously through the wrap (see Sample-clock correction); an increase asks the front end to sample later, the same sense as a slip with ``slip_dir`` 1
   * - ``fe_corr_valid``
     - out
     - 1
     - ``clk_core``
     - west
     - one-cycle pulse at every timing update, once per delivered symbol, also when ``fe_corr`` keeps its value
   * - ``sv_valid``, ``sv_data``, ``sv_subband``, ``sv_last``
     - out
     - 1, 16, 9, 1
     - ``clk_core``
     - east
     - soft-value stream: value, subband index 41 to 472 (0 ends a dropped symbol), last subband of a symbol
   * - ``sv_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - decoder accepts a soft value
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB-Lite reset, released in step with ``hclk``
   * - ``clk_core``, ``rst_core_n``, ``clk_adc``, ``rst_adc_n``, ``hclk``
     - in
     - 1 each
     -
     - north (ADC pair west)
     - clocks and asynchronous resets
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - north
     - scan shift enable, test mode (clock gates open, resets from their pins)
   * - ``scan_in[25:0]``, ``scan_out[25:0]``
     - in, out
     - 26 each
     - the chain's clock
     - north
     - chains 5i to 5i+4 run through ``u_fbank<i>``; chains 20 to 23 are the
       top's ``clk_core`` chains, 24 its ``clk_adc`` chain, 25 its ``hclk`` chain

Sample input
------------

Every ``clk_adc`` edge presents one sample on each of the four ports. While
receive is enabled, the top writes each sample and ``adc_sym_start`` into the
port's sample FIFO (8 words of 13 bits). Writing starts with the first sample
that has ``adc_sym_start`` high after receive is enabled, or after a FIFO was
cleared by a reset, and stops within three ``clk_adc`` cycles after receive
is disabled. A write into a full FIFO is lost and sets
``STATUS.FIFO_OVERFLOW``; this does not happen in normal operation, since the
partitions take samples faster than they arrive. Marks must be at least
three samples apart.

The front end marks the first sample of each acquisition, that is the first
symbol start that its coarse detection finds in a packet, and no other
sample. From a mark on, the partitions count symbol boundaries themselves
(512 samples, or 511 or 513 after a slip), since a slip moves their
boundaries away from any count that the front end could keep. A front end
that marked every symbol would restart the receiver on each of them.

New acquisition
~~~~~~~~~~~~~~~

A mark that arrives while the receiver runs starts a new acquisition at once,
without firmware action. All four partitions restart together on the marked
sample, which becomes the first sample of symbol 0, exactly as after an
enable:

* Every symbol of the earlier acquisition whose ``sv_last`` has not been
  presented on ``sv_*`` is abandoned, whatever stage it is in. If a value
  of it was presented on ``sv_*``, the stream ends it as it ends a dropped symbol
  (see Backpressure): the value on ``sv_*`` stays until it is transferred,
  and exactly one end transfer follows (``sv_subband`` 0, ``sv_last`` 1,
  ``sv_data`` 0). An abandoned symbol of which no value was presented gives
  nothing. A symbol whose ``sv_last`` is on ``sv_*`` ends with that
  transfer and gets no end transfer. A restart does not set
  ``STATUS.OVERRUN``.
* Symbols 0 to 2 of the new acquisition fill the delay line and are not
  delivered. Symbol 3 is the first delivered, complete from subband 41.
  ``STATUS.PRIMED`` falls at the restart and rises with that symbol.
  ``STATUS.RX_ACTIVE`` stays 1.
* The timing loop begins a new acquisition at the restart, as after an
  enable: it keeps its integrator and ``fe_corr``, so the sampling phase
  runs on without a step, and its next eight updates are acquisition
  updates (see Sample-clock correction). There is no ``fe_corr_valid``
  pulse and no slip until the loop's first update from symbol 3 of the new
  acquisition. A slip that the earlier acquisition requested and that has
  not yet moved a boundary is cancelled.
* A mark inside a symbol that a slip has lengthened or shortened, or during
  a stall of ``sv_ready``, is taken in the same way. The stall holds only the
  output: samples are taken throughout, and the held value and the end
  transfer go out when ``sv_ready`` rises, ahead of symbol 3.

A mark is taken on the first sample that the partitions see with it. If the
front end marks again before symbol 3 of an acquisition has been delivered,
the receiver restarts on the later mark.

Soft-value output
-----------------

A transfer happens on a ``clk_core`` edge with ``sv_valid`` and ``sv_ready``
high. Once ``sv_valid`` is high it stays high, with ``sv_data``, ``sv_subband``
and ``sv_last`` unchanged, until the transfer. This holds also when a
symbol is dropped or abandoned, and is broken only by ``rst_core_n`` (see Core
reset and the soft-value stream). ``sv_ready`` may change in any cycle. Each
delivered symbol gives 432 transfers, for subbands 41 to 472 in increasing
order, and ``sv_last`` is high on subband 472. ``sv_data`` is two's
complement. Subband 0 is never active. It appears only in the end transfer
of a dropped symbol (see Backpressure).

Latency, from the ``clk_adc`` edge that captures a symbol's last sample at
the pins to the ``clk_core`` edge that transfers its ``sv_last``, is at most
2,400 ``clk_core`` cycles with ``sv_ready`` held high. A symbol of 512 samples
arrives every 983.04 ``clk_core`` cycles, and with ``sv_ready`` held high the
block keeps up indefinitely.

Backpressure
------------

``sv_ready`` low stalls the readout of all four partitions together. A stall
of up to the stall budget (see the plan, section Stall budget and drop) loses
nothing. A longer stall may drop a symbol, the stalled one or, when the stall
begins on the last subbands of a readout, the next one. A drop sets
``STATUS.OVERRUN``. The stream then behaves as follows:

* A value that is on ``sv_*`` when the symbol is dropped stays there until it
  is transferred.
* Values of the dropped symbol that have not yet been presented on ``sv_*``
  are discarded.
* If at least one value of the dropped symbol was presented, the symbol ends
  with exactly one more transfer, with ``sv_subband`` 0, ``sv_last`` 1 and
  ``sv_data`` 0. A symbol dropped before any of its values reached ``sv_*``
  gets no end transfer.
* The next symbol that is delivered comes after the end transfer, starts at
  subband 41 and is complete.

For example, the decoder takes subbands 41 to 140 of symbol s and then
holds ``sv_ready`` low beyond the stall budget. Subband 141 of s is on
``sv_*`` when s is dropped. Once ``sv_ready`` rises, the decoder sees
subband 141, then the end transfer (subband 0, ``sv_last``), then subbands 41
to 472 of the next delivered symbol. The decoder can therefore close every
symbol on ``sv_last`` and tell a dropped one by its subband.

Sample-clock correction
-----------------------

Once per delivered symbol, after its subband 458 has passed the combiner's
first stage, the timing loop updates and ``fe_corr_valid`` pulses for one
cycle with the new ``fe_corr``. A symbol that is dropped after subband 458
has passed still counts. ``fe_corr`` holds its value between
pulses.

``fe_corr`` is the sampling phase modulo one sample period. The front end
must follow it continuously. At every pulse it takes the change from the
previous value modulo 65536 into [-32768, 32767], that is within half a
sample, and moves its sampling phase by that much, rotating through the
wrap. It never repeats or skips a sampling instant for a wrap. For example,
a change from 0x7F00 to 0x8100 is a step of +512 (2^-7 sample later), and a
change from 0x0100 to 0xFF00 is a step of -512. ``fe_corr`` is 0 after
reset, and the front end takes that 0 as the previous value, with no pulse.
An enable, the restart after an ADC reset, or a new acquisition keeps
``fe_corr`` and the loop's integrator, so the sampling phase runs on without
a step.

The first eight updates after every start of the symbol count are the
loop's acquisition (the plan, section Pilot timing recovery). They move
``fe_corr`` only by the integrator's clock-offset estimate, which is 0 after
a core reset, and the eighth may request one slip, when the symbols' timing
error says that the window is about half a sample or more off. After such a
slip the next two updates again move ``fe_corr`` by the integrator alone.
The later updates track. Each of their steps is limited to 0.375 sample, so
the window never slips during tracking, and a clock offset makes ``fe_corr``
pass through the wrap instead (every 78 symbols at 25 ppm). Symbols without
signal between packets still update the loop, within these limits, until
the next mark starts a new acquisition. The symbol mark that starts the count must lie within one sample of
the symbol grid. Starts exactly on the grid and one sample either side are
tested in the model.

The window slips by one whole sample only when the loop's step of that
update is half a sample or more, which happens only at the end of an
acquisition. The slip then takes the whole sample and ``fe_corr`` changes by
the rest, the integrator's estimate, so the slip and the front end never
correct the same error twice. The slip count in ``FE_CORR`` counts the
updates that request a slip and is cleared by a core reset, an enable and
the restart after an ADC reset, but not by a new acquisition.

Receive enable and disable
--------------------------

``CTRL.RX_EN`` reaches the ADC and core domains through synchronizers, within
three cycles of each.

On disable, FIFO writes stop within three ``clk_adc`` cycles. The partitions
finish and deliver every symbol whose last sample they received, drop a
partial symbol, and then report idle. ``sv_valid`` and ``fe_corr_valid`` are
then low, and only after that does the root clock gate of ``clk_core`` close
over the partitions, the combiner and the timing recovery.

On enable, the gate opens, the datapath starts from a cleared state, FIFO
writes start at the next mark (``adc_sym_start``), and outputs and timing-loop
updates stay off until the delay line holds a full window of new samples.
The first three symbols after enable are therefore not delivered, and the
fourth is. An enable while the partitions still drain after a disable takes
effect when they report idle: a mark before that may start nothing, and the
first mark after it starts the datapath.

The gate also opens while a firmware memory transfer is pending, so the
prototype and the weights can be loaded with receive disabled.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - What happens
   * - ``rst_adc_n``
     - All four sample FIFOs clear both pointers. The core domain treats this
       as a break in the input: the partitions drop the partial symbol and
       deliver the complete ones. Samples are discarded until the release
       and until the last complete symbol's ``sv_last`` has been
       transferred; the partitions then restart, as after an enable, at the
       first mark (``adc_sym_start``) after both, that is with the next
       acquisition. Registers in ``hclk`` keep their values.
   * - ``rst_core_n``
     - The partitions, the combiner, the timing loop, the FIFO read sides
       (and, through them, both FIFO pointers) and the core side of the
       bridge are reset. Memory contents are kept. ``sv_valid`` and
       ``fe_corr_valid`` are low during the reset. ``STATUS.CORE_READY`` is
       low from at most three ``hclk`` cycles after the assertion until
       at most three ``clk_core`` cycles and three ``hclk`` cycles after the
       release, and while it is low every
       memory transfer (``PROTO_HI`` and ``WEIGHT_DATA5`` writes) gets an
       ERROR response. ``FE_CORR`` reads 0 from at most three ``hclk``
       cycles after the assertion until the core next reports a value. If
       ``CTRL.RX_EN`` is still 1 after the release, the
       datapath starts as after an enable, at the next mark: a mark on the
       first four ``clk_adc`` edges after the release may not be seen. The
       soft-value port is cleared by the reset (see Core reset and the
       soft-value stream).
   * - ``hresetn``
     - The AHB slave and the register file are reset. ``CTRL.RX_EN`` returns
       to 0, so the datapath drains and the gate closes as on a disable. A
       memory transfer already passed to the core domain is completed there,
       and its response is lost. One not yet passed is dropped. Firmware
       repeats the memory transfer that ``hresetn`` met. A memory
       transfer that firmware starts after the release holds the bus until
       the core domain has finished the one that ``hresetn`` met, which for
       a weight commit written in the read of its own subband during a
       stall of ``sv_ready`` is the end of the stall. The slave takes a
       transfer whose address phase is at the first ``hclk`` edge after the
       release. For up to two ``hclk`` cycles after the release
       ``STATUS.CORE_READY`` reads 0 and a memory transfer gets ERROR.

No port accepts a transfer while the logic behind it is in reset: samples are
not written during ``rst_adc_n`` or ``rst_core_n``, ``sv_valid`` is low during
``rst_core_n``, and AHB transfers are ignored during ``hresetn``, with
``hreadyout`` high. Samples presented at the first five ``clk_adc`` edges
after ``rst_adc_n`` rises may not be written, so a symbol start among them
may not be seen. From the sixth edge on every sample is written.

Core reset and the soft-value stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` resets the output register with the rest of the core domain,
so ``sv_valid`` falls with the assertion, even in the middle of a symbol and
with a value not yet transferred. This is the only case in which
``sv_valid`` falls without a transfer. A symbol cut by the reset gets no end
transfer and is never completed, and no value from before the reset comes
out after it. The decoder's soft-value input must therefore be reset with
the core domain: it takes ``rst_core_n`` (or a reset asserted with it), and
on that reset discards the values of a symbol that has not ended with
``sv_last``. After the release, ``sv_valid`` stays low until symbol 3 of the
next acquisition, whose first transfer is subband 41. ``STATUS.RX_ACTIVE``
and ``STATUS.PRIMED`` reach ``hclk`` through two-stage synchronizers, so
they read 0 from at most three ``hclk`` cycles after the assertion until the
partitions take the first marked sample after the release.

A memory transfer that meets a core reset ends with OKAY if it was written,
or with ERROR, in which case it may or may not have been written. Firmware
repeats a transfer that ended with ERROR.

Registers
=========

The register file is an AHB-Lite slave on ``hclk``. Addresses are byte
addresses in ``haddr[15:0]``, and every register is 32 bits wide at a
word-aligned address.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4952_5801
     - identification and version
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``RX_EN``: receive enable
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``RX_ACTIVE`` (RO): the partitions are taking samples or still
       delivering symbols (0 while receive is enabled but no mark has
       arrived yet, and after a core reset until the first mark after its
       release);
       [1] ``CORE_READY`` (RO): core domain out of reset;
       [2] ``OVERRUN`` (W1C): a symbol was dropped by a stall of
       ``sv_ready``; the partial symbol that a disable or an ADC reset drops
       does not set it;
       [3] ``FIFO_OVERFLOW`` (W1C): a sample write was lost;
       [4] ``PRIMED`` (RO): symbols are being delivered; it falls at a
       disable, while the last symbols may still come out
   * - 0x00C
     - ``LOOP``
     - RW
     - 0x0000_0602
     - [4:0] ``KP_SHIFT``, [12:8] ``KI_SHIFT``: timing-loop gains as right
       shifts; the reset value is the nominal gains, for soft values of
       nominal amplitude 4,096. Written in one word with receive disabled.
   * - 0x010
     - ``FE_CORR``
     - RO
     - 0
     - [15:0] last ``fe_corr``; [31:16] number of slips since enable, modulo
       65536 (a new acquisition does not clear it). An enable is reported
       without a mark: [31:16] reads 0 from about 75 ns after the ``CTRL``
       write that sets ``RX_EN``. After ``hresetn`` alone it reads 0 until
       the core next reports a value.
   * - 0x020
     - ``PROTO_ADDR``
     - RW
     - 0
     - [7:0] prototype word for the next ``PROTO_HI`` write
   * - 0x024
     - ``PROTO_LO``
     - RW
     - 0
     - taps 4a and 4a+1 of the prototype word (bits [31:0])
   * - 0x028
     - ``PROTO_HI``
     - RW
     - 0
     - taps 4a+2 and 4a+3 (bits [63:32]); a write commits the word
   * - 0x030
     - ``WEIGHT_SUBBAND``
     - RW
     - 0
     - [8:0] subband k for the next weight commit
   * - 0x040 to 0x054
     - ``WEIGHT_DATA0`` to ``WEIGHT_DATA5``
     - RW
     - 0
     - the 192-bit weight staging register, 32 bits each; a write to
       ``WEIGHT_DATA5`` commits it

Reserved bits read 0 and ignore writes. Any other address in the 64 KiB
window, and any transfer with ``hsize`` above 2, gets an ERROR response
(two cycles, the first with ``hreadyout`` low) and changes nothing.

Access sizes
------------

Reads of any size return the whole register on ``hrdata``. Writes of a byte
or a halfword change only the addressed byte lanes, as AHB-Lite defines them
by ``haddr[1:0]`` and ``hsize``. A write of any size to ``PROTO_HI`` or
``WEIGHT_DATA5`` commits, after its bytes are merged.

Prototype loading
-----------------

The prototype is symmetric, so the partitions store its first 1,024 taps
``H[0]`` to ``H[1023]`` (Q1.15), four to a word: word ``a`` holds ``H[4a+j]``
at bits ``[16j+15:16j]``. Firmware writes ``PROTO_ADDR``, then for each word
``PROTO_LO`` and ``PROTO_HI``. The ``PROTO_HI`` write holds the bus
(``hreadyout`` low) until the word is written into all four partitions, then
``PROTO_ADDR`` increments, wrapping from 255 to 0. The same word goes to all
four partitions.

A ``PROTO_HI`` write while ``CTRL.RX_EN`` is 1, or while the partitions have
not yet drained after a disable (``STATUS.RX_ACTIVE`` is 1), gets an ERROR
response and writes nothing. A ``PROTO_HI`` write that ends with ERROR
leaves ``PROTO_ADDR`` unchanged, and ``PROTO_HI`` then holds its old or its
written bytes. A disable followed at once by a prototype write
is therefore ordered by the firmware, which polls ``RX_ACTIVE``.

Weight loading
--------------

Each active subband k has 12 weights, ``W[d][p]`` for offsets d = 0, 1, 2
(subbands k-1, k, k+1) and ports p = 0 to 3, in Q2.14. The staging register
holds them at bits ``[64d+16p+15 : 64d+16p]``, so ``WEIGHT_DATA0`` holds
``W[0][0]`` and ``W[0][1]``, ``WEIGHT_DATA1`` holds ``W[0][2]`` and
``W[0][3]``, and so on to ``WEIGHT_DATA5`` with ``W[2][2]`` and ``W[2][3]``.

A write to ``WEIGHT_DATA5`` holds the bus until the 12 weights are written,
in one ``clk_core`` cycle, into word k of the three weight memories, then
``WEIGHT_SUBBAND`` increments, wrapping from 511 to 0. The write takes a
cycle in which the combiner is not reading, or the cycle in which it
reads subband k, with receive enabled or not (see Requests that meet). A
``WEIGHT_DATA5`` write that ends with ERROR leaves ``WEIGHT_SUBBAND``
unchanged, and ``WEIGHT_DATA5`` then holds its old or its written bytes.

Each subband of a symbol is combined with either all old or all new weights
of that subband. Which subbands of a symbol in flight see an update is free.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Weight commit and a combiner read in the same cycle
     - The read goes first, and the readout loses no cycle. The commit
       takes a cycle in which the combiner takes no subband, between
       readouts or while ``sv_ready`` stalls the output, or the cycle in
       which the combiner reads the commit's own subband, whose values then
       take the new weights. With ``sv_ready`` held high a commit to a
       subband that the readout has passed waits at most 435 ``clk_core``
       cycles (3.63 us, from the cycle model), and the ``WEIGHT_DATA5`` write
       holds the bus for up to about 3.7 us.
   * - ``PROTO_HI`` write and ``RX_EN`` set
     - ERROR, nothing written, for a ``PROTO_HI`` write whose data phase
       follows the ``CTRL`` write that sets ``RX_EN``, because the slave
       checks ``RX_EN`` and ``RX_ACTIVE`` in that data phase. A ``PROTO_HI``
       write ahead of the ``CTRL`` write completes first.
   * - ``CTRL`` write and a pending memory transfer
     - AHB-Lite serializes them; the memory transfer completes before the
       ``CTRL`` write's data phase.
   * - Slip request and a symbol boundary
     - A slip takes effect at the first boundary after the request; that
       symbol has 511 or 513 samples.
   * - Mark and a slip
     - A slip that was requested and has not yet moved a boundary is
       cancelled, and a symbol of 511 or 513 samples in progress is
       abandoned like any other. Symbols of the new acquisition have 512
       samples until a slip follows the loop's update from its symbol 3.
   * - Mark and a drop
     - A drop whose overrun comes before the restart sets
       ``STATUS.OVERRUN`` as usual. The stream then gets at most one end
       transfer for the restart and the drop together.
   * - Mark and a stall of ``sv_ready``
     - The mark is taken at once. The value on ``sv_*`` and the end
       transfer wait for ``sv_ready`` and go out ahead of symbol 3. A stall
       that lasts beyond the stall budget of symbol 3 drops it as usual.
   * - Stash of symbol s+2 and the readout of symbol s (same buffer slot)
     - The stash write waits until the readout has read that word.
   * - A reset and a transfer on its port
     - See Resets of one domain.
   * - Write to ``STATUS`` clearing a bit and the event that sets it, in one
       cycle
     - The bit stays set.

Partition ports
===============

All partition ports are on its north edge and on ``clk_core``, which the top
drives from behind the root clock gate. ``rst_core_n`` is the top's
synchronized core reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - gated core clock, core reset (asynchronous assert, synchronous release)
   * - ``smp_valid``, ``smp_data``, ``smp_sym_start``
     - in
     - 1, 12, 1
     - sample stream from the FIFO
   * - ``smp_ready``
     - out
     - 1
     - partition accepts a sample; registered, independent of ``smp_valid``
   * - ``slip_req``, ``slip_dir``
     - in
     - 1, 1
     - one-cycle slip request; ``slip_dir`` 1 gives the next symbol 513 samples, 0 gives it 511
   * - ``sb_valid``, ``sb_data``, ``sb_subband``, ``sb_last``
     - out
     - 1, 16, 9, 1
     - subband stream, subbands 40 to 473 of each symbol, ``sb_last`` on 473
   * - ``sb_ready``
     - in
     - 1
     - top accepts a subband value
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 8, 64
     - prototype word write
   * - ``cfg_ready``
     - out
     - 1
     - high while the partition is idle; a word is written in each cycle with ``cfg_valid`` and ``cfg_ready`` high
   * - ``rx_enable``
     - in
     - 1
     - run the datapath
   * - ``restart``
     - in
     - 1
     - one-cycle pulse that restarts the partition for a new acquisition
   * - ``sts_idle``
     - out
     - 1
     - ``rx_enable`` low and every complete symbol delivered
   * - ``sts_primed``
     - out
     - 1
     - symbols are being delivered (a full window of new samples is held)
   * - ``sts_overrun``
     - out
     - 1
     - one-cycle pulse when a symbol is dropped
   * - ``scan_en``, ``test_mode``, ``scan_in[4:0]``
     - in
     - 1, 1, 5
     - scan controls and chain inputs
   * - ``scan_out[4:0]``
     - out
     - 5
     - chain outputs

Sample stream
-------------

A sample is transferred on an edge with ``smp_valid`` and ``smp_ready`` high.
The top asserts ``smp_valid`` to all four partitions in the same cycle, and
only in a cycle in which all four FIFOs hold a sample and all four partitions
assert ``smp_ready``, so the partitions stay in lockstep.

After reset, after every rise of ``rx_enable`` and after every ``restart``
pulse, the partition discards samples until one with ``smp_sym_start`` high,
which is the first sample of its first symbol. From then on it counts symbol
boundaries itself (512 samples, or 511 or 513 after a slip) and ignores
``smp_sym_start``.

A marked sample that reaches the FIFO heads while the partitions run is not
handed out at once. The top pulses ``restart`` to all four partitions and
passes the marked sample when they all assert ``smp_ready`` again, which is
two cycles after the pulse at the earliest. ``smp_ready`` is low in the cycle
after the pulse.

Subband stream
--------------

A value is transferred on an edge with ``sb_valid`` and ``sb_ready`` high.
``sb_valid`` does not depend on ``sb_ready``, and once high it holds, with its
data, until the transfer, except on a drop or a restart. On a drop
``sb_valid`` falls without a transfer in the cycle in which ``sts_overrun``
pulses. On a restart it falls in the second cycle after the pulse at the
latest, without an overrun pulse. The top asserts ``sb_ready`` to all four
partitions together, only in a cycle in which all four assert ``sb_valid``,
and never in the cycle after a restart pulse.

Enable and idle
---------------

While ``rx_enable`` is high the partition runs. When it falls, the partition
drops a partial symbol, delivers every complete one, and then raises
``sts_idle``. While idle it ignores samples, deasserts ``smp_ready`` and
asserts ``cfg_ready``. ``sts_idle`` is high from reset until the first
enable. When ``rx_enable`` rises, the partition clears its sequencer, its
symbol count and its buffer ownership, and waits for ``smp_sym_start``.
``sts_primed`` rises with the first delivered symbol (the fourth complete
symbol after the start) and falls when ``rx_enable`` falls.

A ``restart`` pulse while ``rx_enable`` is high clears the partition in the
same way, in the next cycle, also with symbols in flight. Every symbol it
holds is abandoned without an overrun pulse, a pending slip is cancelled,
``sts_primed`` falls, and the partition waits for ``smp_sym_start``.
``sts_idle`` stays low. A pulse while ``rx_enable`` is low has no effect.
