=============
Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row below is a fault found, with its
failing case, the fix made to the plan, and the test or run that covers it.
Only tests and runs that a make target runs are named; where none covers a
finding, the row says so. Bench runs are named by their ``+test=`` argument
and run by ``make bench-runs`` (``doc/verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The lanes finish four consecutive folded values together, and these
       belong to four different first-pass transforms, so the late half
       cannot feed pass 1 directly; holding 240 joined values would take
       about 7,700 flops.
     - high
     - Joined, pre-twiddled values are written back into the symbol's
       buffer slot, and pass 1 reads them from there (plan, Transform buffer
       layout). The buffer budget becomes 896 writes and 857 reads a symbol.
     - Cycle model (``model/cycle_model.py``, run by ``make
       model-reference``) for 4 and 3 lanes; bench run ``workload``.
   * - DR-2
     - A pair-layout word holds subbands 2m and 2m+1, which come from two
       different pass-2 transforms; in natural order half the results must
       wait, and half-word writes would double port A's load.
     - medium
     - Pass 2 runs its transforms in the order 0, 15, 1, 14 to 7, 8, holds the
       first of each pair (16 complex values) and writes both columns as
       whole words in place.
     - Transform unit test (``make unit-transform``); bench run
       ``workload`` against the bit-exact model.
   * - DR-3
     - The latency table ignored port contention; with 4 lanes the next
       symbol's stash overlaps pass 2 and port A was short by about 80 cycles.
     - low
     - The latency table counts contention; the cycle model sets the port
       priorities.
     - ``FIGURE latency_cycles`` of run ``workload`` against 2,400.
   * - DR-4
     - A weight update applied word by word could mix old and new weights in
       one subband, or wait without limit while ``sv_ready`` is low or
       receive is disabled.
     - medium
     - A 192-bit staging register commits a subband's 12 weights to all
       three memories in one cycle in which the combiner is not reading,
       with receive enabled or not.
     - Bench run ``weights``.
   * - DR-5
     - The root clock gate stopped the memories that firmware loads, so a
       prototype load with receive disabled never completed and
       ``hreadyout`` stayed low.
     - high
     - The gate's enable is the receive enable or a pending firmware
       transfer, held until its acknowledge.
     - Bench runs ``workload`` (loads with receive disabled) and
       ``idle_ahb`` (its ``idle`` scenario).
   * - DR-6
     - Disabling receive mid-symbol froze ``sv_valid`` high, and re-enabling
       resumed the old count over stale samples.
     - high
     - Enable and disable act at a symbol boundary; valids fall before the
       gate closes; on enable the datapath starts cleared and outputs stay
       off until a full window of new samples is held.
     - Bench run ``toggle``.
   * - DR-7
     - A reset of one domain alone broke the sample FIFOs (all Gray bits
       falling at once) and left an AHB memory access unanswered.
     - high
     - Either reset clears both FIFO pointers (since done by the clear
       handshake of DR-12); a core-ready flag in ``hclk`` turns memory
       transfers into ERROR responses; the bridge's holding registers have no
       reset.
     - Bench runs ``rst_adc``, ``rst_core`` and ``rst_hclk``; FIFO unit test
       (``make unit-fifo``).
   * - DR-8
     - Holding ``sv_ready`` low could let the next stash overwrite unread
       words, or new samples overwrite the oldest quarter before the early
       half had read it.
     - high
     - Slot-ownership interlock, a stall budget derived with the cycle model,
       and a drop of the stalled symbol beyond it with a sticky overrun bit.
     - Bench runs ``stall_in`` and ``stall_out``.
   * - DR-9
     - A grid of Metal1 rails and TopMetal1 straps could not reach three rails
       in four past the reserved Metal5 tracks.
     - high
     - A narrow Metal4 stripe under each TopMetal1 strap ties every rail; via
       stacks stand only where their Metal5 pads clear the reserved tracks;
       Metal5 straps are at most 1.0 um wide.
     - Rules script on the placed layouts (``make rules-fbank``, ``make
       rules-top``) and the routed ones (``make rules-routed-fbank``,
       ``make rules-routed-top``); sign-off checks grid and ir.
   * - DR-10
     - The first outline met 52% only before growth, with a dense partition.
     - medium
     - The outline is sized for the final layout and redone from each
       synthesis until RTL freeze (``doc/floorplan.rst``).
     - Floorplan check script on the placed layout (``make
       check-floorplan``); the areas of the routed layout from the sign-off's
       placement check.
   * - DR-11
     - The cell estimates did not match the units in this kit, which has no
       full adder.
     - medium
     - The twiddle steps share one complex multiplier, the top is carried at
       about 20,000 cells, and both estimates are corrected from the first
       synthesis.
     - The sign-off's size check on each synthesis, against the
       specification's planned sizes. The first synthesis's counts in
       ``runs/`` are a record, not a test.
   * - DR-12
     - ``rst_adc_n`` alone in running traffic cleared the FIFO read pointers
       asynchronously, at any point of the ``clk_core`` period. The change
       could fall in the setup or hold window of the flops fed by the empty
       flags, the common read and ``smp_valid``, so one partition might take a
       sample that another misses, or a control flop might go metastable.
     - high
     - Each FIFO side is reset by its own domain alone. The other domain's
       reset arrives as a request through a two-stage synchronizer, which
       blocks the side and clears it on its own clock until acknowledged. The
       pointers cross through three stages, one more than the request (plan,
       FIFO clears).
     - FIFO unit test (``make unit-fifo``) with first stages that resolve
       late; bench runs ``rst_adc`` and ``rst_core``.
   * - DR-13
     - A master that starts an AHB write in the first cycle after ``hresetn``
       rises lost the write with an OKAY response, since the reset
       synchronizer held the slave in reset for two more edges.
     - medium
     - The ``hclk`` logic takes ``hresetn`` straight from the pin, which
       AHB-Lite releases in step with ``hclk``. The constraints time it as an
       AHB input, so recovery and removal are checked.
     - Bench run ``rst_hclk``; recovery and removal in the timing sign-off.
   * - DR-14
     - Under a steady clock offset of 25 ppm (0.0128 sample a symbol) the
       phase passed half a sample after about 39 symbols, so the window
       slipped and ``fe_corr`` wrapped to -0.5. A front end that rotates
       through the wrap then left the window one sample wrong, and one that
       steps back a period repeated a sample inside the delay line. It
       recurred every 78 symbols, and a bench with a fixed ``clk_adc`` that
       only compares ``fe_corr`` passed.
     - high
     - ``fe_corr`` is the sampling phase modulo one sample, which the front
       end follows through the wrap. The phase wraps freely, and only a loop
       step of half a sample or more slips the window, which then takes that
       whole sample from the step (plan, Pilot timing recovery).
     - ``make model-drift`` (200 symbols at 25 ppm, no slip, output SNR as
       without drift); bench runs ``workload`` and ``stall_in`` against the
       model.
   * - DR-15
     - The decoder held ``sv_ready`` low past the stall budget with a value
       waiting on ``sv_*``. The drop withdrew that value without a transfer,
       and the next symbol followed with no ``sv_last`` between them, so a
       decoder that frames on ``sv_last`` took parts of two symbols as one.
     - high
     - ``sv_valid`` never falls without a transfer. The waiting value is held
       until taken, the rest of the dropped symbol is discarded, and the
       symbol ends with one transfer of ``sv_last`` 1, subband 0 and data 0
       (interface, Backpressure).
     - Bench run ``stall_out`` with the hold rule for every transfer;
       ``make unit-combiner``.
   * - DR-16
     - The plan used ``adc_sym_start`` only to start. A running receiver
       ignores it, so a new packet at another alignment is taken with the old
       one, and up to four symbols mix samples of both. Restarting on every
       mark would instead undo each slip.
     - medium
     - The front end marks the first sample of each acquisition only. The
       run control holds a mark that reaches the FIFO heads while the
       partitions run and pulses ``restart``. All four partitions clear as
       on an enable and take the marked sample as the first of symbol 0,
       the combiner and the output stage flush and keep nothing but the
       value on ``sv_*`` and an end transfer, and the timing loop clears
       (plan, New acquisition). FIFO writes start at a mark and stop on the
       disable alone, and after an ADC reset the receiver waits for the next
       acquisition.
     - Bench run ``acquisition`` (``make review-acquisition``), in the list
       of runs since the bench counts the abandoned symbol's timing update
       once (*Verification*, section Results).
   * - DR-17
     - The tracking error is not divided by the level, so the loop gain
       follows the soft values' amplitude, and one symbol of noise in the
       low band at four times the nominal amplitude (``e`` near 131,000)
       made a tracking step of half a sample and slipped the window, which
       tracking never undid.
     - high
     - The proportional term is limited to a quarter sample and the
       integrator to 0.125 sample a symbol, so a tracking step never
       reaches half a sample at any gain or level (plan, Pilot timing
       recovery). The gains stay unnormalized; the plan states their
       dependence on the amplitude and that firmware sets the shifts to
       match weights trained to another amplitude.
     - ``make model-drift``; bench runs ``pullin`` and ``drift``, at the
       nominal gains, against the RTL. No run at other amplitudes or with
       noise bursts.
   * - DR-18
     - An enable cleared the phase while ``fe_corr`` held, so the first
       pulse after it stepped the front end by up to half a sample in the
       middle of acquisition. With ``fe_corr`` held at 0x8000 an on-grid
       start began tracking half a sample off, and a start one sample late
       slipped to half a sample early.
     - high
     - A start keeps the phase and the integrator; only a core reset
       clears them, so the acquisition's pulses carry no step.
     - Cases from reset only. No case enables with ``fe_corr`` away from 0.
   * - DR-19
     - Clock drift during the held acquisition was not accounted for. At
       100 ppm the figures showed the settling after acquisition, not a
       lag, and an on-grid start reaches the threshold from drift alone near
       170 ppm.
     - medium
     - The held updates step the phase by the integrator, which a start
       keeps, so an offset learnt before carries through acquisition.
       ``make model-drift`` runs 100 ppm over 120 symbols and takes the SNR
       from symbol 60. The plan states that starts with both an offset and
       drift, and drift beyond 100 ppm, are not covered.
     - ``make model-drift``. Combined start offset and drift not run.
   * - DR-20
     - The 24-bit integrator allowed steps far beyond the step limit, after
       which every update slipped, and its floor rounding let it drift by
       -0.5 an update on symbols without signal.
     - medium
     - The integrator is 14 bits, limited to 0.125 sample a symbol (244
       ppm), and its increment is rounded. Updates on symbols without
       signal are not gated; the interface asks firmware to disable receive
       at the end of a packet.
     - ``make model-drift``. No run of noise-only symbols.
   * - DR-21
     - The range and pull-in claims rested on two seeds and ten closed-loop
       starts, the sweep repeated one acquisition decision per gain pair,
       and the accuracy that ``adc_sym_start`` needs was not stated.
     - medium
     - The open-loop table runs to 2.5 samples and the acquisition's slip
       and miss rates come from 500 blocks at each start offset (plan). The
       interface states that the coarse start must be within one sample of
       the grid. The sweep's SNR windows are stated.
     - No test that a target runs. The plan records the figures of a
       one-off run of the model.
   * - DR-22
     - A tracking slip had no hold rule, and its rest reached the front end
       one symbol before the slip moved the window.
     - medium
     - Tracking can no longer slip (DR-17). After the acquisition's slip the
       next two updates hold, and the rest of its step is the integrator,
       at most 0.125 sample, which the plan notes reaches the front end one
       symbol early.
     - Bench run ``pullin`` (cases ``pullin_early`` and ``pullin_late``).
   * - DR-23
     - The rules for dropped symbols were missing: partial sums, updates
       that never come, and a trigger at subband 458 that the new error no
       longer needs.
     - medium
     - ``e`` and ``L`` are cleared at subband 41 of every symbol, a symbol
       updates only once subband 458 has passed the combiner, and the holds
       count updates. The trigger stays at subband 458, since the delay of
       the loop is three symbols either way.
     - Not yet run against the new loop. No drop during acquisition is run.
   * - DR-24
     - What a core reset, an enable and the restart after an ADC reset do
       to the loop and the slip count, and the front end's reference after
       a core reset, were not stated.
     - medium
     - The plan and the interface give the rule: a core reset clears the
       loop, ``fe_corr`` and the slip count; every start of the symbol count
       clears the sums and the slip count and keeps the phase and the
       integrator.
     - Not yet run against the new loop; the bench's copy of the loop must
       follow the rule first.
   * - DR-25
     - A ``LOOP`` write in mid-run, byte writes of one shift, the legal
       shifts and the width of the step were undefined for a bit-exact
       model.
     - medium
     - Firmware writes ``LOOP`` in one word with receive disabled; every
       shift gives a defined result within the limits; the step has 18 bits
       (plan, word lengths).
     - Bench runs at fixed gains. A write in mid-run is not compared with
       the model.
   * - DR-26
     - Notation: ``Y[k]`` named two values, the sign of the offset, a wrap
       and the table's slip column were undefined, and ``fe_corr_valid``
       was said to pulse only on a change.
     - low
     - The plan uses ``out[k]``, defines tau and a wrap and numbers slips by
       the symbol whose update asks for them; the interface says that
       ``fe_corr_valid`` pulses at every update.
     - Documents only.
   * - DR-27
     - The change drops the pilot-based tracking that the requirements name.
     - medium
     - Kept, and recorded here for the requirement's owner. The receiver
       does not know the pilots' signs, and the pilot error has 0.43 sample
       of noise per symbol against 0.03 for the low-band error, with its
       zero 0.13 sample off the combiner's optimum (18 dB of output SNR).

       The low-band error and level were also taken over the combined
       values of the low-band pilots alone, 41 to 105 (five terms) or 41 to
       169 (nine), shifted to the band's slope and with the same
       acquisition. Their noise at lock is 0.11 and 0.05 sample per symbol.
       At one sample off, the decisions of pilot 105 and above are wrong in
       8% or more of symbols, and the sum of eight updates misses the
       whole-sample step in 36% to 39% and 42% to 47% of 301 blocks,
       against 1.0% to 2.7% for the low band. In closed loop a start one
       sample early or late slipped exactly once in 72% to 77% and 55% to
       68% of 60 starts each, against 95% to 98%. At 100 ppm the
       acquisition slipped wrongly in 6 and 9 of 12 runs (never for the
       low band), and the median output SNR fell to 4 and 13 to 16 dB,
       against 26 to 27 dB. Tracking on pilots 41 to 169 after the low
       band's acquisition still fell below 10 dB in 3 of 12 runs at 100 ppm.
       The pilot-only error is therefore not used.
     - ``make model-drift-bad``: the drift check fails with the pilot-only
       detector (``model/check_drift.py --bad pilot-detector``). The pilot-only
       figures come from one-off runs of the model (30 dB noise, six seeds
       for each drift, SNR from symbol 30, or 60 at 100 ppm), which are not
       kept and not in CI. An acquisition's result depends on where it
       falls in the pilots' own sign sequence, so those runs changed the
       sequence with every seed.

Release 2.0
-----------

The release 2.0 plan (area recovery: the filter bank's arithmetic sized from
the model, 8-word sample FIFOs, spare cells and a smaller outline) was
reviewed in the same way before the RTL changed. Rows DR-28 to DR-31 are the
faults found in the release's first plan, and DR-32 to DR-37 those found in
the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - The loss of release 2.0 was to be judged against a baseline that
       compared SNRs at two points: 73.3 dB after the combiner against
       55.8 dB for the converter at the port subbands. At one point the
       margin was 13.6 dB, and one more rounding of pass 2's size took the
       loss past a 0.2 dB bound. The 55.8 dB itself came from a float chain
       that truncated the signal toward zero instead of rounding it, so the
       converter's noise was read six times too large.
     - high
     - The loss is measured at the soft values, floating point from the
       12-bit samples minus fixed point from the same samples, both against
       the ideal chain without a converter, at 12 and 9 dB backoff, with a
       bound of 0.25 dB. The float chain keeps the signal in floating point.
       The new roundings get their own budget, 1.5% of the converter's
       quantization noise, and each its share in the area plan (plan,
       Arithmetic, Loss budget). Release 1.1 is 0.066 dB, release 2.0
       0.068 dB, with 0.78% added.
     - ``make model-loss``, and ``make model-loss-bad``, which requires the
       check to fail with one guard bit too few in the engine, with
       WIN_SHIFT 14 and with PASS_SHIFT 1 (both in ``make ci``).
   * - DR-29
     - An octant twiddle table with a three-multiplier product needs the
       constant's sum and difference, which widen the table by more than
       the multiplier saves. Formed from the unsaturated entries, the sum
       gives rnd(32767 x 16385 - 32768 x 16385, 15) = -1 instead of 0 for
       a = (0, 16385) at w = (32767, 0), so every inter-pass twiddle with
       n2 = 0 or k1 = 0 is wrong.
     - medium
     - The quadrant ROM stays. The shared multiplier forms three real
       products, with the sum and difference taken from the rotated and
       saturated twiddle word, which changes no result bit (plan,
       DCT-IV through the 256-point FFT).
     - ``make unit-transform`` against the model; bench run ``workload``
       against the regenerated cases.
   * - DR-30
     - Spare scan flops with tied inputs that no chain reaches fail the
       scan-shift bench, so neither level could sign off with 1% spares.
     - medium
     - Spares are placed after the first global placement and before the
       scan stitch, so their flops are stitched into their level's chains
       by location (``doc/floorplan.rst``, Spare cells). No spare flop goes
       on the top's ``clk_adc`` chain, which holds 996 flops already.
     - ``make scan-fbank scan-top`` on the layouts with spares (run r16).
   * - DR-31
     - The first synthesis's unit split added up to 27,587 cells against
       27,098, and the plan showed no path to the 20% area bound unit by
       unit.
     - medium
     - Release 1.1 is measured by one script at synthesis and after
       routing, with every cell in one row (run r14). The area plan costs
       each change by unit and states the figure it reaches, about
       2,635,000 um2, as the release's own goal; the 20% stays open in the
       README with its reason (plan, Size and margins, Area plan).
     - ``make area-breakdown`` on the routed layouts (runs r14 and r17).
   * - DR-32
     - The changed plan gave release 2.0's content but still release 1.1's
       outline, on which that content would fill 48.9% of the core, and the
       die-area goals, feed points and IR figures would follow the old
       outline.
     - high
     - The outline is set from the routed content of release 2.0 in four
       settings (``flow/outline.mk``), and the die-area goals and feed
       points are generated from it (``make outline-goals supply-feeds``);
       ``doc/floorplan.rst`` gives the derivation.
     - ``make check-floorplan`` and the sign-off's goals on the new
       layouts (run r17).
   * - DR-33
     - A core sized at exactly 52% of the estimated content left 447 um2
       in hand, less than the estimate's own spread: the growth list left
       out 9,635 um2 that the flow removes, and the spare cells were
       counted at 5,700 um2 a partition where run r16 measured about 7,100.
     - medium
     - The growth list and the spare cells are corrected in the area plan,
       and the outline keeps about 1% of the core in hand.
     - ``make check-floorplan`` on the routed layouts (run r17).
   * - DR-34
     - With the sample FIFOs at 8 words, a new acquisition's restart holds
       the reads for three cycles. If the mark met the backlog peak, the
       full flag was counted at head plus four words plus four samples of
       lag, 8 words, so one port could refuse a write and run one sample
       behind the others.
     - medium
     - No change. The read pointer moves when a word enters the head
       register, where the mark already is, so the hold delays only the two
       samples behind it, and a late first synchronizer stage ages the
       pointer by at most one core period. Over every phase of the mark the
       flag counts at most 7 of 8 words (plan, Sample FIFO depth; run r18).
     - ``make model-reference``: the cycle model's restart cases, which
       must fail with 7 words (``--bad short-fifo``); bench run
       ``acquisition``.
   * - DR-35
     - The loss bound could be read two ways that give opposite verdicts:
       backoff against a full-scale sine puts release 1.1 at about 1 dB,
       against the full-scale peak at 0.066 dB, and the SNR could be read
       as that of the difference of the two chains.
     - medium
     - The plan defines the loss as SNR_float - SNR_fixed, each against the
       ideal chain, pooled over subbands 41 to 472, with backoff as the
       input's RMS below the full-scale peak of 2,048 LSB, and names the
       signal, symbols and seed (plan, Arithmetic, Loss budget).
     - ``make model-loss``, which prints all three figures.
   * - DR-36
     - The 1.5% budget for the new roundings is an absolute share of the
       quantization noise. Read as the 1.3 dB rise of the arithmetic noise
       that the target allowed, it would be 9.6%, and one guard bit fewer
       and 14-bit twiddle constants (together 8.4%) would save about 7,600
       um2 a partition.
     - low
     - Kept at 1.5%. The target meant release 2.0 to add about 0.06 dB of
       loss, which 1.5% of the quantization noise gives, where 9.6% would
       add about 0.3 dB (plan, Arithmetic, Loss budget).
     - ``make model-loss-bad``, which requires one guard bit fewer to fail.
   * - DR-37
     - The plan's scan table and ``doc/floorplan.rst`` gave different chain
       lengths and first-synthesis cell counts for the same release.
     - low
     - One chain table, in ``doc/floorplan.rst``, with release 2.0's
       lengths; the plan refers to it.
     - ``make scan-fbank scan-top`` on the release 2.0 layouts (run r17).
