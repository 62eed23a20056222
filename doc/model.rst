=================
Reference models
=================

The reference model in ``model/irx_model.py`` computes the datapath bit for
bit as the plan defines it (``doc/plan.rst``, section Arithmetic): window and
fold, pairing, pre-twiddle, the two 16-point passes with the inter-pass
twiddle, post-twiddle and subband extraction for each port, then the
combiner, the pilot timing loop with its wrapping phase and step-driven
slips, and the symbol control (512, 511 or 513 samples, a slip from the
update of symbol s applied to symbol s+3, and three priming symbols after a
start). It needs only Python 3 and numpy. A second
version of the transform, ``analyze_buffer``, walks the transform buffer word
by word in the plan's layout (stash, join, in-place passes, pair-order pass 2,
readout) and tags every word, so a read of a word that was overwritten too
early fails. Both versions give the same subbands.

The cycle model in ``model/cycle_model.py`` gives the figures in the plan's
section Schedule. It follows the partition's control registers cycle by cycle
and leaves out the data: the symbol sequencer with its hold on a symbol's last
sample, the window's read issue with its group credits, the prime reads at an
odd base and the three-lane rate, the join queue, both buffer ports with
their priorities, interlock and turns, the writeback pipeline, the passes
with the engine's advance and drain, the readout queue and the drop check.
``DROP_CHECK_SAMPLES`` and ``FIFO_DEPTH`` are read from ``rtl/irx_pkg.sv``. The top's sample path
(capture, FIFO and pointer synchronizer) and its combiner and output stage
are modeled as well, so the latency runs from the ADC edge of a symbol's last
sample to its ``sv_last``, and a stall is applied to ``sv_ready``. The stall
budget is the longest single stall that drops no symbol, found by bisection
at four starting points in each of the three readouts with the least margin.
``make model-stall-reach`` begins single stalls every 8 cycles of a readout
and on each of its last 40 cycles, with four lanes at both bases, and finds
by bisection the shortest stall that drops a symbol, which symbol it drops,
and the shortest that drops two. At either base a stall that begins with
subband 466 or a later one on ``sv_*`` can no longer drop its symbol, whose
last subband has then left the partitions, and the shortest stall that
drops the next symbol is 712 cycles at an even base and 604 at an odd one.
Two symbols are dropped from 718 cycles at an even base and 610 at an odd
one. The summary also gives the longest wait of a weight commit to a
subband that the readout has passed: with ``sv_ready`` high the combiner
takes 434 subbands in a row in every case, so the commit is written 435
cycles after its request at the latest.

Each case runs 44 symbols with four and three lanes at an even base, at an
odd base (one 513-sample symbol early on) and with slips both ways. Against
the RTL of the partition in simulation with the same patterns, every phase
time agrees to within 3 cycles, the difference being where the samples fall
within a clock cycle, and the stall budgets agree exactly. Where a symbol
ends within a few cycles of its drop check, as with three lanes and slips,
the two can drop different symbols. When a case drops symbols, the summary
also gives the phase times of those symbols up to the drop. With symbol 16
at 513 samples and symbol 18 at 511, the slips of the earlier workload case,
the model gives a worst latency of 1,536 cycles.

The restart cases give the plan's figures in section Sample FIFO depth. A
new mark is placed on each of the first 25, 25 middle and last 25 samples of
symbol 8, at four ADC phases 1/12 ns apart, which with the clocks' ratio of
48 to 25 puts the mark's write at every 1/12 ns step of the ``clk_core``
period. The run control holds the mark at the heads for three cycles, and
the whole datapath then restarts. For every write around the restart the
model counts what the full flag sees, the words written less the read
pointer that the first ``clk_adc`` stage took three edges before, from the
cycle in which each sample entered the head register. Each case runs twice:
with every pointer taken at the first edge after it changes, and with every
pointer arriving the crossings' whole 8.333 ns late, where a pointer that
arrives at an edge is taken as the old value. The run fails when a write
would be refused. Time is counted exactly in these cases, in ticks of 1/12
ns, because the float edges of the schedule runs fall a cycle either way
where a ``clk_adc`` and a ``clk_core`` edge coincide.

