r15: word lengths of the filter bank against the implementation loss
====================================================================

Model runs only, on commit 54d3550: ``make model-loss`` and
``make model-loss-bad`` on release 1.1's arithmetic, and
``python3 model/loss.py --candidates`` for the candidates of release 2.0,
each over 4,000 symbols of the noise-free test signal with seed 77. No RTL,
synthesis or layout was run.

Release 1.1 is above the loss bound
-----------------------------------

The loss of release 1.1 at the soft values is 1.18 dB at 12 dB backoff and
1.21 dB at 9 dB, against the specification's 0.25 dB, where about 0.19 dB
was expected:

.. code-block:: text

   backoff  converter clips  SNR float  SNR fixed  arithmetic alone  loss dB  bound    loss against the unclipped signal
     12 dB        0.0034 %      67.89      66.71             72.93    1.183  0.25 FAIL    0.066
      9 dB        0.1832 %      70.88      69.68             75.86    1.207  0.25 FAIL    0.001
   FAIL loss 1.183 dB at 12 dB backoff, above 0.25 dB
   FAIL loss 1.207 dB at 9 dB backoff, above 0.25 dB

The 0.19 dB came from the word-length study, whose converter column read
55.8 dB at the port subbands. Its floating-point chain cast the unrounded
signal to integers before the window, so the column compared rounding with
truncation toward zero, which has six times the error power. Commit 6573ed3
keeps the float chain in floating point, and the column now reads 63.8 dB.
The arithmetic itself is unchanged at 69.4 dB, so its noise is 5.6 dB below
the converter's, not 13.6 dB.

.. list-table::
   :header-rows: 1

   * - 12 dB backoff
     - Before (word-length study)
     - After
   * - converter alone, port subbands
     - 55.8 dB
     - 63.8 dB
   * - arithmetic, port subbands
     - 69.4 dB
     - 69.4 dB
   * - arithmetic noise below the converter's
     - 13.6 dB
     - 5.6 dB (5.0 dB at the soft values)
   * - loss at the soft values
     - about 0.19 dB
     - 1.18 dB

At the soft values the converter alone gives 67.9 dB, the partition's
arithmetic alone 73.4 dB and the combiner's rounding alone 82.9 dB. The bound
needs the arithmetic at 80.2 dB, so even the combiner, which stays, takes
0.13 dB of the 0.25, and the partition would need about 83.5 dB, some 10 dB
more than release 1.1 gives. The rounding of the subbands to their 16-bit
words alone gives 81.2 dB at the soft values (76.8 dB at the port
subbands), which with the combiner's makes 79.0 dB and a loss of 0.32 dB
even if everything before it were exact. The one step of scaling that
gains 6 dB (WIN_SHIFT 12 or PASS_SHIFT 1) saturates at 6 dB backoff
(Reference models, section Word lengths). So the bound as measured here is
out of reach of the 16-bit words, whatever the rounding inside the engine.
The miss stands in ``signoff/pending``, and ``make ci`` fails on it.

The ideal chain is clipped to the converter's range and not rounded. Against
the unclipped signal the loss is 0.07 and 0.00 dB, because 34 samples in a
million clip at 12 dB backoff and their errors set the converter's noise
(54.7 dB at the soft values, 55.7 and 57.5 dB in two runs of 400 symbols).
Which reference the bound means decides whether release 1.1 passes, so the
check prints both and judges the clipped one. Over eight seeds the judged
loss spans 1.180 to 1.190 dB at 12 dB and 1.196 to 1.209 dB at 9 dB.

Nothing saturates at 6 dB backoff, in release 1.1 or in any candidate. The
bad inputs are rejected: WIN_SHIFT 14 with a loss of 3.50 dB at 12 dB, and
PASS_SHIFT 1 with 523 values saturated in pass 1 at 6 dB.

Candidates
----------

Loss in dB at 12 and 9 dB backoff, the arithmetic noise that the candidate
adds to release 1.1's in percent of the converter's at 12 dB (the bound
allows 5.9% in all, of which release 1.1 uses 31.3%), values saturated at
6 dB backoff that release 1.1 does not saturate, and the loss at 12 dB
against the unclipped signal. The definitions are in Reference models,
section Arithmetic candidates, with g the guard bits, t the extra bits of the
signed digits and s the window products' rounding.

