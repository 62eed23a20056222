=======================
Inner receiver plan
=======================

The inner receiver turns four streams of 12-bit samples, one from each coupler
port of the power-line front end, into one stream of equalized soft values.
Each port has its own analysis filter bank, a 512-subband cosine-modulated
filter bank built from a polyphase window over a symmetric 2,048-tap
prototype, a fold, and a DCT-IV computed with a 256-point complex FFT. The top
combines the four ports subband by subband to cancel intercarrier
interference, tracks symbol timing on the combined low band, and streams the results
out. Ports and registers are in ``doc/interface.rst``.

Levels and units
================

The block is built at two levels. The top, ``irx_top``, holds the sample
path, the combiner, the timing recovery, the output stage and the registers,
and places the filter-bank partition ``irx_fbank`` four times as a hardened
block. Each partition serves one coupler port, and the four run in lockstep.

.. list-table:: Partition instances
   :header-rows: 1

   * - Instance
     - Port
     - Samples from
     - Scan chains at the top
   * - ``u_fbank0``
     - L-N
     - ``adc_ln``
     - 0 to 4
   * - ``u_fbank1``
     - L-PE
     - ``adc_lpe``
     - 5 to 9
   * - ``u_fbank2``
     - N-PE
     - ``adc_npe``
     - 10 to 14
   * - ``u_fbank3``
     - common mode
     - ``adc_cm``
     - 15 to 19

A partition has 138 signal pins, all on its north edge and all on
``clk_core`` from behind the root clock gate. They are the clock, the sample
stream (``smp_*``), the slip request (``slip_req``, ``slip_dir``), the subband
stream (``sb_*``), the prototype write port (``cfg_*``), ``rx_enable``,
``restart``, the status outputs (``sts_*``), the top's synchronized core reset, ``scan_en``,
``test_mode`` and five scan chains. ``doc/interface.rst`` (section Partition
ports) gives their behaviour.

.. list-table:: Units and their memories
   :header-rows: 1

   * - Level
     - Unit (instance)
     - Function
     - Memory
   * - partition
     - control (``u_control``)
     - symbol sequencer, whole-sample slip, enable, status, prototype port
     -
   * - partition
     - ingest (``u_ingest``)
     - packs samples two to a word and writes the delay line
     - two 1P 512x32, even and odd words (``u_dline_even``, ``u_dline_odd``)
   * - partition
     - window (``u_window``)
     - four multiply-accumulate lanes, realignment after a slip, folds
     - 1P 256x64, the prototype (``u_proto``)
   * - partition
     - transform (``u_transform``)
     - join and pre-twiddle, two 16-point passes, one complex multiplier
       for all three twiddle steps, buffer control, readout of subbands 40
       to 473
     - 2P 512x32, the transform buffer (``u_transform.u_tbuf``)
   * - top
     - capture and sample FIFOs (``u_capture``, ``u_fifo0`` to ``u_fifo3``)
     - capture register in ``clk_adc``, four asynchronous FIFOs
     - flip-flops, 8 words of 13 bits each
   * - top
     - run control (``u_ctrl``)
     - hands samples to the partitions, starts, restarts and drains them,
       enables the root clock gate
     -
   * - top
     - combiner (``u_comb``)
     - 12 products a subband, one subband a cycle
     - three 1P 512x64, one for each offset k-1, k, k+1
       (``u_comb.g_wmem[0]`` to ``[2]``)
   * - top
     - timing loop (``u_tloop``)
     - timing error, acquisition, loop filter, ``fe_corr`` and the slip request
     -
   * - top
     - output stage (``u_out``)
     - skid buffer on ``sv_*``
     -
   * - top
     - registers (``u_regs``) and bridge (``u_bridge``)
     - AHB-Lite slave in ``hclk``, request and acknowledge to the memories
       in ``clk_core``
     -

The requirements estimated about 18,000 cells for a partition and 16,000 for
the top's own logic. The first synthesis of the full RTL (run r01, commit
12cd91f) came to about 1.5 and 1.7 times these, and the routed layouts add
the scan flops, clock trees, buffers and hold repair. The routed figures
below are those of the flow on the layouts of commit 153e7f4 (run r05) and
of sign-off's placement check on the same layouts (run r06 for the
partition, the top's partial sign-off run for the top).

.. list-table:: Cells
   :header-rows: 1

   * - Level
     - Estimate
     - First synthesis (r01)
     - Routed, flow (r05)
     - Placed, sign-off
   * - ``irx_fbank``
     - 18,000
     - 27,098
     - 35,062
     - 35,085 (r06)
   * - ``irx_top``, own cells
     - 16,000
     - 27,532
     - 32,241
     - 32,787 (partial run)
   * - block
     - 88,000
     - 135,924
     - 172,489
     - 173,127

The kit has no full-adder cell, so arithmetic takes more cells than the
estimates assumed, and the combiner's 12 multipliers make up most of the top.
In release 1.1 the 16-point engine formed each 16-point sum exactly, so its
twiddle products were 34 bits wide and its accumulators 37, and it took
10,735 cells, the twiddle multiplier 4,632 and the four window lanes 7,127.
We kept the function and sized the floorplan for it (``doc/floorplan.rst``).
Three lanes would not save area, since the feeder that turns four-sample
groups into three products a cycle costs about 1,100 cells, more than the
lane it removes (about 820), so ``WINDOW_LANES`` is 4. Release 2.0 rounds
inside the engine and the window lanes as the section Arithmetic defines.

Arithmetic
==========

This section defines every value bit for bit. The fixed-point model
(``model/``) computes exactly these steps, and the RTL must match it on every
output bit.

Notation
--------

``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for s > 0, that is, round
half up after an arithmetic right shift. ``sat16(x)`` clamps to
[-32768, 32767]. ``q16(w)`` quantizes a complex constant as
``(sat16(round(32768 Re w)), sat16(round(32768 Im w)))``; no constant used
here falls on a tie. A complex 16-bit word holds the real part in bits
[15:0] and the imaginary part in bits [31:16].

``cmul(a, w)``, for a complex value ``a`` and a constant ``w = q16(...)``,
is ``(sat16(rnd(ar wr - ai wi, 15)), sat16(rnd(ar wi + ai wr, 15)))``, with
both sums formed exactly.

Window and fold
---------------