The restart cases leave out the following:

* the output stage's kept value and end entry after the restart, and the
  timing loop, since the model clears the whole datapath in cycle r + 2
  (neither acts on the sample path)
* three FIFOs of the four, because a FIFO whose pointers cross sooner loads
  its head earlier and counts less than the one that sets the pace
* mixed crossing delays, whose counts lie between the two cases
* a frequency offset between the clocks, which at 100 ppm moves the phase
  by under 20 ps from the mark's write to the last write that the restart
  affects, a quarter of the step

Running them
============

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make model-reference``
     - replays the cases, regenerates them and compares, runs the word-length
       study, the loop check and the cycle model, then the restart cases with
       one FIFO word less (``--bad short-fifo``), which must fail (about 3
       minutes), output in ``build/model/``
   * - ``python3 model/cycle_model.py --out DIR``
     - the cycle model alone (about 90 seconds), summary in
       ``DIR/cycle_model.txt``, the phase times of every symbol in
       ``DIR/cycle_model_symbols.csv`` and the count of every restart in
       ``DIR/cycle_model_restart.csv``; ``--restart-only`` runs the restart
       cases alone (about 30 seconds)
   * - ``make model-drift``
     - closed loop at 25 ppm over 200 symbols against the same loop without
       drift (under a minute), output in ``build/model/drift.txt``
   * - ``make model-loss``
     - the implementation-loss check (about 30 seconds), output in
       ``build/model/loss.txt``
   * - ``make model-loss-bad``
     - the same check on its three bad inputs, each of which must fail on
       its own item (about 2 minutes)
   * - ``make model-cases``
     - rewrites ``tests/cases/`` from ``model/make_cases.py`` and replays them
   * - ``python3 model/check_cases.py tests/cases``
     - replays every case's ``adc.hex`` through the model and compares every
       expected file

The targets come from ``model/Makefile.inc`` and pin numpy to one thread.

Test signal
===========

The transmitter places random BPSK values on subbands 41 to 472, with the
pilots (41 + 16 i) taken from a fixed sequence, and synthesizes them with the
transpose of the analysis bank in floating point. The prototype is the
extended lapped transform window for overlap factor 2 (H. S. Malvar, *Signal
Processing with Lapped Transforms*, Artech House, 1992), scaled to a peak of
0.99 and rounded to Q1.15. With the plan's modulation it reconstructs
perfectly, so the only self-interference comes from the channel and the
rounding of the taps. Each port sees its own short channel (three or four
taps one sample apart), which gives the intercarrier leakage that the
combiner removes, plus noise 30 dB below the signal. The front end samples
the port signals at any time with a 128-tap Kaiser-windowed sinc
interpolator (62 dB below the signal, exact at whole samples), so a clock
offset and a fractional delay can be set,
and it rounds to 12 bits at an rms of 512 (12 dB below full scale). In
closed loop the front end follows each ``fe_corr`` from the first sample of
symbol s+3, as the slip does. It takes the change from the previous value
within half a sample and adds it to its sampling phase, so the phase rotates
through the wrap as the interface specifies. The
weights are a least-squares fit (Q2.14) on a separate 40-symbol training run.

Word lengths
============

Each stage is compared with the same steps in floating point from the same
12-bit samples and taps, over 12 symbols of the four ports. The floating
point chain itself agrees with the DCT-IV cosine formula and with the
modulated prototype to within 1e-9. The ADC column is the subband SNR that the
12-bit input alone allows: the floating-point chain from the samples against
the same chain from the signal before the converter.