=========================  =====  =====  ======  =========  =========
Candidate                  12 dB  9 dB   Added   Saturated  Unclipped
=========================  =====  =====  ======  =========  =========
release 1.1                1.183  1.207  0.00%   0          0.066
E1 g=0                     1.296  1.315  3.43%   0          0.073
E1 g=1                     1.215  1.235  0.91%   0          0.068
E1 g=2                     1.190  1.213  0.24%   0          0.066
E1 g=3                     1.187  1.209  0.08%   0          0.066
E1 g=4                     1.185  1.206  0.05%   0          0.066
E2 g=0                     1.317  1.336  4.01%   0          0.075
E2 g=1                     1.219  1.238  1.05%   0          0.068
E2 g=2                     1.191  1.213  0.28%   0          0.066
E2 g=3                     1.186  1.209  0.09%   0          0.066
E2 g=4                     1.187  1.205  0.05%   0          0.066
E3 g=0 t=0                 1.700  1.693  16.41%  0          0.097
E3 g=0 t=1                 1.505  1.522  10.01%  0          0.087
E3 g=0 t=2                 1.355  1.378  5.29%   0          0.077
E3 g=0 t=3                 1.311  1.332  3.85%   0          0.074
E3 g=1 t=0                 1.337  1.355  4.64%   0          0.076
E3 g=1 t=1                 1.280  1.299  2.92%   0          0.073
E3 g=1 t=2                 1.233  1.252  1.39%   0          0.069
E3 g=1 t=3                 1.221  1.240  1.07%   0          0.068
E3 g=2 t=0                 1.232  1.252  1.46%   0          0.069
E3 g=2 t=1                 1.209  1.230  0.76%   0          0.068
E3 g=2 t=2                 1.197  1.219  0.40%   0          0.067
E3 g=2 t=3                 1.194  1.213  0.27%   0          0.067
E3 g=3 t=0                 1.196  1.218  0.38%   0          0.067
E3 g=3 t=1                 1.191  1.211  0.22%   0          0.067
E3 g=3 t=2                 1.187  1.209  0.09%   0          0.066
E3 g=3 t=3                 1.187  1.210  0.08%   0          0.066
E3 g=4 t=0                 1.188  1.209  0.10%   0          0.067
E3 g=4 t=1                 1.183  1.208  0.01%   0          0.066
E3 g=4 t=2                 1.186  1.206  0.02%   0          0.066
E3 g=4 t=3                 1.186  1.206  0.03%   0          0.066
E4 14 bits                 1.250  1.334  2.02%   0          0.067
E4 13 bits                 1.536  1.874  11.10%  0          0.104
W1 s=4                     1.182  1.206  -0.03%  0          0.065
W1 s=5                     1.183  1.205  -0.02%  0          0.065
W1 s=6                     1.183  1.203  -0.03%  0          0.066
W1 s=7                     1.186  1.204  -0.00%  0          0.065
W1 s=8                     1.187  1.202  0.02%   0          0.066
W1 s=9                     1.188  1.204  0.09%   0          0.067
W1 s=10                    1.194  1.210  0.23%   0          0.065
C1 15 bits                 1.209  1.250  0.65%   0          0.067
C1 14 bits                 1.343  1.523  4.69%   0          0.077
E1 g=2, W1 s=8             1.195  1.214  0.24%   0          0.067
E1 g=3, W1 s=8             1.189  1.208  0.11%   0          0.066
E2 g=3, W1 s=8             1.187  1.206  0.09%   0          0.066
E3 g=3 t=2, W1 s=8         1.189  1.211  0.10%   0          0.066
E3 g=2 t=3, W1 s=8         1.194  1.212  0.27%   0          0.067
E1 g=2, W1 s=8, C1 15      1.217  1.257  0.96%   0          0.067
E3 g=3 t=2, W1 s=8, C1 15  1.212  1.256  0.81%   0          0.067
E1 g=2, E4 14              1.258  1.344  2.26%   0          0.067
E1 g=1, W1 s=9, C1 15      1.240  1.281  1.69%   0          0.070
=========================  =====  =====  ======  =========  =========

Added noise within about 0.05% of zero is the run's own spread. The engine
rounded per part costs 3.4% with no guard bit, 0.9% with one, 0.24% with two
and 0.08% with three. Rounding each real product (E2) costs 15 to 17% more
than that. Each truncated term of the signed digits (E3) is biased by up to
half an LSB, so with no extra bit they cost about five times the rounded
product, and three extra bits bring them to within 12% of E1 at the same g
(3.85 against 3.43% with no guard bit, 0.27 against 0.24% with two). The window
lanes can round their products by up to 8 bits at no measurable cost. The
narrower constants (E4, C1) cost more at 9 dB than at 12, since their error
follows the signal: the engine's at 14 bits costs 2.0% and the multiplier's
at 15 bits 0.65%.

A three-multiplier complex product in the shared multiplier, with the
constant's sum and difference formed after the quadrant rotation and
saturation, forms the same exact sums and changes no bit, so it has no row.

Not run or not checked
----------------------

- The loss check fails on release 1.1; it runs last in ``ci-tests``. The
  whole of ``make ci`` was not run on this branch, only the model targets
  (``model-reference``, ``model-drift``, ``model-drift-bad``,
  ``model-loss``, ``model-loss-bad``), which pass apart from
  ``model-loss``. The replayed and regenerated cases equal the committed
  ones bit for bit.
- No candidate is costed in cells here, and none is in the RTL.
- One test signal: BPSK on every active subband, the model's four port
  channels, no channel noise, and the trained weights of the cases.