For a symbol, ``x[0]`` to ``x[2047]`` are the last 2,048 samples, with
``x[2047]`` the symbol's last sample. The quarters are Q0 = ``x[0..511]``
(oldest) to Q3 = ``x[1536..2047]`` (the symbol's own samples). The prototype
is ``h[n] = H[n]`` for n < 1024 and ``h[n] = H[2047-n]`` otherwise, where
``H`` holds the 1,024 stored taps.

Each window product is rounded on its own, ``u[n] = rnd(h[n] x[n], 8)``.
The 12 x 16-bit product takes 28 bits and ``u`` 20 bits. With
``v[n] = u[n] - u[n+1024]`` for n = 0 to 1023, the 512 folded values are

* late half, from Q1 and Q3: ``z[n] = sat16(rnd(-v[767-n] - v[768+n], 5))`` for n = 0 to 255;
* early half, from Q0 and Q2: ``z[256+n] = sat16(rnd(v[n] - v[511-n], 5))`` for n = 0 to 255.

Each sum of four rounded products is formed exactly in 22 bits. The two
roundings scale by 2^-13 in all (WIN_SHIFT = 13, of which 8 in the lane).
For example, a sample of -2048 on a tap of -32768 gives a product of 2^26
and ``u`` = 2^18, and four of them give 2^20, which rounds to 2^15 and
saturates to 32767 (the case ``fullscale``).

DCT-IV through the 256-point FFT
--------------------------------

The folded values are paired as ``c[m] = z[2m] + j z[511-2m]`` for m = 0 to
255; each pair joins one early and one late value. Then

* pre-twiddle: ``t[m] = cmul(c[m], q16(exp(-j pi (4m+1) / 2048)))``;
* pass 1, for n2 = 0 to 15: ``A[n2][k1] = cmul(E(t[16 n1 + n2] over n1)[k1], q16(exp(-j 2 pi n2 k1 / 256)))``;
* pass 2, for k1 = 0 to 15: ``T[k1 + 16 k2] = E(A[n2][k1] over n2)[k2]``;
* post-twiddle: ``Y[k] = cmul(T[k], q16(exp(-j pi k / 512)))``;
* subbands: ``X[2k] = Re Y[k]`` and ``X[511-2k] = sat16(-Im Y[k])``.

Subbands 40 to 473 leave the partition; 41 to 472 are active.

The twiddle steps share one complex multiplier, since they run in different
phases: the pre-twiddle while joined values are written, the inter-pass
twiddle during pass 1, the post-twiddle during pass 2. It forms ``cmul``
from three real products, ``p1 = wr (ar + ai)``, ``p2 = ar (wi - wr)`` and
``p3 = ai (wr + wi)``, as ``ar wr - ai wi = p1 - p3`` and
``ar wi + ai wr = p1 + p2``, which are the same exact sums. The sum and
difference of the constant's parts must be formed from the saturated values
of ``q16``, after the quadrant of a table entry is applied. Formed from the
unsaturated 32768 of ``exp(0)`` they would change every inter-pass twiddle
with n2 = 0 or k1 = 0.

16-point engine
---------------

``E`` takes 16 complex inputs ``a[n]`` of 16 bits a part and gives 16
complex outputs, about a quarter of the DFT
``sum over n of a[n] exp(-j 2 pi n k / 16)`` (PASS_SHIFT = 2). It works radix
4 by radix 4 with ``n = n2 + 4 n1`` and ``k = k1 + 4 k2``, all four indices
running from 0 to 3:

1. ``B[n2][k1] = sum over n1 of a[n2 + 4 n1] (-j)^(n1 k1)``, exact, 18 bits a
   part. A factor ``(-j)^m`` only swaps and negates parts.
2. ``P[n2][k1] = B[n2][k1] C[n2 k1]``, each part rounded as below to about
   4 times the true product, that is two guard bits below the output.
3. ``S[k1 + 4 k2] = sum over n2 of P[n2][k1] (-j)^(n2 k2)``, exact, 23 bits a
   part.
4. ``E(a)[k] = (sat16(rnd(Re S[k], 4)), sat16(rnd(Im S[k], 4)))``.

The constants are ``C[c] = (cr, ci)`` with ``cr = round(32768 cos(2 pi c / 16))``
and ``ci = round(-32768 sin(2 pi c / 16))``. Only c = 0, 1, 2, 3, 4, 6 and 9
occur. For ``x = Re B`` and ``y = Im B`` the true parts are ``cr x - ci y`` and
``ci x + cr y``. Each is formed from truncated terms of the constants'
canonical signed digits. For an operand ``v`` and a positive constant
``w = sum of s 2^e`` over its digits (s = +1 or -1),

``D(v, w) = sum over the digits of s floor(v 2^e / 2^12)``,

which is ``v`` shifted left by e - 12 for e >= 12 and otherwise shifted
right arithmetically by 12 - e, the bits below the point dropped. A negative
constant gives ``D(v, -w) = -D(v, w)``. The digits are:

.. list-table::
   :header-rows: 1

   * - Constant
     - Signed digits
   * - 32768
     - 2^15
   * - 30274
     - 2^15 - 2^11 - 2^9 + 2^6 + 2^1
   * - 23170
     - 2^15 - 2^13 - 2^11 + 2^9 + 2^7 + 2^1
   * - 12540
     - 2^14 - 2^12 + 2^8 - 2^2

Each part of ``P`` is the sum of its ``D`` terms rounded by one more bit:

.. list-table::
   :header-rows: 1

   * - n2 k1
     - ``Re P``
     - ``Im P``
   * - 0
     - ``4 x``
     - ``4 y``
   * - 1
     - ``rnd(D(x, 30274) + D(y, 12540), 1)``
     - ``rnd(D(x, -12540) + D(y, 30274), 1)``
   * - 2
     - ``rnd(D(x + y, 23170), 1)``
     - ``rnd(D(x - y, -23170), 1)``
   * - 3
     - ``rnd(D(x, 12540) + D(y, 30274), 1)``
     - ``rnd(D(x, -30274) + D(y, 12540), 1)``
   * - 4
     - ``4 y``
     - ``-4 x``
   * - 6
     - ``rnd(D(x - y, -23170), 1)``
     - ``rnd(D(x + y, -23170), 1)``
   * - 9
     - ``rnd(D(x, -30274) + D(y, -12540), 1)``
     - ``rnd(D(x, 12540) + D(y, -30274), 1)``

For n2 k1 = 2 and 6 the two constants of a part have the same magnitude, so
the part is one product of ``x + y`` or ``x - y`` (19 bits), and the sign
is applied to the ``D`` terms before the rounding, not after it. Rows 0 and
4 are exact, and a part of ``P`` takes 21 bits. As an example, ``B = 1000``
(x = 1000, y = 0) at n2 k1 = 1 gives ``D(1000, 30274) = 8000 - 500 - 125 + 15
+ 0 = 7390`` and ``Re P = 3695``, against the true 3695.6, and
``D(1000, -12540) = -(4000 - 1000 + 62 - 0) = -3062`` and ``Im P = -1531``,
against -1530.8.

Combiner
--------

For each active subband k, with ``X_p`` the subbands of port p and
``W[d][p]`` the weights of subband k (Q2.14),

``out[k] = sat16(rnd(sum over d = 0..2, p = 0..3 of W[d][p] X_p[k-1+d], 14))``,

with the sum of the 12 products formed exactly. ``sv_data`` is ``out[k]``.

Loss budget
-----------

The specification bounds the implementation loss of the soft values at
0.25 dB at 12 and at 9 dB backoff. The loss is SNR_float - SNR_fixed, where
SNR_float is the SNR of the floating-point chain fed with the 12-bit
samples and SNR_fixed that of the fixed-point chain fed with the same
samples. Each SNR is the power of the ideal chain's ``out[k]`` over the
power of the difference from it, pooled over subbands 41 to 472 of every
symbol. The ideal chain is floating point on the signal before the
converter, neither clipped nor rounded, with the same prototype taps and
weights (the stored integers). Backoff is the RMS of the converter's input
below its full-scale peak, 2,048 LSB, so 12 dB backoff is an RMS of 514
LSB. The signal is the model's test signal (BPSK on every active subband,
the four port channels, no channel noise) over 4,000 symbols with seed 77
(``make model-loss``, ``model/loss.py``). The converter's noise therefore
includes its clipping. Even at 12 dB backoff a
few samples in 100,000 clip, and their errors hold the ideal chain's SNR to
about 55 dB, so the figure hardly sees the roundings inside the partition.

We therefore also budget the roundings that release 2.0 adds against the
converter's quantization alone, where they show. The arithmetic noise that
release 2.0 adds to release 1.1's may be at most 1.5% of the quantization
noise at 12 and at 9 dB backoff, the quantization noise being that of the
floating-point chain from the 12-bit samples against the same chain on the
clipped but unrounded signal. The release's target allowed the arithmetic
noise to rise from 13.6 to 12.3 dB below the converter's, which is
10^-1.23 - 10^-1.36 = 1.5% of the converter's noise. The 13.6 dB rested on a
converter figure 8 dB too low (run r15), and the budget keeps the same share
while the baseline is corrected. We keep it as an absolute share rather than
as a 1.3 dB rise of release 1.1's arithmetic noise, which is 25% of the
quantization noise and would then be allowed to grow by about 9.6% of it.
The target meant release 2.0 to add about 0.06 dB of loss to release 1.1's,
and 1.5% of the quantization noise adds about that (0.03 dB measured), where
9.6% would add about 0.3 dB. No stage may saturate at 6 dB backoff a
value that release 1.1 does not saturate.

.. list-table:: Added arithmetic noise, in percent of the quantization noise (run r15)
   :header-rows: 1

   * - Rounding
     - 12 dB backoff
     - 9 dB backoff
   * - 16-point engine, signed digits truncated at bit 12, two guard bits
     - 0.76
     - 0.73
   * - window products rounded by 8 bits
     - 0.02
     - 0.08
   * - both, release 2.0
     - 0.78
     - 0.81
   * - budget
     - 1.5
     - 1.5

The window's share is what it adds to the engine's. Alone it measures 0.00
and 0.05%, and all of these are within the run's own spread of about
0.05%. Release 2.0's loss against the ideal chain is 0.068 dB at 12 dB
backoff and 0.001 dB at 9 dB (release 1.1: 0.066 and 0.001 dB), and nothing
saturates at 6 dB backoff. ``make model-loss`` checks all three bounds.

Pilot timing recovery
---------------------

The loop measures timing on the combined values ``out[k]`` of the low band
(subbands 41 to 106, as they leave the combiner), and not on the pilots of
the L-N port. Per delivered symbol it forms an error and a level:

``e = sum over k = 42..105 with s(out[k-1]) = s(out[k+1]) of s(out[k]) (out[k-1] - out[k+1])``,

``L = sum over k = 42..105 of |out[k-1]|``,

with ``s(v) = +1`` for v >= 0 and -1 otherwise. ``L`` sums the 64
left-hand values over every k from 42 to 105, also where the term itself is
not counted. Both are cleared at subband 41 of every
symbol. We write tau for the offset of the window in samples, positive when
the window is early (the signal late), which gives e > 0 and needs
``slip_dir`` 1 or a rise of ``fe_corr``.

A timing offset leaks each subband into its two neighbours with opposite
signs, about 0.2 tau of its own amplitude at subband 41 and 0.5 tau at
subband 169 in the model's impulse responses. The subband's own decision
``s(out[k])`` turns that leakage into a signed term, and where both
neighbours carry the same sign their own data cancel in the difference, so
only those subbands count (about half of them). We keep to the low band
because the modulation turns subband k by about pi (k + 0.5) tau / 512, so
the high subbands fold over within a sample while the low ones keep their
decisions. At one sample off, the sign of the L-N port's pilot 41, 57 or 73
is still right in every symbol of the model, that of pilot 249 in about
half, and that of pilot 457 in none. Taking the values after the combiner
puts the error's zero at the instant for which the weights were trained. The
L-N port's own subbands see the channel's spread and put it about 0.13
sample away (late for the pilots, early for the low band), where the
combined output loses 18 dB of SNR.

The pilots are treated like the other subbands of the band. The plan gives
no pilot sequence, so the receiver does not know their signs, and the pilot
error of the earlier plan, the sum over the 27 pilots of
``s(X_0[p]) (X_0[p-1] - X_0[p+1])``, has 0.43 sample of noise per symbol
against 0.03 for ``e``. This departs from the requirements' pilot-based
tracking (design review DR-27).

The table gives ``64 e / L`` from the model, open loop, at a fixed offset
(30 dB noise, weights trained at offset 0). Each offset with 504 blocks ran
21 signals of 197 delivered symbols, the others one. A block is eight
consecutive symbols summed as acquisition sums them, and the next columns
count the blocks that would step up, step down or not at all. The output SNR
is that of the soft values at the fixed offset, and the last column gives
the pilot error in its own units (67 symbols, with a per-symbol sd of 14,000
to 21,000 at every offset).

