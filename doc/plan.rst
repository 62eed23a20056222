=======================
Inner receiver plan
=======================

The inner receiver turns four streams of 12-bit samples, one from each coupler
port of the power-line front end, into one stream of equalized soft values.
Each port has its own analysis filter bank, a 512-subband cosine-modulated
filter bank built from a polyphase window over a symmetric 2,048-tap
prototype, a fold, and a DCT-IV computed with a 256-point complex FFT. The top
combines the four ports subband by subband to cancel intercarrier
interference, tracks symbol timing from the pilots, and streams the results
out. Ports and registers are in ``doc/interface.rst``.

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

With ``u[n] = h[n] x[n]`` and ``v[n] = u[n] - u[n+1024]`` for n = 0 to 1023,
the 512 folded values are

* late half, from Q1 and Q3: ``z[n] = -v[767-n] - v[768+n]`` for n = 0 to 255;
* early half, from Q0 and Q2: ``z[256+n] = v[n] - v[511-n]`` for n = 0 to 255.

Each ``z`` is the exact sum of four 12 x 16-bit products, stored as
``sat16(rnd(sum, 13))`` (WIN_SHIFT = 13).

DCT-IV through the 256-point FFT
--------------------------------

The folded values are paired as ``c[m] = z[2m] + j z[511-2m]`` for m = 0 to
255; each pair joins one early and one late value. Then

* pre-twiddle: ``t[m] = cmul(c[m], q16(exp(-j pi (4m+1) / 2048)))``;
* pass 1, for n2 = 0 to 15: ``A[n2][k1] = cmul(E(t[16 n1 + n2] over n1)[k1], q16(exp(-j 2 pi n2 k1 / 256)))``;
* pass 2, for k1 = 0 to 15: ``T[k1 + 16 k2] = E(A[n2][k1] over n2)[k2]``;
* post-twiddle: ``Y[k] = cmul(T[k], q16(exp(-j pi k / 512)))``;
* subbands: ``X[2k] = Re Y[k]`` and ``X[511-2k] = sat16(-Im Y[k])``.

``E`` is the 16-point engine. For 16 complex inputs ``a[n]`` it gives
``E(a)[k] = sat16(rnd(S, 17))`` on each part, where ``S`` is the exact
complex sum over n of ``a[n] C[(n k) mod 16]`` and
``C[m] = (round(32768 cos(2 pi m / 16)), round(-32768 sin(2 pi m / 16)))``
as integers (C[0] is 32768, which is 17 bits). Any factorization that forms
``S`` exactly, such as radix-4 by radix-4 with exact internal twiddles, gives
the same result. The shift of 17 scales each pass by 1/4 (PASS_SHIFT = 2).

The twiddle steps share one complex multiplier, since they run in different
phases: the pre-twiddle while joined values are written, the inter-pass
twiddle during pass 1, the post-twiddle during pass 2.

Subbands 40 to 473 leave the partition; 41 to 472 are active.

Combiner
--------

For each active subband k, with ``X_p`` the subbands of port p and
``W[d][p]`` the weights of subband k (Q2.14),

``out[k] = sat16(rnd(sum over d = 0..2, p = 0..3 of W[d][p] X_p[k-1+d], 14))``,

with the sum of the 12 products formed exactly. ``sv_data`` is ``out[k]``.

Pilot timing recovery
---------------------

Pilots are the subbands ``P = {41 + 16 i : i = 0..26}``. Per delivered
symbol, from the L-N port's subbands ``X_0``, the timing error is

``e = sum over p in P of sgn(X_0[p]) (X_0[p-1] - X_0[p+1])``,

with ``sgn(v) = +1`` for v >= 0 and -1 otherwise. The loop keeps an
integrator ``I`` and a phase ``F`` (24-bit two's complement, saturating,
units of 2^-16 sample), both cleared at reset and on enable. After subband
458 of a symbol:

* ``I = sat24(I + (e >>> KI_SHIFT))``;
* ``F = sat24(F + (e >>> KP_SHIFT) + I)``;
* if ``F >= 32768``: slip with ``slip_dir = 1`` and ``F = F - 65536``;
  if ``F < -32768``: slip with ``slip_dir = 0`` and ``F = F + 65536``;