.. list-table::
   :header-rows: 1

   * - Backoff
     - WIN_SHIFT, PASS_SHIFT
     - z
     - pass 1
     - pass 2
     - X
     - out
     - ADC
     - saturated values
   * - 12 dB
     - 13, 2
     - 76.3
     - 70.4
     - 69.3
     - 69.3
     - 73.1
     - 63.8
     - none
   * - 12 dB
     - 12, 2
     - 82.3
     - 76.3
     - 75.2
     - 75.3
     - 79.2
     - 63.8
     - none
   * - 12 dB
     - 14, 2
     - 70.4
     - 64.4
     - 63.4
     - 63.4
     - 67.2
     - 63.8
     - none
   * - 12 dB
     - 13, 1
     - 76.3
     - 72.3
     - 72.1
     - 72.9
     - 77.1
     - 63.8
     - none
   * - 12 dB
     - 13, 3
     - 76.3
     - 66.6
     - 62.3
     - 61.0
     - 64.5
     - 63.8
     - none
   * - 6 dB
     - 13, 2
     - 82.1
     - 76.1
     - 75.0
     - 75.0
     - 78.7
     - 20.7
     - none (2.2% of input samples clip)
   * - 6 dB
     - 12, 2
     - 88.1
     - 46.6
     - 46.6
     - 47.2
     - 49.2
     - 20.7
     - 0.02% in pass 1
   * - 6 dB
     - 13, 1
     - 82.1
     - 46.6
     - 29.3
     - 29.0
     - 26.2
     - 20.7
     - 0.02% in pass 1, 2.0% in pass 2

All SNRs are in dB, for release 2.0's arithmetic (``make model-reference``,
run r15). We keep WIN_SHIFT = 13 and
PASS_SHIFT = 2. At the normal backoff the arithmetic noise at the port
subbands is 5.5 dB below the converter's quantization noise (5.6 dB in
release 1.1), and nothing saturates even at 6 dB, where the converter
already clips 2.2% of the samples. One step less shift gains 3 to 6 dB but
saturates in pass 1 or pass 2 once the input is driven 6 dB harder. One
step more costs 6 to 8 dB. The full table, with 9 dB, is
``build/model/wordlength.txt``, and the next section gives what the
arithmetic costs at the soft values.

Implementation loss
===================

The implementation loss is what the fixed-point arithmetic costs at the soft
values ``out[k]``. ``model/loss.py`` runs four chains over the same symbols
of the noise-free test signal: the floating-point chain on the signal as it
reaches the converter, neither clipped nor rounded (the ideal chain), the
same chain on that signal clipped to the converter's range [-2048, 2047]
but not rounded, the floating-point chain on the 12-bit samples, and the
fixed-point model on the same samples. It checks the three bounds of the
plan (section Arithmetic, Loss budget) at 12 and 9 dB backoff:

* the loss, the SNR of the float chain from the samples minus that of the
  fixed chain, both against the ideal chain, at most 0.25 dB;
* the arithmetic noise (fixed against float, both from the samples) in
  percent of the quantization noise (float from the samples against the
  clipped signal), less the same share of release 1.1's arithmetic, at most
  1.5%, each share at its own WIN_SHIFT and PASS_SHIFT;
* at 6 dB backoff, no value saturated that release 1.1 does not saturate,
  compared value by value at every saturating point (the window sums, the
  three twiddle products, both passes, the subbands and the combiner).

It also prints the loss against the clipped signal, the quantization-only
loss, which it does not judge. Release 1.1 and release 2.0 over 4,000
symbols with seed 77 (run r15, ``make model-loss``, about 30 seconds):

.. list-table::
   :header-rows: 1

   * - Figure
     - Backoff
     - Release 1.1
     - Release 2.0
     - Bound
   * - loss against the ideal chain, dB
     - 12 dB
     - 0.066
     - 0.068
     - 0.25
   * -
     - 9 dB
     - 0.001
     - 0.001
     - 0.25
   * - quantization-only loss, dB
     - 12 dB
     - 1.183
     - 1.212
     - none
   * -
     - 9 dB
     - 1.205
     - 1.229
     - none
   * - added arithmetic noise, % of the quantization noise
     - 12 dB
     - 0
     - 0.78
     - 1.5
   * -
     - 9 dB
     - 0
     - 0.81
     - 1.5
   * - values saturated that release 1.1 does not saturate
     - 6 dB
     - none
     - none
     - none

