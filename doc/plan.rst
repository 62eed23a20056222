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
the engine pushes its last frame out only while no reads are due.

Symbol control
==============

The partition counts samples from its first symbol start. A symbol has 512
samples, or 511 (``slip_dir`` 0) or 513 (``slip_dir`` 1) when a slip was
requested before its first sample. A slip requested from the timing update of
symbol s arrives during symbol s+2 with ``sv_ready`` held high, so it applies
to symbol s+3; the model assumes this.

The first three complete symbols after a start fill the delay line and are
processed but not delivered; the fourth and later are delivered.

Schedule
--------

The figures below come from the cycle model (``model/cycle_model.py``),
which follows the partition's control registers cycle by cycle together with
the top's sample path and output stage. Times are counted from the cycle in
which the partition takes a symbol's last sample, with ``sv_ready`` held
high, over 32 symbols in steady state. The RTL simulation gives the same
times to within 3 cycles, the difference being where the samples fall within
a clock cycle.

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
than with four.

.. list-table::
   :header-rows: 1

   * - Step
     - 4 lanes, even base
     - 4 lanes, odd base
     - 3 lanes, even base
   * - late half read by the window
     - 296
     - 339
     - 385 to 388
   * - join done
     - 310
     - 353
     - 400 to 403
   * - passes start
     - 23
     - 74 to 78
     - 123 to 127
   * - pass 1 done
     - 715 to 716
     - 778 to 779
     - 799 to 800
   * - pass 2 done
     - 990 to 991
     - 1,094 to 1,097
     - 1,143 to 1,146
   * - last readout transfer
     - 1,430 to 1,431
     - 1,534 to 1,539
     - 1,583 to 1,588
   * - drop check
     - 1,597 to 1,598
     - 1,597 to 1,598
     - 1,597 to 1,598
   * - latency, ADC edge to ``sv_last``
     - 1,441 to 1,443
     - 1,545 to 1,551
     - 1,594 to 1,600
   * - stall budget
     - 167
     - 59
     - 13

The latency adds 11 or 12 cycles of the top to the last transfer: the
capture register, the FIFO write and its pointer synchronizer in front, and
the five combiner stages and the output register behind.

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
With three lanes an even base keeps the pace, but at an odd base every
symbol misses its drop check.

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
window base and up to 1,539 at an odd one (see Schedule). A single stall of
up to 59 cycles anywhere in a readout loses nothing at either base, and this
is the stall budget. At an even base the margin is 167 cycles. A longer stall
of less than about 830 cycles drops exactly that symbol, and the next one is
delivered in full.