* ``fe_corr = F[15:0]`` and ``fe_corr_valid`` pulses.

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
* Join. The late half runs in groups g = 0 to 63 of ``z[4g .. 4g+3]``. Group
  g reads words ``T(254-2g)`` and ``T(255-2g)``, forms and pre-twiddles
  ``t[2g]``, ``t[2g+1]``, ``t[254-2g]``, ``t[255-2g]``, and writes each
  ``t[m]`` to word ``T(m)``. Two of these are the stash words just read, and
  the other two were never stashed.
* Pass 1 transform n2 reads words ``16 n2`` to ``16 n2 + 15`` (that is,
  ``t[16 n1 + n2]``) and writes ``A[n2][k1]`` to word ``16 n2 + k1``, in place.
* Pass 2 runs its transforms in the order k1 = 0, 15, 1, 14, ..., 7, 8.
  Transform k1 reads words ``16 n2 + k1``. The results of the first of each
  pair are held (16 complex values) until the second is done; then both
  columns are written as whole words: word ``m`` holds ``X[2m]`` in bits
  [15:0] and ``X[2m+1]`` in bits [31:16].
* Readout reads words 20 to 236 in order, two subbands a read.

Every write of symbol s into its slot waits until the readout of symbol s-2
has read that word or has ended. A word that the readout never reads (0 to 19
and 237 to 255) is free as soon as that readout has started, since the first
stash words (8 to 15) would otherwise wait for the whole readout and the early
half would miss its deadline.

Symbol control
==============

The partition counts samples from its first symbol start. A symbol has 512
samples, or 511 (``slip_dir`` 0) or 513 (``slip_dir`` 1) when a slip was
requested before its first sample. A slip requested from the timing update of
symbol s arrives during symbol s+2 with ``sv_ready`` held high, so it applies
to symbol s+3; the model assumes this.

The first three complete symbols after a start fill the delay line and are
processed but not delivered; the fourth and later are delivered.

Stall budget and drop
---------------------

The readout of symbol s is dropped in the first cycle in which the early half
of symbol s+2 could no longer finish before symbol s+3 starts overwriting its
oldest quarter. With n samples of symbol s+2 written, g of its 64 early-half
groups done, and ``L`` the length of symbol s+2 (512, or 511 or 513 after a
slip), the condition is

``48 (L - n) < G (64 - g) + 600``

with G = 115 for four window lanes and G = 154 for three. Both sides are 25
times a number of cycles: a sample arrives every 48/25 cycles, a group takes
16/``WINDOW_LANES`` lane cycles plus 15% for delay-line writes, and 24 cycles
are margin. A stall up to the stall budget (section Schedule) never meets
this condition.

Schedule
========

The cycle model (``model/cycle_model.py``) runs the partition cycle by cycle
with the fixed priorities below. Port A (writes) serves the joined values,
then the stash, then the engine. Port B (reads) serves the readout, then the
join's stash reads, then the engine. The window lanes run the late half of a
symbol before the early half of the next. The stash has a queue of 16 words,
so the lanes can run ahead of port A, and the engine may have up to four
transforms read and not yet written. With a stash queue of six words or an
engine limited to two transforms in flight, the schedule drifts by about 15
cycles a symbol and the sample FIFO overflows.

Times are in ``clk_core`` cycles after the ``clk_adc`` edge of a symbol's last
sample, in steady state, over 30 symbols. Each range is under 20 cycles wide
and does not grow, so nothing drifts. Negative times are before that edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - 4 lanes
     - 3 lanes
   * - port A writes per symbol (of 983)
     - 896 (91%)
     - 896 (91%)
   * - port B reads per symbol (of 983)
     - 857 (87%)
     - 857 (87%)
   * - early half done (deadline about +30)
     - -184 to -172
     - -73 to -61
   * - late half and join done
     - 309 to 313
     - 408 to 412
   * - pass 1 done
     - 793 to 811
     - 892 to 908
   * - pass 2 done
     - 1,352 to 1,365
     - 1,451 to 1,462
   * - readout of word 236 done
     - 1,786 to 1,799
     - 1,885 to 1,896
   * - latency to ``sv_last`` (15 cycles of combiner and output added)
     - 1,801 to 1,814
     - 1,900 to 1,911
   * - stall budget (``sv_ready`` low, worst start)
     - 160
     - 47
   * - largest stall without loss if there were no drop
     - 188
     - 76

Passes 1 and 2 take longer than their 256 port cycles because the engine has
the lowest priority on both ports. The latency is still well inside 2,400
cycles. The stall budget is the longest single stall, at the worst of 12
starting points in one symbol period, that drops nothing. Every longer stall
tried drops the stalled symbol and loses no sample.