The ideal chain gives 54.73 dB at 12 dB backoff and 34.93 dB at 9 dB, where
0.0034% and 0.18% of the samples clip. Each clipped sample leaves an error of
up to hundreds of LSBs, so the clips set the converter's noise and the loss
against the ideal chain hardly moves with the arithmetic. Against the
clipped signal the float chain reaches 67.9 dB at 12 dB backoff. Over seeds 1
to 8 release 2.0's loss spans 0.059 to 0.086 dB at 12 dB and stays at 0.001
dB at 9 dB, and its added noise spans 0.73 to 0.80% at 12 dB and 0.70 to
0.85% at 9 dB. The weights are trained on the model's default arithmetic, so
release 1.1's figures here differ from those of its own weights by up to
0.002 dB.

Quantization-only loss
----------------------

Against the converter's quantization alone release 1.1 loses 1.18 dB and
release 2.0 1.21 dB at 12 dB backoff. This is a finding, not a bound. At 12
dB the float chain from the samples gives 67.9 dB at the soft values, the
partition's arithmetic alone 73.4 dB in release 1.1, and the combiner's
rounding alone 82.9 dB. The rounding of the subbands to their 16-bit words
and the combiner's rounding together give 79.0 dB, a loss of 0.32 dB even if
everything before them were exact. The rest is the partition's arithmetic,
whose noise is about 5 dB below the converter's quantization noise. The one
step of scaling that gains 6 dB (WIN_SHIFT 12 or PASS_SHIFT 1) saturates at
6 dB backoff (section Word lengths), so this loss is a property of the 16-bit
words and not of the roundings inside the engine. The word-length study that
planned release 1.1 read the converter 8 dB low, because its float chain
truncated the unrounded signal toward zero instead of rounding it, and
release 1.1 was expected to lose about 0.19 dB by this measure.

Bad inputs
----------

``make model-loss-bad`` runs the check on three inputs that it must reject,
each applied to the model's default arithmetic, and passes only when each
run fails on its own item:

.. list-table::
   :header-rows: 1

   * - Input
     - Change
     - Result
   * - ``--bad guard``
     - one guard bit too few in the engine (g = 1, t = 1)
     - added noise 2.92% at 12 dB and 2.93% at 9 dB
   * - ``--bad window``
     - window sums rounded one bit coarser (WIN_SHIFT 14)
     - added noise 95.6% at 12 dB and 96.5% at 9 dB, loss 0.258 dB at 12 dB
   * - ``--bad headroom``
     - one bit less headroom in the passes (PASS_SHIFT 1)
     - 523 values saturated in pass 1 at 6 dB backoff, and more in every
       stage after it

Arithmetic candidates
---------------------

``irx_model.Arithmetic`` holds the filter bank's word lengths, with the
plan's (release 2.0's) as its defaults, so that a candidate runs through the
same chains and cases. ``irx_model.RELEASE_1_1`` holds release 1.1's exact
sums. ``python3 model/loss.py --candidates`` (about 10 minutes, output in
``build/model/loss_candidates.txt``) gives every figure of the check for
release 1.1, each candidate alone on release 1.1, some combinations and
release 2.0. Run r15 has the table.