.. list-table::
   :header-rows: 1

   * - tau (samples)
     - ``64 e / L``, mean
     - per symbol, sd
     - Blocks
     - Up
     - Down
     - Output SNR (dB)
     - Pilot error, mean
   * - -2.5
     - -1.28
     - 5.75
     - 24
     - 0
     - 5
     -
     -
   * - -2.0
     - -1.77
     - 5.32
     - 24
     - 0
     - 7
     -
     - 333
   * - -1.5
     - -3.86
     - 4.69
     - 504
     - 0
     - 354
     - -4.2
     - 561
   * - -1.25
     - -4.79
     - 4.24
     - 504
     - 0
     - 448
     - -3.9
     - 1,639
   * - -1.0
     - -5.43
     - 3.52
     - 504
     - 0
     - 496
     - -3.0
     - 969
   * - -0.75
     - -5.20
     - 2.66
     - 504
     - 0
     - 499
     -
     - -425
   * - -0.5
     - -3.72
     - 1.73
     - 504
     - 0
     - 460
     - 1.6
     - -7,284
   * - -0.25
     - -1.90
     - 0.85
     - 24
     - 0
     - 0
     - 7.3
     - -7,905
   * - 0
     - -0.02
     - 0.22
     - 504
     - 0
     - 0
     - 31.4
     - 4,864
   * - +0.25
     - +1.86
     - 0.96
     - 24
     - 0
     - 0
     - 7.2
     - 8,161
   * - +0.5
     - +3.69
     - 1.84
     - 504
     - 456
     - 0
     - 1.6
     - 6,316
   * - +0.75
     - +5.09
     - 2.77
     - 504
     - 500
     - 0
     -
     - 3,721
   * - +1.0
     - +5.27
     - 3.67
     - 504
     - 489
     - 0
     - -3.0
     - -202
   * - +1.25
     - +4.63
     - 4.36
     - 504
     - 446
     - 0
     - -3.9
     - -341
   * - +1.5
     - +3.70
     - 4.80
     - 504
     - 336
     - 0
     - -4.2
     - -4,075
   * - +2.0
     - +2.15
     - 5.61
     - 24
     - 9
     - 0
     -
     - -2,437
   * - +2.5
     - +1.41
     - 5.74
     - 24
     - 5
     - 0
     -
     -

Near lock one sample of offset moves ``e`` by about 28,000 at the soft
values' nominal amplitude of 4,096, which the weights set, and the error's
own noise is 0.03 sample per symbol. The pilot error peaks a quarter sample
either side and is back near zero at one sample.