.. list-table::
   :header-rows: 1

   * - Field
     - Default
     - Meaning
   * - ``win_shift``, ``pass_shift``
     - 13, 2
     - scaling of the window sums and of each pass
   * - ``lane_shift``
     - 8
     - each 12 x 16-bit window product is rounded by this many bits before
       the four are summed, and the sum by ``win_shift`` less this
   * - ``engine_guard``
     - 2
     - none forms the 16-point sums exactly. With g, each twiddled value of
       the radix-4 engine is rounded by ``engine_bits`` - 1 - g, four of them
       are summed exactly, and the sum is rounded by ``pass_shift`` + g
   * - ``engine_rounding``
     - digit
     - where a twiddled value is rounded: each complex part once its two
       products are summed (part), each real product (product), or by
       canonical signed digits (digit)
   * - ``digit_extra``
     - 1
     - with digit rounding, each shifted term is truncated this many bits
       below the twiddled value's rounding, and the sum of the terms is
       rounded by this many bits
   * - ``engine_bits``
     - 16
     - the engine's constants are ``round(2^(bits-1) cos(2 pi m / 16))`` and
       so on, and its shifts are adjusted to the same scaling
   * - ``twiddle_bits``
     - 16
     - the shared multiplier's constants are quantized like ``q16`` at this
       width, and its products are rounded by bits - 1

The radix-4 engine is the plan's (section Arithmetic, 16-point engine) in
every mode, and only the rounding of a twiddled part changes. Where the two
constants of a part have the same magnitude (``C[2]`` and ``C[6]``), the
part is one product of the sum or difference of B's parts, so product
rounding rounds it once. With ``engine_guard`` at 15 (nothing rounded)
every rounding mode gives the exact sums, which the candidate study checks
before it starts.

Timing loop
===========

The model forms the plan's timing error ``e`` and level ``L`` from the
combined values of subbands 41 to 106 (``timing_sums``) and runs the
acquisition and the loop of the plan (``TimingLoop``), whose figures are in
the plan's section on the timing recovery. ``pilot_error`` keeps the earlier
error over the L-N port's pilots for comparison. ``e`` rises as the signal
arrives later, and a positive change of ``fe_corr`` asks the front end to
sample later, the same sense as a 513-sample symbol.

In the closed loop of the word-length study (50 ppm, 0.3 sample initial
delay, nominal gains, 60 symbols) the residual timing error falls from 0.22
to below 0.005 sample over the last 20 symbols and nothing slips. With the
opposite sign it grows to 3.5 samples. ``LOOP`` resets to the nominal
gains, so a case made at them needs no write of ``LOOP``.

The workload case runs at the nominal gains, at 25 ppm from an aligned
start, and does not slip. Tracking never slips, at any gain, so only an
acquisition slips, once after a start, and the slips and the odd window base
are in the cases ``pullin_early`` and ``pullin_late``. The case
``pullin_threshold`` starts 0.42 sample early with the converter at 560 rms
instead of 512, so that the acquisition's summed error passes the slip
threshold by 5.8% (112,052 against 105,934). The workload's output
SNR is 11.5 dB over its last 10 symbols, still settling, which does not
matter for the throughput and activity it measures. The cases ``pullin_early``, ``pullin_late``,
``pullin_threshold``, ``drift_p25``, ``drift_m25`` and ``drift_p100`` run at
the nominal gains and are listed under Cases in the verification document.

The case ``fullscale`` checks the saturation of the window sums, which the
cases from the test signal never reach. Its prototype has eight taps at full scale, and its
samples are 0 except eight at -2048, so that exactly two folded values of
symbol 3 saturate, the first and the last of one group of four, and the two
between them do not. Its README gives the taps and lines.

``make model-drift`` runs the closed loop at the nominal gains from a start
one sample early and one late, at 25 and 100 ppm of either sign and without
any offset (``model/check_drift.py``, results in the plan). It fails unless
each start one sample off slips exactly once, at the update of symbol 10 and
in its direction, the other runs never slip, ``fe_corr`` wraps at least once
at 25 ppm and four times at 100 ppm, and the output SNR after settling is
within 4 dB of the run without offset (at least 20 dB at 100 ppm, from
symbol 60 of 120). With
``--bad pilot-detector`` (the earlier pilot error) or ``--bad reversed-slip``
(the acquisition step of the wrong sign) it must fail, and it does: no slips
at the starts one sample off in the first, slips the wrong way in the
second, and output SNRs from -4 to 5 dB in the runs that fail.