The loop keeps an integrator ``I`` (14-bit two's complement) and a phase
``F`` (16 bits, modulo one sample), both in units of 2^-16 sample, with
``fe_corr = F``. A core reset clears them and ``fe_corr``. Every start of
the symbol count (an enable, the restart after an ADC reset, or a new
acquisition's mark on a running receiver) begins an acquisition and keeps
``I`` and ``F``, so ``fe_corr`` runs on without a jump
and a clock offset learnt before carries over. Every delivered symbol
updates the loop once, after subband 458 has passed the combiner's first
stage; a symbol that is dropped before that gives no update. The update of
symbol s comes during symbol s+2 and its slip applies to symbol s+3 in every
case, because subband 458 passes the combiner no later than the drop check,
about 1,600 cycles after the symbol's last sample, while s+3 starts about
1,966 cycles after it. Updating right after subband 106 would not shorten
the loop's delay, which the front end's rule fixes at three symbols.

Acquisition. The first eight updates after a start hold ``I``, step ``F`` by
``I`` alone and add up ``E = sum e`` and ``Lambda = sum L``. The eighth then
takes the step ``D = I + W x 65536``, where

* ``W = +1`` if ``E > (3 Lambda) >> 6``,
* ``W = -1`` if ``E < -((3 Lambda) >> 6)``,
* ``W = 0`` otherwise.

After a whole-sample step the next two updates hold as well, stepping by
``I``, because their windows were taken before the slip applies. Tracking
begins with the update after the last held one, the ninth or the eleventh.
The holds count updates, so a dropped symbol lengthens them by one symbol.
A start during the acquisition or the holds begins them again from the
first update, with ``E`` and ``Lambda`` cleared.
The threshold, 3/64 of the level, lies near 0.45 sample.

Tracking. For every later update:

* ``P = e >>> KP_SHIFT``, limited to ``-16384 <= P <= 16383`` (a quarter
  sample);
* ``I = I + ((e + 2^KI_SHIFT / 2) >>> KI_SHIFT)``, rounded so, and limited
  to ``-8192 <= I <= 8191`` (0.125 sample a symbol, 244 ppm);
* the step ``D = P + I``.

Then, for both kinds of update:

* if ``D >= 32768``: slip with ``slip_dir = 1`` and ``D = D - 65536``;
  if ``D < -32768``: slip with ``slip_dir = 0`` and ``D = D + 65536``;
* ``F = (F + D) mod 65536``, ``fe_corr = F`` and ``fe_corr_valid`` pulses.

The limits keep every tracking step within 0.375 sample, so at any gain and
signal level the window slips only at the end of an acquisition, and a burst
of noise in the band can move the phase by at most that much a symbol. The
integer division ``2^KI_SHIFT / 2`` is 0 for ``KI_SHIFT`` 0. The slip count
(``FE_CORR[31:16]``) counts the update that requests a slip. A core reset,
an enable and the restart after an ADC reset clear it, and a new
acquisition's mark keeps it. The sums ``e`` and ``E`` and the rounding sum
are formed without loss (``e`` in 23 bits, ``E`` in 26, and the rounding
sum in 33, which holds ``e + 2^30`` for ``KI_SHIFT`` 31), so no word length
enters the result.

.. list-table:: Word lengths
   :header-rows: 1

   * - Value
     - Bits
     - Range
   * - term ``out[k-1] - out[k+1]`` (neighbours of one sign)
     - 17, two's complement
     - +-32,767
   * - ``e``
     - 23, two's complement
     - +-64 x 32,767; the model reaches 44,449
   * - ``L``
     - 22, unsigned
     - 64 x 32,768; the model reaches 265,565
   * - ``E``
     - 26, two's complement
     - eight values of ``e``
   * - ``Lambda``, ``3 Lambda``
     - 25 and 27, unsigned
     - eight values of ``L``
   * - ``P``
     - 15, two's complement
     - +-16,384
   * - ``I``
     - 14, two's complement
     - +-8,192
   * - ``D``
     - 18, two's complement
     - +-73,728 in acquisition, +-24,576 in tracking

``LOOP`` is synchronized into the core as one 10-bit value and taken once
two samples agree, so both shifts change together only when firmware writes
them in one word. Firmware writes ``LOOP`` with receive disabled, before the
enable; a change while symbols stream takes effect at an update that the
model does not fix. Every value of the two shifts gives a defined result,
and the limits keep the window still for all of them.

The nominal gains are ``KP_SHIFT`` 2 and ``KI_SHIFT`` 6 (``LOOP`` =
0x0602), which is also the register's reset value. The proportional term
then takes about 0.11 of the measured offset each symbol and the integrator
0.007, which with the loop's delay of three symbols keeps it well damped
while it still follows 100 ppm. Because ``e`` is not divided by the level,
the gains scale with the soft values' amplitude. At twice the nominal
amplitude the loop behaves as at ``KP_SHIFT`` 1 and ``KI_SHIFT`` 5, which
rings, and at half as at 3 and 7, which is slow (table below). Firmware that
trains the weights to another amplitude sets the shifts to match, within a
factor of two. The model's closed loop over a sweep of gains, output SNR in
dB over symbols 30 to 69 of a 70-symbol run, front end following
``fe_corr``:

.. list-table::
   :header-rows: 1

   * - ``KP_SHIFT``, ``KI_SHIFT``
     - 0 ppm
     - +100 ppm
     - -100 ppm
     - +25 ppm
     - one sample early
     - one sample late
   * - 2, 5
     - 28.5
     - 9.0
     - 9.6
     - 19.5
     - 24.4
     - 17.3
   * - 2, 6
     - 29.8
     - 21.8
     - 21.4
     - 28.8
     - 29.8
     - 25.6
   * - 2, 7
     - 30.2
     - 11.2
     - 10.9
     - 23.5
     - 30.7
     - 28.6
   * - 3, 6
     - 30.5
     - 6.9
     - 7.0
     - 18.5
     - 28.1
     - 18.5

The sweep ran before the limits on ``P`` and ``I`` and the rounding of the
integrator were added, which do not act at these gains and offsets. The
differences at 100 ppm are the settling after acquisition, which takes the
first 20 to 30 symbols of tracking at the nominal gains, and the runs below
start their SNR at symbol 20 or 30 for that reason. Of these pairs only 2
and 6 keep every column above 20 dB.

``fe_corr`` is the sampling phase modulo one sample period, and the front
end follows it through the wrap as the interface describes (Sample-clock
correction). A wrap is a change of ``fe_corr`` between two updates across
the boundary between 0x7FFF and 0x8000, that is a pass of the signed phase
between +0.5 and -0.5 sample. The window moves only for a step of half a
sample or more. That whole sample is taken by the slip and the rest of the
step, which then lies within half a sample, by the front end. At the end of
an acquisition the rest is ``I``. A wrap of ``fe_corr`` alone never slips.
Under a steady clock offset the phase wraps every 1 / (512 x offset)
symbols (78 symbols at 25 ppm, 20 at 100 ppm) while the window stays put.
Had the wrap also slipped the window, the same drift would be corrected
twice and the window would be one sample wrong after every wrap.

The slip is decided on the whole step, not on one of its terms, because the
front end sees only the step modulo one sample. The model applies both the
slip and the rest of the step from symbol s+3. The front end takes the rest
as soon as the pulse comes, during symbol s+2, which moves it by ``I`` (at
most 0.125 sample) one symbol early.

``make model-drift`` runs the loop at the nominal gains (model, seed 41,
release 2.0's arithmetic, run r15):

.. list-table::
   :header-rows: 1

   * - Run
     - Symbols
     - Slips (``slip_dir``)
     - Wraps of ``fe_corr``
     - Output SNR (dB, from symbol)
   * - no offset
     - 40
     - none
     - 0
     - 30.5 (20)
   * - start one sample early (signal one sample late)
     - 40
     - update of symbol 10, 1
     - 0
     - 30.3 (20)
   * - start one sample late
     - 40
     - update of symbol 10, 0
     - 0
     - 30.5 (20)
   * - +25 ppm
     - 100
     - none
     - 1
     - 28.4 (30)
   * - -25 ppm
     - 100
     - none
     - 1
     - 27.4 (30)
   * - +100 ppm
     - 120
     - none
     - 6
     - 26.7 (60)
   * - -100 ppm
     - 120
     - none
     - 6
     - 25.4 (60)

Four more seeds, run before the limits were added, gave the same slips and
wraps. At 100 ppm the loop settles over its first 30 to 40 symbols of
tracking (9 dB over symbols 20 to 29 of the case ``drift_p100``), and from
symbol 60 on it is within 5 dB of the run without offset.

Acquisition never stepped in the 504 blocks on the grid, and never the wrong
way at any offset. A start one sample off steps in 97% (early) and 98% (late)
of the blocks, 89% at 1.25 samples and 67% (early) and 70% (late) at 1.5. A missed step
is left to tracking, which pulls in through ``fe_corr`` without a slip: from
a start 1.0, 1.25 or 1.5 samples off, with acquisition disabled, the output
SNR over symbols 60 to 79 is 20 to 31 dB. A start half a sample off may or
may not step, which leaves it within half a sample either way. The sign of
``e`` holds out to 2.5 samples, but its mean falls beyond one sample, so
starts further off are slower to pull in and are not covered. No run
combines a start offset with drift. By the mean curve above, an on-grid
start would reach the threshold from drift alone near 170 ppm, and a start
with both may step the wrong way.
The coarse start must therefore lie within one sample of the grid and the
clock offset within 100 ppm.

``>>>`` is an arithmetic right shift (rounding toward minus infinity).

Transform buffer layout
=======================

The two-port 512x32 buffer holds two symbol slots; symbol s uses slot
``s mod 2``, words ``256 (s mod 2) + w``. Port A writes and port B reads.
``T(m) = 16 (m mod 16) + floor(m / 16)`` swaps the two nibbles of an 8-bit
index.

* Stash. The window computes the early half in groups of four consecutive
  values ``z[256+4e .. 259+4e]``, e = 0 to 63, in the order
  ``e = r + 8 c`` with r = 0..7 outer and c = 0..7 inner, so the stash fills
  the slot in increasing word order. Group e writes ``{z[257+4e], z[256+4e]}``
  to word ``T(128+2e)`` and ``{z[259+4e], z[258+4e]}`` to word ``T(129+2e)``
  (odd value in bits [31:16]).
* Join. The late half runs in groups of ``z[4g .. 4g+3]``. Group g reads
  words ``T(254-2g)`` and ``T(255-2g)``, forms and pre-twiddles ``t[2g]``,
  ``t[2g+1]``, ``t[254-2g]``, ``t[255-2g]``, and writes each ``t[m]`` to
  word ``T(m)``. Two of these are the stash words just read, and the other
  two were never stashed. The class of a group is g mod 8, and the groups
  run by class pair: {0, 7}, then {1, 6}, {2, 5} and {3, 4}. Within each of
  the first three pairs the order is 8j + a, 8j + 7 - a for j = 0 to 7
  (a being the low class); the last pair runs 3, 11, ..., 59 and then 4, 12,
  ..., 60. After a slip to an odd window base, each four-sample read of a
  group spans three delay-line words and shares the outer two with its
  neighbour groups. Classes 0 to 4 take the shared sample below from the
  group of the class before, and classes 6 and 5 take the one above from
  the group of the class after, which ran one pair earlier. Only group 0
  and the class-7 groups need an extra read, 36 reads a late half.
* Pass 1 transform n2 reads words ``16 n2`` to ``16 n2 + 15`` (that is,
  ``t[16 n1 + n2]``) and writes ``A[n2][k1]`` to word ``16 n2 + k1``, in
  place. Rows 2a and 2a+1 hold exactly the values of the class pair
  {a, 7-a}, so the transforms run in the order 0, 1, 14, 15, 2, 3, 12, 13,
  4, 5, 10, 11, 6, 7, 8, 9, and a transform starts as soon as the join has
  written all 64 values of its pair. Pass 1 of a symbol therefore overlaps
  its join. The stash words that a group of class c reads lie in rows 14-2c
  and 15-2c, which are rows of its own pair, so no pass-1 write overwrites
  a stash word that a later join still needs.
* Pass 2 runs its transforms in the order k1 = 0, 15, 1, 14, ..., 7, 8.
  Transform k1 reads words ``16 n2 + k1``. The results of the first of each
  pair are held (16 complex values) until the second is done; then both
  columns are written as whole words: word ``m`` holds ``X[2m]`` in bits
  [15:0] and ``X[2m+1]`` in bits [31:16].
* Readout reads words 20 to 236 in order, two subbands a read.

Every write of symbol s into its slot waits until the readout of symbol s-2
has read that word or has ended, and the stash of symbol s also waits until
the passes of symbol s-2 are done.

Port A (writes) is granted in the order join and stash (in the order the
window delivers them), then the passes. When the passes of symbol s and the
join of symbol s+1 both want port A, they take turns, because the readout of
s waits for its passes while a stalled join only delays the window, which has
time to spare. Port B (reads) is granted in the order join, readout, passes.
A pass job that loses its port stalls the engine. Words 0 to 19, which the
readout never reads, are free as soon as that readout has started, so the
first stash words (8 to 15) need not wait for the whole readout. The passes
of a symbol start only once the engine has drained the previous symbol, since
the engine pushes its last frame out only while no reads are due. Engine
results carry no tag. They leave in read order, so with this rule a count
of the symbol's finished result frames gives the pass and the row or column
of each result.

Symbol control
==============

The partition counts samples from the marked sample that starts an
acquisition. A symbol has 512 samples, or 511 (``slip_dir`` 0) or 513
(``slip_dir`` 1) when a slip was requested before its first sample. A slip
requested from the timing update of symbol s arrives during symbol s+2 with
``sv_ready`` held high, so it applies to symbol s+3; the model assumes this.

The first three complete symbols after a start fill the delay line and are
processed but not delivered; the fourth and later are delivered.

New acquisition
---------------

The front end marks only the first sample of an acquisition, so a mark that
reaches the FIFO heads while the partitions run always starts a new one. The
run control keeps a flag (``armed``) from a start or a restart until the
marked sample has gone to the partitions. A mark at the heads with the flag
clear is not handed out. The run control raises ``restart`` for one cycle
instead, and the four partitions, the combiner and the timing loop restart
together. With r the cycle in which ``restart`` is high:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Partitions
     - Top
   * - r-1
     - running
     - mark at the heads, ``smp_valid`` held low
   * - r
     - ``smp_ready`` falls
     - timing loop cleared
   * - r+1
     - ``clear`` high as after an enable, sequencer to WAIT
     - combiner and output stage flushed, timing loop cleared again
   * - r+2
     - the marked sample is taken as the first of symbol 0
     - ``smp_valid`` high with the marked sample

The partitions' ``clear`` resets the same state as on an enable, but now
also with symbols in flight. A partition can still offer a subband of the
earlier acquisition in cycle r+1, so the combiner flushes in that cycle, and
unlike a drop it keeps no stage. The output stage keeps a value already on
``sv_*`` and discards its skid entry even when that holds a last subband. It
then adds the end entry if the decoder has seen a value of a symbol without
its ``sv_last``, as for a drop (section Stall budget and drop). No overrun
pulse comes from a restart.

The timing loop clears its update pipeline, its acquisition count and sums
and its slip request in both cycles r and r+1, and keeps its integrator and
phase, as at an enable. An update that the clear cuts leaves the integrator
as it was, since the new integrator is written with the phase in the
update's last stage. A value taken by the combiner in cycle r would
otherwise still reach the symbol sums after a single clear. A slip requested
just before is cancelled, since the partitions clear their pending slip in
cycle r+1 and the loop requests none from cycle r on. The slip count in
``FE_CORR`` is kept, because it counts from the enable.

The clear does not depend on the sequencer's state, so a mark in a symbol
of 511 or 513 samples, or while a last sample is held back, is taken the
same way. During a stall of ``sv_ready`` the end entry waits in the skid
entry, and the combiner takes no subband of the new acquisition until it has
gone out. A mark that arrives while the run signal falls, after a disable or
on a FIFO clear, starts nothing, and the datapath then waits for the next
mark as after an enable.

Schedule
--------

The figures below come from the cycle model (``model/cycle_model.py``,
run as ``python3 model/cycle_model.py`` or by ``make model-reference``),
which follows the partition's control registers cycle by cycle together with
the top's sample path and output stage. Times are counted from the cycle in
which the partition takes a symbol's last sample, with ``sv_ready`` held
high, over 32 symbols in steady state. The column for three lanes at an odd
base gives the times of its dropped symbols up to the drop. The RTL
simulation gives the same times to within 3 cycles, the difference being
where the samples fall within a clock cycle.

The passes of a symbol start with its first joined value, once the engine
has pushed out the previous symbol, and each pass-1 transform reads its row
as soon as the join has written the 64 values of its class pair. Pass 1
therefore runs alongside the join, which reads the late half in class-pair
order. The readout starts in the cycle after pass 2 is done. At an odd
window base the window makes 36 extra delay-line reads in the late half, so
the join ends 43 cycles later. The passes then also share port A with the
next symbol's join for longer, and the last transfer comes about 105 cycles
later than at an even base. With three lanes the window issues at most three
reads in four cycles, and the last transfer comes about 155 cycles later
than with four. At an odd base a three-lane symbol would end after its drop
check and is dropped (subsection Three lanes).

.. list-table::
   :header-rows: 1

   * - Step
     - 4 lanes, even base
     - 4 lanes, odd base
     - 3 lanes, even base
     - 3 lanes, odd base
   * - late half read by the window
     - 296
     - 339
     - 385 to 388
     - 398 to 405
   * - join done
     - 310
     - 353
     - 400 to 403
     - 413 to 420
   * - passes start
     - 23
     - 74 to 78
     - 123 to 127
     - 144 to 160
   * - pass 1 done
     - 715 to 716
     - 778 to 779
     - 799 to 800
     - 813 to 822
   * - pass 2 done
     - 990 to 991
     - 1,094 to 1,097
     - 1,143 to 1,146
     - 1,164 to 1,179
   * - last readout transfer
     - 1,430 to 1,431
     - 1,534 to 1,539
     - 1,583 to 1,588
     - dropped
   * - drop check
     - 1,597 to 1,598
     - 1,597 to 1,598
     - 1,597 to 1,598
     - 1,597 to 1,598
   * - latency, from the ``clk_adc`` edge that captures the last sample at
       the pins to ``sv_last``
     - 1,442 to 1,444
     - 1,546 to 1,552
     - 1,595 to 1,601
     -
   * - stall budget
     - 59
     - 59
     - none
     - none

The latency adds 12 or 13 cycles of the top to the last transfer: the
capture register, the FIFO write and its three-stage pointer synchronizer
in front, and the five combiner stages and the output register behind.

Each symbol takes 912 cycles of port A (896 writes, plus the 16 jobs of the
first pass-2 transform, which only fill the held words) and 857 reads of
port B, that is 93% and 87% of the 983.04-cycle symbol period. The delay
line is busy 640 cycles a symbol at an even base (128 writes and 512 reads)
and 709 at an odd one, which adds a write for the symbol's partial group and
68 reads of shared words (32 in the early half and 36 in the late half).

Symbols leave every 983.03 cycles on average at an even base and 983.13 at
an odd one, and the latency keeps within the ranges above, so nothing
drifts. With slips in both directions every few symbols, two in a row among
them, the last transfer stays within 1,539 cycles and nothing is dropped.

Three lanes
-----------

With ``WINDOW_LANES`` set to 3 the lanes take three products a cycle. A
chunk holds four, so the fetch leaves a cycle free after every three chunks,
and a half of 256 chunks needs at least 342 cycles (256 with four lanes).
Both halves need 683 lane cycles a symbol.

Each delay-line memory serves one access a cycle, and an ingest write takes
both. At an even base a symbol needs 640 such cycles (512 chunk reads and
128 writes), fewer than the lanes need, and most writes fall into the free
cycles. At an odd base it needs 709, since the 68 prime reads and a write
are added, so the three-lane window is then bound by its reads. The prime
reads cannot be spread over a half, because each must come before the chunk
that takes its sample:

* the 36 prime reads of the late half all belong to the class pair {0, 7}
  (group 0 and the eight groups of class 7), which then takes at least 100
  read cycles for 64 chunks against 86 lane cycles;
* the 32 prime reads of the early half come before its first row, which
  takes at least 64 read cycles for 32 chunks against 43 lane cycles.

An odd base therefore costs the three-lane window at least 35 cycles a
symbol more than an even base (14 and 21), in whatever order a half is
issued. The
present fetch, which sends the prime reads in blocks of four and of 32, is
busy 783 cycles a symbol at an odd base against 731 at an even one.

These cycles are lost while the readout of the symbol before holds half of
port B. The passes then get at most the other half, and port A idles in
every cycle that neither they nor the join and the stash take. A late group
fills four port-A cycles and takes two port-B reads, and an early group
fills two port-A cycles, so each group that the window delivers in that
stretch saves about two idle port-A cycles. Port A can idle only 71 cycles
a symbol (983 less 912), so the cycles that the window loses there move the
end of pass 2 later.

With three lanes at an even base the readout ends 1,583 to 1,588 cycles
after the symbol's last sample, only 9 to 15 cycles before its drop check.
At an odd base pass 2 ends 1,164 to 1,179 cycles after the last sample, and
the readout of about 440 cycles would end 7 to 23 cycles after the drop
check, so every symbol is dropped. This window cannot keep the pace with
three lanes at an odd base. To give an odd base the even base's figures, the
prime reads would have to be taken outside the halves, for example in the
cycles in which the window waits for a symbol's last sample, with storage
beside the realign chains for the samples they return. Four lanes, the
value in use, keep the pace at every base.

Stall budget and drop
---------------------

The readout of symbol s is dropped if it has not ended when the partition has
written 320 samples (``DROP_CHECK_SAMPLES``) of symbol s+2 into the delay
line, since the early half of symbol s+2 must then be able to stash into the
slot that s still holds and finish before symbol s+3 starts overwriting its
oldest quarter. A symbol that is still in the passes or waits for the
readout at that point is dropped as well, without any output. A drop raises
the overrun pulse, and the next symbol starts at subband 40.

The drop check of a symbol comes 1,597 or 1,598 cycles after the partition
takes its last sample. With four lanes and ``sv_ready`` held high, the last
readout transfer comes up to 1,431 cycles after that sample at an even
window base and up to 1,539 at an odd one (see Schedule). A stall of
``sv_ready`` up to the stall budget loses nothing. The stall budget is 59
cycles at either window base, also with a stall in every readout. At an
even base a stall with no stall or drop in the three readouts before it may
last 167 cycles. A longer stall of up to 700 cycles at an even base, or
600 at an odd one, drops at most one symbol, and the next one is delivered
in full. A stall that begins with subband 466 or a later one on ``sv_*`` no
longer drops its own symbol, whose last subband has then left the
partitions, but one of 712 cycles or more at an even base (604 at an odd
one) drops the next (cycle model, ``make model-stall-reach``). With three lanes there is no
stall budget: at an even base the readout ends only 9 to 15 cycles before
its drop check, and an odd base has none.

At the top, the combiner applies the overrun pulse one cycle after the
partitions give it. It clears the stages that hold the dropped symbol and
keeps those up to the newest last subband, since they belong to a complete
symbol. The output stage never clears its output register, because a value
that the decoder has seen may not be withdrawn, and clears its skid entry
unless a last subband is still to come behind it. If the decoder has seen a
value of the dropped symbol without its last subband, the output stage then
adds an end entry (subband 0, last, data 0). It goes into the output register
when that is free, or else into the skid entry, where it holds the combiner
until the register takes it. Either way the next symbol's values follow it
in order. A symbol that had no value on the output gets no end entry. The
held value and the end entry go out ahead of the next symbol, and the cycle
model counts them in its stall figures above. The timing loop
reads the combiner's taps as before, so a drop changes neither the
corrections nor their order.

Clocking and resets
===================

The block has three clocks, mutually asynchronous, and no path assumes a
phase between them. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps. Every mode derates cell and net delays by 5% (0.95 early,
1.05 late). Setup is signed off at the slow corner (1.08 V, 125 C) and hold
at the slow and the fast corner (1.32 V, -40 C, where the memories have only
a -55 C view).

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
     - Reset
     - Logic
   * - ``clk_core``
     - 8.333
     - 0.25
     - 0.05
     - ``rst_core_n``
     - partitions, FIFO read sides, run control, combiner, timing loop,
       output stage, core side of the bridge
   * - ``clk_adc``
     - 16.0
     - 0.48
     - 0.05
     - ``rst_adc_n``
     - capture, FIFO write sides
   * - ``hclk``
     - 10.0
     - 0.30
     - 0.05
     - ``hresetn``
     - AHB-Lite slave, register file, AHB side of the bridge
   * - all three in scan shift
     - 40.0
     - 1.2
     - 0.05
     -
     -

Clock gating
------------

The root clock gate ``u_core_gate`` (the ``irx_clock_gate`` wrapper of
``sg13g2_slgcp_1``) stands below the ``clk_core`` pin at the middle of the
north edge. Its output clocks the four partitions, the FIFO read sides (but
for their write-pointer synchronizers), the combiner with its weight
memories, the timing loop, the output stage and the core side of a bridge
transfer. The run control opens it while receive is
enabled, while samples are still written or read, while a partition or the
top's pipeline still holds a symbol, while a firmware transfer is pending,
from the request until the bridge's core side has finished or abandoned it
(DR-5), and while a FIFO clear is under way (DR-12). A word written while
the gate is closed opens it through the FIFO's empty flag, because the
write pointers cross into ``clk_core`` ahead of the gate. ``STATUS.RX_ACTIVE``
takes only the run signal, the partitions' idle flags and the symbols in
the top's pipeline, output stage and timing loop. A weight commit therefore
holds the gate open through the pending transfer alone and does not show as
activity. The partitions report idle from reset on, since their sequencer
resets to idle while the gate is still closed. With receive disabled and
the datapath drained, the gate is closed and only this logic stays clocked:

* the ``clk_core`` root up to the gate, the run control, the core reset
  synchronizer, the core side of the FIFO clear handshake except its
  acknowledge, the FIFO read sides' write-pointer synchronizers (48 flops),
  the bridge's request synchronizer, busy flag and core-ready flag, and the source
  sides of the overrun and correction event handshakes
* all of ``clk_adc``, since samples keep arriving (FIFO writes stop through
  the receive enable synchronized into ``clk_adc``)
* all of ``hclk``

Synthesis infers further gates (``sg13g2_slgcp_1``) for groups of four or
more register bits, 924 in a partition and three in the top. The scan step
ties the test enable of each to ``test_mode``, and the RTL gives the root
gate ``test_mode`` as well, so every gate is open in test mode.

Resets
------

``rst_core_n`` and ``rst_adc_n`` are asserted asynchronously and released
through a two-stage synchronizer (``irx_reset_sync``) in the domain they
clear. In test mode each synchronizer passes its pin straight through, so
the tester controls the reset. The partitions take the top's synchronized
core reset and have no synchronizer of their own. What a reset of one domain
alone does at the ports is specified in *Inner receiver ports and registers*
(section Resets of one domain).

``hresetn`` is a deliberate exception to the two-stage release (DR-13).
AHB-Lite has the bus system release it in step with ``hclk``, and a master
may start a transfer in the first cycle after the release. Behind a
synchronizer the slave would stay in reset for two more edges and drop that
transfer with an OKAY response, so the ``hclk`` logic takes ``hresetn``
straight from the pin. The constraints time it as an input of ``hclk`` with
the north edge's 5.0 ns budget, which checks recovery and removal at those
flops. It enters no other domain as a reset, since the bridge and the event
handshakes cross on their request and acknowledge signals alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Released by
     - Clears
   * - ``rst_core_n``
     - ``u_rst_core_sync`` in ``clk_core``
     - partitions, run control, FIFO read sides, combiner, timing loop,
       output stage, core side of the bridge and of the FIFO clear
       handshake, source sides of the core events
   * - ``rst_adc_n``
     - ``u_rst_adc_sync`` in ``clk_adc``
     - capture, FIFO write sides, ADC side of the FIFO clear handshake,
       source side of the overflow event
   * - ``hresetn``
     - the pin, in step with ``hclk``
     - AHB-Lite slave, register file, AHB side of the bridge, destination
       sides of the events

The constraints bound ``rst_core_n`` and ``rst_adc_n`` by their domain's
period (``set_max_delay``) and check no hold on them, since these pins are
asynchronous.

FIFO clears
~~~~~~~~~~~

A reset of either domain empties the four sample FIFOs, yet each side of a
FIFO is reset only by its own domain's reset (DR-12). Otherwise a pointer,
an empty flag or ``smp_valid`` could change anywhere in the period of a clock
whose logic keeps running, and one partition might take a sample that
another misses. The other domain's reset reaches a side through the clear
handshake ``u_fifo_clear`` instead, which works as follows.

* A reset clears its own side at once and sets that side's request, which
  stays set until the other side acknowledges it and the reset has been
  released.
* The other side sees the request through a two-stage synchronizer. While it
  does, it neither writes nor reads, and on its own clock edges it clears its
  pointers, the stages of its pointer synchronizer behind the first, and the
  state that follows the FIFO (``write_active`` on the write side, the read
  registers' valid flags and the input break of the run control on the read
  side). Its acknowledge rises from the first of these edges.
* The side that was reset stays blocked while its request is set, so it
  restarts only after the other side has cleared. The other side resumes
  when it sees the request fall.

The read sides run on the gated core clock, but for their write-pointer
synchronizers, which run ahead of the gate. The run control therefore holds
the root gate open while a clear is pending, and the read side's acknowledge
is a flop on the gated clock, so it rises only on an edge that has cleared
the read sides.

The asynchronous clear of one side changes several bits of its Gray pointer
at once. The pointer synchronizers therefore have three stages, one more
than the request's. A pointer sampled during the change reaches the other
side's logic no earlier than the request, which blocks that side and empties
the stages behind the first, so the value is never used.

For example, a short ``rst_adc_n`` in mid-traffic clears the write sides at
once and sets the ADC request. Two or three ``clk_core`` edges later the read
sides stop, clear and acknowledge. When the acknowledge has passed its
synchronizer and the synchronized ADC reset has been released, the ADC
request falls and the write sides may write again, from the next
``adc_sym_start``. The read sides resume two or three ``clk_core`` edges
later. A ``rst_core_n`` works the same way from the other side. The write
sides keep writing for up to three ``clk_adc`` cycles until they see its
request, and those samples are cleared with the rest.

Clock-domain crossings
----------------------

Every signal between the clocks takes one of the crossings below. The
constraints bound each pair of clocks by the shorter period, ignoring clock
latency, which keeps the bits of a Gray pointer within one cycle of each
other and a held word settled before it is announced. Hold is not checked
between the clocks. The sign-off crossing check reads the same list from
``signoff/irx_top.toml``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - sample FIFO write and read pointers (``u_fifo*``)
     - ``clk_adc``, ``clk_core`` both ways
     - 4-bit Gray code through a three-stage synchronizer (into ``clk_core``
       ahead of the root gate), cleared behind the first stage by a FIFO
       clear
   * - FIFO clear requests and acknowledges (``u_fifo_clear``)
     - ``clk_adc``, ``clk_core`` both ways
     - four-phase handshake, each signal through a two-stage synchronizer
   * - sample FIFO words
     - ``clk_adc`` to ``clk_core``
     - read only after the write pointer has passed its synchronizer
   * - receive enable (``u_regs.rx_en``)
     - ``hclk`` to ``clk_core`` and to ``clk_adc``
     - two-stage synchronizer in each, acting at a symbol boundary
   * - FIFO write window (``u_capture.write_active``)
     - ``clk_adc`` to ``clk_core``
     - two-stage synchronizer
   * - memory transfer (``u_bridge``)
     - ``hclk`` to ``clk_core``
     - four-phase request and acknowledge and the core side's busy flag
       (``u_bridge.core_busy``), each through a two-stage synchronizer;
       the holding registers are loaded with the request, only while the
       busy flag reads idle, and stay unchanged until it does again
   * - core-ready flag (``u_bridge.core_alive``)
     - ``clk_core`` to ``hclk``
     - two-stage synchronizer
   * - ``RX_ACTIVE`` and ``PRIMED`` levels (``u_ctrl``)
     - ``clk_core`` to ``hclk``
     - two-stage synchronizer
   * - overrun, FIFO overflow and correction events (``u_*_event``)
     - ``clk_core`` or ``clk_adc`` to ``hclk``
     - four-phase handshake
   * - ``fe_corr`` and slip count (``u_tloop``)
     - ``clk_core`` to ``hclk``
     - held for a symbol, captured on the synchronized correction event (an
       update, a start or an enable), and cleared in ``hclk`` while
       ``CORE_READY`` is low
   * - loop gains (``u_regs.kp_shift``, ``ki_shift``)
     - ``hclk`` to ``clk_core``
     - two-stage synchronizer, taken once two samples agree
   * - ``rst_core_n``, ``rst_adc_n``
     - pin to its domain
     - asynchronous assertion, synchronized release (above)

Sample FIFO depth
~~~~~~~~~~~~~~~~~

Each sample FIFO holds 8 words (``FIFO_DEPTH`` in ``rtl/irx_pkg.sv``)
behind its head register, and the depth comes from the way the full flag
sees the read side. The read pointer counts a word as read when it enters
the head register. The write side compares its own pointer with a copy of
the read pointer that has passed three ``clk_adc`` stages, and the first
stage took that copy up to one ``clk_core`` period after the pointer
changed, since the crossings are bounded by 8.333 ns and a change that
arrives at the edge may resolve to the old value. At the write on ADC edge
n + 1 the flag therefore counts the words that were in the store one core
period before edge n - 2, plus the three written on edges n - 2, n - 1 and
n. It refuses the write when that count reaches 8, and 8 is also the power
of two that the Gray pointers need.

In normal running the partitions take each sample as soon as it reaches the
heads. The cycle model puts the largest backlog, the samples written and
not yet taken with the head register counted, at 3 in every case it runs:
four and three lanes, even and odd bases, slips both ways, and every
``sv_ready`` stall of the budget search.

The worst case is a new acquisition (section New acquisition). Its mark
waits at the heads in cycles r - 1 to r + 1 and is taken in r + 2, three
cycles late. The mark itself is already in the head register, so the stall
holds back only the two samples behind it, which enter the head 2 and 1
cycles later than they would have. For example, with the mark written 1 ns
after a ``clk_core`` edge, the store holds three words from cycle r until
the head takes the first of them in r + 2, and a first stage that samples
in that time makes the flag count 3 + 3 = 6. When both pointers take the
whole 8.333 ns to cross, the first stage can sample while the store still
holds four words, and the flag counts 7.

The cycle model (``make model-reference``) runs this restart with the mark
on 75 samples of a symbol (its first 25, 25 in the middle and its last 25) at
every phase of the mark's write against ``clk_core`` in steps of 1/12 ns,
for four and three lanes and even and odd bases, 1,200 restarts for each
crossing delay. It counts what the flag sees at every write from the RTL's
stages and fails when a write would be refused. The mark always meets a
backlog of 3 (3 or 4 with the whole crossing delay).

.. list-table:: Words counted by the full flag, worst case
   :header-rows: 1

   * - Case
     - Pointers seen at the next edge
     - Pointers 8.333 ns late
   * - running
     - 5
     - 6
   * - restart on a new mark
     - 6
     - 7

The margin is one word, 8 - 7, at a restart with the whole crossing delay
on both pointers. With 7 words that write would be refused, and
``make model-reference`` checks that the model fails then. Run r18 gives
the model's figures and a simulation of the top, with the mark moved over 50
samples, that saw the same counts. The FIFO's unit
test (``make unit-fifo``) checks that exactly 9 writes go in from empty
with the reader stopped, the 8 words and the head register.

Scan
----

Every flop is replaced by its scan twin after the floorplan, and the chains
are stitched by location after the first global placement. The spare flops
(``doc/floorplan.rst``, section Spare cells) join the ``clk_core`` chains
of their level in the same way. A chain never
mixes clocks and never ends on the first stage of a synchronizer. The flow
stops when a chain would hold over 1,000 flops. The counts below are those
of the routed layouts of commit 153e7f4 (r05), which sign-off ran on (r06).

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops a chain
   * - 5 in each partition (top 0 to 19)
     - ``irx_fbank``
     - ``clk_core``
     - 975
   * - 20 to 23
     - ``irx_top``
     - ``clk_core``
     - 399 or 400
   * - 24
     - ``irx_top``
     - ``clk_adc``
     - 972
   * - 25
     - ``irx_top``
     - ``hclk``
     - 560

In scan shift ``scan_en`` and ``test_mode`` are 1 and all three clocks run at
40 ns (25 MHz) from the tester. ``scan_en`` selects the scan input of every
flop. ``test_mode`` opens every clock gate and takes each reset from its pin.
Shift is the only test mode that is signed off. Its constraints hold
``test_mode`` at 1 and leave ``scan_en`` free, since the tester switches it
between shift and capture. It gets the tester's 10 ns budget against each
clock, every path from it is bounded by the 40 ns period, and its hold is
checked at each flop against that flop's clock, so the enable's tree and
both positions of every scan multiplexer are checked in shift. In the
partition, which has one clock, the bound is the clock's own setup check.

The flow times at the functional periods and leaves both pins free, so the
paths through the scan and test multiplexers are repaired there as well.
The partition's flow times ``scan_en`` as a functional input of
``clk_core`` (4.5 ns outside), which is tighter than shift. The top's flow
bounds it by 30 ns from the pin (``set_max_delay``), the shift period less
the tester's budget, so that it gets a buffer tree and hold repair across
the die. ``test_mode`` is not timed in the flow.

Timing budgets
==============

Top ports
---------

The port budgets come from the requirements. Each is the share of the period
that the outside of the block takes, set as the input or output delay, and
the block keeps the rest less the setup uncertainty. The minimum delay is 0
at every port. The delays count from the mean clock arrival at the block's
registers (``at_mean_arrival`` in the constraints), not from the clock pin,
so a budget does not change with the block's clock insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ns)
     - Inside (ns)
   * - ``adc_*`` (samples and ``adc_sym_start``), in
     - ``clk_adc``
     - 6.4
     - 9.12
   * - ``fe_corr``, ``fe_corr_valid``, out
     - ``clk_core``
     - 3.75
     - 4.33
   * - ``sv_valid``, ``sv_data``, ``sv_subband``, ``sv_last``, out, and
       ``sv_ready``, in
     - ``clk_core``
     - 3.75
     - 4.33
   * - AHB-Lite, in and out, with ``hresetn``
     - ``hclk``
     - 5.0
     - 4.70
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` in functional
       mode
     - the chain's clock
     - 4.0
     - 4.08 on ``clk_core``
   * - every port in scan shift
     - tester, 40 ns
     - 10.0
     - 28.8

The scan budgets are our own. In functional mode a scan pin meets only the
first or last flop of a chain, so it keeps about half of the ``clk_core``
period. In shift the tester drives and strobes every pin at a quarter of the
period.

Partition ports
---------------

Every partition port meets a register of the top on ``clk_core``. The wires
across the top band to the far partition take about 2 ns, so we give the top
4.5 ns on each side and the partition the rest, 3.58 ns after uncertainty,
for an input to reach its first register or an output to leave its last.
In shift both sides get 10 ns, as at the top. Flat timing of both levels
together (``make flat-timing``) checks that the split holds. Its last run
on record was on the older layouts of r04 (the partition's route and the
top's trial route), where it passed in both modes at both corners with at
least 0.56 ns of setup slack on the paths across a partition pin. On the
layouts of commit 153e7f4 each level meets its own budgets at sign-off:
the partition with 0.268 ns of setup and 0.064 ns of hold slack (r06), the
top with 0.342 ns and 0.075 ns in its partial run.

Latency
-------

The requirement is at most 2,400 ``clk_core`` cycles from the ``clk_adc``
edge that captures a symbol's last sample at the pins to the ``clk_core``
edge that transfers its ``sv_last``. The schedule (section Schedule) gives
1,442 to 1,444 cycles at an even window base and 1,546 to 1,552 at an odd
one, with four lanes and ``sv_ready`` held high, which leaves at least 848
cycles. The testbench's workload measured 1,444 in the release run r26.

SRAM read path
--------------

The kit's memories give their read data late in the cycle. At the slow
corner their clock-to-output is 5.2 to 6.7 ns over the loads of their
Liberty tables, and after the 5% derate and 0.25 ns of uncertainty little of
the 8.333 ns period is left. Every read port therefore drives a register
directly, with no logic between.

.. list-table::
   :header-rows: 1

   * - Memory
     - Clock to output, slow (ns)
     - Derated (ns)
     - Left for wire and setup (ns)
   * - 1P 512x32 (delay line)
     - 6.38 to 6.52
     - 6.70 to 6.84
     - 1.24 to 1.38
   * - 1P 256x64 (prototype)
     - 5.15 to 5.29
     - 5.41 to 5.55
     - 2.53 to 2.67
   * - 2P 512x32 (transform buffer)
     - 6.56 to 6.70
     - 6.88 to 7.03
     - 1.05 to 1.20
   * - 1P 512x64 (weights)
     - 6.42 to 6.56
     - 6.74 to 6.88
     - 1.20 to 1.35

Each memory is clocked by a buffer of its own beside its clock pins, a twin
of the nearest leaf buffer (``doc/floorplan.rst``, section Clock trees). In
the partition of r04 the clock reached the memories about 0.3 ns before the
registers at the slow corner, which the read path gains.

The write side needs hold instead. Detailed routing and sign-off's
extraction took up to 80 ps from the hold at the memory inputs after a
repair to 0.10 ns. The first sign-off run of the partition (r06, layout
before commit 153e7f4) was left with 0.020 ns at the fast corner, on a write
input of the prototype memory. The partition now repairs hold to 0.15 ns,
and its sign-off run on commit 153e7f4 ends with 0.064 ns (r06).

Floorplan and power
===================

``doc/floorplan.rst`` derives the floorplan from the data flow and release
2.0's routed content. The die is a 2:1 rectangle with the four partitions in
a row along the south edge and the top's logic in a band along the north
edge. The figures below are those of the flow settings (``flow/outline.mk``
for the outline, ``flow/*/config.mk`` for the rest), on which release 2.0's
layouts were routed in run r17.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 4,322.88 x 2,162.16 um
   * - core
     - 9.60, 15.12 to 4,313.28, 2,150.82 um
   * - partition
     - 1,053.60 x 1,693.44 um, core 7.68, 7.56 to 1,045.92, 1,685.88 um
   * - channels between partitions
     - 29.76 um (62 sites)
   * - top band
     - 442.26 um high (117 rows)
   * - partition placement grid
     - 15.12 um in y, four rows and nine reserved tracks
   * - grid straps, both levels
     - TopMetal1 pairs every 75.60 um, 2.20 um wide, each over a 1.20 um
       Metal4 stripe that ties the Metal1 rails
   * - grid straps, top only
     - TopMetal2 pairs every 75.60 um, 4.00 um wide, over the whole die

The requirement allows 3% static drop per rail. We split it as 1% inside a
partition and 2% at the top, because the two drops add. A partition's grid
is measured from its own TopMetal1 pins, and the top's grid from its
TopMetal2 pins down to the partitions' pins, so a cell in a partition sees
the sum. We take the chip as wire-bonded with the kit's pad ring, which
feeds the top only at both ends of each TopMetal2 strap, on the block's west
and east edges.

.. list-table:: Static drop at sign-off, typical corner, workload activity
   :header-rows: 1

   * - Level
     - Power (mW)
     - VDD
     - VSS
     - Share
     - Run
   * - ``irx_fbank``
     - 51.98
     - 0.14%
     - 0.11%
     - 1.0%
     - r06
   * - ``irx_top``, with the four partitions
     - 244.35
     - 1.27%
     - 1.25%
     - 2.0%
     - r05 (drop), partial sign-off run (power, VDD)

A cell in a partition therefore sees at most about 1.4% on ``VDD``. The
top's drop builds along the 4.4 mm straps between the two edge feeds, and
feeding it over every strap instead would have shown only 0.27% (r05).

The three manufacturability rules are applied by our flow scripts at build
time and checked by ``scripts/check_rules.tcl`` (``make rules-fbank``,
``make rules-top``).

.. list-table::
   :header-rows: 1

   * - Rule
     - How the flow applies it
     - Routed layouts
   * - clock trunks, from each root to every partition clock pin and to the
       last buffer before the leaf clusters, on Metal4 and Metal5 at double
       spacing
     - after the clock tree, ``clock_trunks.tcl`` gives every trunk net the
       rule ``clock_trunk`` and the layers Metal4 to Metal5,
       ``trunk_pins.tcl`` moves clock cells whose trunk pins lie under a
       Metal4 stripe, and after detailed routing ``trunk_access.tcl`` moves
       and reroutes any cell whose trunk reaches its pin below Metal4 over
       more than 1.0 um
     - no violation at either level (r05, commit 153e7f4), and 1,122 trunk
       nets in a partition and 118 in the top on the earlier outline (r04)
   * - one site of padding on each side of every cell with five or more
       signal pins
     - ``padding.tcl`` pads the 19 such masters (clock pins count) in every
       step that places or moves cells, detailed routing included
     - no violation at either level (r05, commit 153e7f4)
   * - one Metal5 track in four reserved over the whole outline
     - after the power grid, ``reserve_m5.tcl`` blocks every fourth Metal5
       track from y = 0 (1.68 um apart) across the die, and the grid
       script stops the flow if a supply shape comes too near one
     - 1,036 tracks in a partition and 1,315 in the top, no violation (r05,
       commit 153e7f4)

Size and margins
================

Utilization is the placed standard-cell area, fill aside, plus the macro
area, over the core area of the whole block, with each partition counted by
what it holds rather than by its outline. The target is at most 52%, and
``scripts/check_floorplan.tcl`` judges it on the top's layout. Note that
sign-off's own utilization figure for the top counts each partition as a
macro of its full outline, which is not this figure.

The outline was sized from the first synthesis with allowances for the
growth after placement (``doc/floorplan.rst``, section Sizes). The placed
area is about 20% above the synthesized area at both levels, and we allowed
7% more in a partition and 10% in the top for clock trees, hold buffers and
timing repair. The partition grew more than that, mostly because it repairs
hold into its memories to 0.15 ns, and the top less.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed (um2)
     - Allowance
     - Expected (um2)
     - Routed, flow (r05)
     - Sign-off (um2)
     - Growth from placement
   * - ``irx_fbank``
     - 550,241
     - 7%
     - 588,757
     - 610,009
     - 610,134 (r06)
     - 10.9%
   * - ``irx_top``, own cells
     - 458,617
     - 10%
     - 504,479
     - 466,675
     - 469,647 (partial run)
     - 2.4%

With four partitions and the macros, the signed-off content is
4 x (610,134 + 403,270) + 469,647 + 450,307 um2, or 4.97 mm2. The first
rebuild of r05, on an outline with a core of 9.45 mm2, reached 52.5% with
about this content and failed the floorplan check. Commit 153e7f4 made each
partition 20 sites wider (1,077.60 um) and the top band four rows taller,
which gives a die of 4,418.88 x 2,207.52 um and a core of 9.60 mm2. On it
the block is at 51.8% (r05, floorplan check passed) and a partition at
55.3% of its own core. That leaves about 16,000 um2 before the block reaches
52%.

Area plan
---------

Release 2.0 keeps every unit, memory and cycle count and takes area only
where the function does not need it. The starting point is release 1.1 as
measured by one script at synthesis and after routing (run ``r14``, where
every table adds up to its level's total). A partition synthesizes to
484,800 um2 (flat, as the flow places it; 488,433 with every module kept)
and routes to 606,398 um2. The growth comes from the scan swap (70,762 um2,
14.5 um2 on each of 4,875 flops), repair buffers at placement (27,780), tie
cells (9,631), clock trees (16,600) and hold buffers (6,502, of which 4,649
into the memories), less 9,635 um2 of synthesized buffers and logic that the
flow removed or rebuilt. The clock trees and the hold repair into
the memories will not shrink with the logic, so they are carried as they are.

Registers are half of a partition's area. Most of them hold data that the
schedule needs: the realignment's leftover chains (816 flops), the
writeback's pair hold (512), the engine's first-stage delay line (432) and
the queues of the pass, join, readout and group buffer. None of these can
shrink without changing when a memory port is used, and the locked testbench
stalls the soft-value stream for exactly the 59-cycle budget, so they stay.
The savings come from the arithmetic and from registers that carry a value
the function already has.

Each candidate was costed by synthesizing its unit alone with the project's
settings, and each rounding was given its share of the loss budget from the
model (run ``r15``). The budget for the new roundings is 1.5% of the
converter's quantization noise (section Arithmetic, Loss budget).

.. list-table:: Partition, standard-cell area at synthesis (um2, run r14 and each candidate synthesized alone)
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Change
     - Saving
     - Flops saved
     - Loss share
   * - 16-point engine, pass and buffer control
     - 174,368
     - twiddled values by signed digits, truncated one bit below a rounding
       two guard bits under the output, accumulators narrowed; frame tags
       replaced by a count of finished frames; pass-2 count at 8 bits
     - 31,527
     - 275
     - 0.76%
   * - shared complex multiplier
     - 51,626
     - three real products, the constant's sum and difference formed after
       the quadrant rotation and saturation; bypass word held in the first
       product register
     - 7,153
     - 61
     - none
   * - writeback and twiddle ROM
     - 68,634
     - held index taken from the word address
     - 991
     - 16
     - none
   * - window lanes, accumulators and fetch
     - 74,664
     - each product rounded by 8 bits in its lane, one done bit; sign copies
       of the write data as wires
     - 7,719
     - 84
     - 0.02%
   * - control and ingest
     - 10,615
     - symbol length as two flags
     - 814
     - 8
     - none
   * - realignment, join, readout, group buffer
     - 106,960
     - none
     - 0
     - 0
     - none
   * - memory wrappers and own cells
     - 1,566
     - none
     - 0
     - 0
     - none
   * - partition
     - 488,433
     -
     - 48,204
     - 444
     - 0.78%

After placement a saved flop also saves its scan swap (14.5 um2), so the
partition is expected to route at about 606,398 - 57,500 = 549,000 um2
(9.5% less). Tie cells that serve one load each are shared by location,
which saves about 8,000 um2 more, and the spare cells (about 1% of the
cells) add about 7,100 um2 with their own ties (run r16), so the plan is
about 548,000 um2 a partition.

The top keeps its combiner (218,035 um2 of 396,096 at synthesis, which the
locked testbench fixes bit for bit). Its sample FIFOs shrink from 16 to 8
words (section Sample FIFO depth), 36,457 um2 at synthesis and about 45,000
after placement with the scan swap. No pipeline register of the timing
loop, register file, bridge or output stage can go without moving a port's
cycle or breaking timing (the merged paths read -0.1 to -4.8 ns at the slow
corner, but for one two-flop stage worth 100 um2). With shared tie cells
(about 4,000 um2) and spares (about 6,500 um2, run r16) the top is planned
at about 443,000 um2 (8.8% less).

.. list-table:: Block, placed standard-cell area (um2)
   :header-rows: 1

   * - Level
     - Release 1.1
     - Planned
     - Change
   * - ``irx_fbank``, each of four
     - 606,398
     - 548,000
     - -9.6%
   * - ``irx_top``, own cells
     - 485,686
     - 443,000
     - -8.8%
   * - block
     - 2,911,278
     - 2,635,000
     - -9.5%

The job's bound is 2,329,000 um2 (20% less). This plan reaches about
2,635,000 um2, and that figure is the release's own goal. The rest is not
available without cutting function, margin or the loss budget. The next
roundings that would save area cost more of the budget than is left: one
guard bit fewer in the engine saves about 2,600 um2 a partition for 2.9% of
added noise, and 14-bit twiddle constants about 5,000 um2 for 4.7%, against
the 0.7% that remains. A further 10% would need a narrower transform word,
fewer window lanes, a smaller combiner or a change of the schedule's
storage, each of which changes the function or the cycle counts.

With 2,063,387 um2 of memories the block holds about 4.70 mm2, which asks for
a core of about 9.04 mm2 at 52%. Routed with spare cells and shared ties
on release 1.1's outline (run r17), release 2.0 holds 4,684,259 um2
(2,620,872 um2 of standard cells), and ``doc/floorplan.rst`` sizes the
outline from that content at 51% of the core. On the new outline, in the
release run r21, it holds 4,685,687 um2 (2,622,298 um2 of standard cells),
51.0% of the core. The 1% kept in hand covers the growth between builds, since release
1.1's first outline failed at 52.5% and spare cells alone took 52.6% on its
final one (runs r16 and r17). Sharing the ties saved 4,761 um2 a partition
and 4,217 um2 at the top, less than the 8,000 um2 planned, because design
repair already merges the ties of the flops and only the memory pins kept a
tie each.
The spare cells for metal-only changes (``doc/floorplan.rst``, section
Spare cells) count in the utilization like any other standard cell. Added
to release 1.1's content they hold 35,054 um2, and the layouts placed
round their fixed groups came out about 43,000 um2 larger besides, mostly
in repair buffers. The block then reached 52.6% on this outline and failed
the floorplan check (r16), so an outline must be sized with the spare
cells in.

Engineering changes
===================

Once a release is signed off, its RTL, testbench, model, constraints and
flow scripts stay as they are, so that ``make signoff`` on its commit still
rebuilds the released layouts of both levels from a clean checkout. A
functional change after that is an ECO on the released routed top, made the
way a block owner changes a frozen block, and the sources take it in only at
the next release.

Release 2.1 took its mends, six faults of the top's own logic with new
registers in the bridge, the timing loop, the run control and the combiner,
by a new layout of the top from the mended sources instead. The
partition's layout is release 2.0's, with the same DEF, and the top keeps
release 2.0's outline, grid, reserved tracks and every signal pin
(``flow/top/pin_positions.tcl``), so the abstract that chip integration
holds stays valid. ECO 1's patches, make fragments and scripts, which
release 2.0 took into its sources, are kept in ``eco/eco1/`` and run at
commit 178bc70.

An ECO starts with a folder of its own under ``eco/`` (``eco/eco2`` for the
next one) holding patches to the RTL, to the testbench and unit tests that
see the change, and to the model where it holds the changed value. A make
fragment of the ECO's own copies the sources under ``build/``, applies the
patches there and fails if a hunk needs an offset or fuzz, because a moved
hunk means that the frozen sources changed under it.
ECO 1's ``design_json.py`` (``eco/eco1/scripts/``) writes a design
description that points at the patched copy, for the ECO's sign-off run. The patched RTL is synthesized
again, and that netlist serves only as the reference of the equivalence
proof of the ECO layout.

The change itself is a scripted stage on the release's routed database
(``6_final.odb`` of the top). The script finds what it changes by query,
from the difference between the released and the patched netlists, places
new cells in free sites beside the cells they serve, holds every other net
while it routes only the nets whose pins change, and writes a flow variant
of its own. The flow's final report, GDS and views are made from that
variant as for a release. A plan mode of the same script prints the change
without making it, and its figures set the ECO's goals before the first
real run.

Sign-off judges the ECO layout with a configuration of its own
(``signoff/irx_top_eco2.toml``). It includes the locked limits and
``signoff/irx_top.common.toml``, which holds the settings that every layout
of the top shares, and names the patched design description, the patched
netlist and the variant's DEF and GDS. Its ``[frozen]`` table starts from
the released routed DEF and keeps the ports, pin shapes and order, the
outline, the clock tree and the place of every start cell. Goals on the
frozen figures (cells added, removed, resized and moved, nets routed again)
come from the planned change. A flop that stores the complement of its RTL
register is listed under ``[[retimed]]``, with the equivalence proof as its
reason. The project's own checks run on the ECO layout with the released
partition. Their targets take another layout through make variables (the
DEF, netlist or sign-off run that each reads, and the layout and views that
the hand-off copies), so the ECO's fragment only wraps them. The ECO's
folder, fragment, stage script and configuration leave the project when the
next release takes the change into its sources.

ECO 1 (release 1.1, commit 178bc70) was the first. It changed ``LOOP``'s
reset value to the nominal gains on release 1.0's routed top by letting
twenty flops store the other polarity, with 24 inverters beside them, and
release 2.0 carries that reset value in its RTL.
