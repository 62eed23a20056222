r15: word lengths of the filter bank against the implementation loss
====================================================================

Model runs only, each over 4,000 symbols of the noise-free test signal with
seed 77. The first, on commit 54d3550, ran ``make model-loss`` and
``make model-loss-bad`` on release 1.1's arithmetic and the candidates of
release 2.0. The second, on commit 2b30c1d, ran the same targets with the
check's new reference and budget on release 2.0's arithmetic, the candidate
table again (``python3 model/loss.py --candidates``), the check at seeds 1
to 8, and ``make model-reference``. No RTL, synthesis or layout was run.

The judged reference
--------------------

The first check took its reference from the signal clipped to the
converter's range but not rounded, and release 1.1 failed it:

.. code-block:: text

   backoff  converter clips  SNR float  SNR fixed  arithmetic alone  loss dB  bound    loss against the unclipped signal
     12 dB        0.0034 %      67.89      66.71             72.93    1.183  0.25 FAIL    0.066
      9 dB        0.1832 %      70.88      69.68             75.86    1.207  0.25 FAIL    0.001

The specification defines the loss against the ideal chain, which has no
converter at all: floating point on the unclipped, unquantized signal. The
converter's noise then includes its clipping, and release 1.1 loses 0.066 dB
at 12 dB backoff and 0.001 dB at 9 dB. The check now judges that figure.
Because 34 clipped samples in a million already hold the ideal chain to
54.7 dB at 12 dB backoff, the figure hardly sees the guard bits, so the
check also holds the plan's budget for the new roundings (section
Arithmetic, Loss budget): the arithmetic noise that release 2.0 adds to
release 1.1's may be at most 1.5% of the converter's quantization noise at
12 and 9 dB. The 1.18 dB is now printed as the quantization-only loss and
reported as a finding (Reference models, section Quantization-only loss).
Of it, the 16-bit subband words and the combiner's rounding alone give
0.32 dB. The row in ``signoff/pending`` is gone.

The corrected baseline
----------------------

The word-length study had given release 1.1 a loss of about 0.19 dB. Its
converter column read 55.8 dB at the port subbands, because its
floating-point chain cast the unrounded signal to integers before the
window and so compared rounding with truncation toward zero, which has six
times the error power. Commit 6573ed3 keeps the float chain in floating
point, and the column now reads 63.8 dB. The arithmetic itself is
unchanged at 69.4 dB, so its noise is 5.6 dB below the converter's, not
13.6 dB.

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
   * - quantization-only loss at the soft values
     - about 0.19 dB
     - 1.18 dB

The release's target allowed the arithmetic noise to rise from 13.6 to
12.3 dB below the converter's, that is by 1.5% of the converter's noise,
and the budget keeps that share of the corrected figure.

The chosen arithmetic
---------------------

Release 2.0 takes E3 with g = 2 and t = 1 (signed digits truncated at bit
12 and rounded by one bit, two guard bits) and W1 with s = 8 (window
products rounded by 8 bits). It is now the model's default, and
``make model-loss`` passes on it:

.. code-block:: text

   backoff     clipped  SNR float  SNR fixed     loss        quantization  arithmetic       added
               samples      ideal      ideal       dB        only loss dB    alone dB       noise
     12 dB    0.0034 %      54.73      54.66    0.068    ok         1.212       72.82      0.78 %    ok
      9 dB    0.1832 %      34.93      34.93    0.001    ok         1.229       75.75      0.81 %    ok

   release 1.1 at the same backoffs:
     12 dB    0.0034 %      54.73      54.67    0.066               1.183       72.93      0.00 %
      9 dB    0.1832 %      34.93      34.93    0.001               1.205       75.86      0.00 %

   saturated at 6 dB backoff and not by release 1.1 (release 1.1 itself):
     z 0 (0)  pre 0 (0)  pass1 0 (0)  inter 0 (0)  pass2 0 (0)  post 0 (0)  X 0 (0)  out 0 (0)

   PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
     - Bound
   * - loss against the ideal chain, 12 / 9 dB
     - 0.066 / 0.001 dB
     - 0.068 / 0.001 dB
     - 0.25 dB
   * - added noise, 12 / 9 dB
     - 0
     - 0.78 / 0.81%
     - 1.5%
   * - quantization-only loss, 12 / 9 dB (not judged)
     - 1.183 / 1.205 dB
     - 1.212 / 1.229 dB
     - none
   * - saturated at 6 dB, not by release 1.1
     - none
     - none
     - none

Over seeds 1 to 8 the loss spans 0.059 to 0.086 dB at 12 dB and the added
noise 0.73 to 0.80% at 12 dB and 0.70 to 0.85% at 9 dB. The engine's
rounding gives 0.76% and the window's the rest. One guard bit fewer
(g = 1, t = 1) adds 2.90% alone and 2.92% with the window's rounding, above
the budget, and is one of the check's bad inputs. The other two are
rejected as well: WIN_SHIFT 14 with 95.6% added and a loss of 0.258 dB at
12 dB, and PASS_SHIFT 1 with 523 values saturated in pass 1 at 6 dB.

Candidates
----------

Losses in dB against the ideal chain (Loss) and against the clipped signal
(Quant) at 12 and 9 dB backoff, the noise added to release 1.1's in percent
of the converter's quantization noise, and values saturated at 6 dB backoff
that release 1.1 does not saturate, from the run on commit 2b30c1d. The
definitions are in Reference models, section Arithmetic candidates, with g
the guard bits, t the extra bits of the signed digits and s the window
products' rounding.

=========================  =======  ======  ========  =======  ========  =======  =========
Candidate                  Loss 12  Loss 9  Quant 12  Quant 9  Added 12  Added 9  Saturated
=========================  =======  ======  ========  =======  ========  =======  =========
release 1.1                0.066    0.001   1.183     1.205    0.00%     0.00%    0
E1 g=0                     0.073    0.001   1.294     1.312    3.41%     3.37%    0
E1 g=1                     0.068    0.001   1.214     1.234    0.90%     0.96%    0
E1 g=2                     0.066    0.001   1.190     1.211    0.24%     0.26%    0
E1 g=3                     0.066    0.001   1.184     1.206    0.07%     0.10%    0
E1 g=4                     0.066    0.001   1.184     1.204    0.02%     0.02%    0
E2 g=0                     0.074    0.001   1.315     1.335    4.01%     3.98%    0
E2 g=1                     0.067    0.001   1.215     1.237    1.03%     1.05%    0
E2 g=2                     0.066    0.001   1.190     1.210    0.27%     0.25%    0
E2 g=3                     0.066    0.001   1.184     1.207    0.08%     0.10%    0
E2 g=4                     0.066    0.001   1.186     1.203    0.03%     0.03%    0
E3 g=0 t=0                 0.097    0.000   1.698     1.692    16.38%    15.62%   0
E3 g=0 t=1                 0.086    0.001   1.506     1.522    10.03%    9.96%    0
E3 g=0 t=2                 0.077    0.001   1.357     1.378    5.27%     5.34%    0
E3 g=0 t=3                 0.074    0.001   1.311     1.331    3.85%     3.89%    0
E3 g=1 t=0                 0.075    0.001   1.336     1.355    4.62%     4.54%    0
E3 g=1 t=1                 0.072    0.001   1.281     1.297    2.90%     2.87%    0
E3 g=1 t=2                 0.068    0.001   1.230     1.249    1.37%     1.37%    0
E3 g=1 t=3                 0.068    0.001   1.218     1.240    1.02%     1.06%    0
E3 g=2 t=0                 0.069    0.001   1.231     1.250    1.42%     1.41%    0
E3 g=2 t=1                 0.068    0.001   1.208     1.229    0.76%     0.73%    0
E3 g=2 t=2                 0.067    0.001   1.195     1.216    0.37%     0.35%    0
E3 g=2 t=3                 0.066    0.001   1.193     1.210    0.25%     0.23%    0
E3 g=3 t=0                 0.067    0.001   1.195     1.216    0.36%     0.38%    0
E3 g=3 t=1                 0.067    0.001   1.189     1.209    0.19%     0.19%    0
E3 g=3 t=2                 0.066    0.001   1.188     1.207    0.09%     0.12%    0
E3 g=3 t=3                 0.066    0.001   1.184     1.208    0.06%     0.08%    0
E3 g=4 t=0                 0.066    0.001   1.187     1.206    0.11%     0.08%    0
E3 g=4 t=1                 0.066    0.001   1.182     1.205    0.01%     0.04%    0
E3 g=4 t=2                 0.066    0.001   1.186     1.204    0.00%     0.02%    0
E3 g=4 t=3                 0.066    0.001   1.184     1.204    0.01%     0.02%    0
E4 14 bits                 0.067    -0.001  1.248     1.333    2.00%     4.06%    0
E4 13 bits                 0.103    0.010   1.536     1.872    11.09%    22.02%   0
W1 s=4                     0.066    0.001   1.184     1.206    -0.01%    0.01%    0
W1 s=5                     0.066    0.001   1.182     1.206    -0.03%    -0.01%   0
W1 s=6                     0.065    0.001   1.183     1.202    -0.04%    -0.00%   0
W1 s=7                     0.065    0.001   1.186     1.204    -0.05%    -0.02%   0
W1 s=8                     0.066    0.001   1.184     1.204    0.00%     0.05%    0
W1 s=9                     0.066    0.001   1.187     1.204    0.06%     0.08%    0
W1 s=10                    0.065    0.001   1.192     1.211    0.19%     0.26%    0
C1 15 bits                 0.066    0.000   1.207     1.250    0.66%     1.57%    0
C1 14 bits                 0.077    0.002   1.342     1.523    4.68%     10.12%   0
E1 g=2, W1 s=8             0.066    0.001   1.193     1.214    0.22%     0.28%    0
E1 g=3, W1 s=8             0.066    0.001   1.185     1.208    0.08%     0.15%    0
E2 g=3, W1 s=8             0.066    0.001   1.186     1.208    0.08%     0.13%    0
E3 g=3 t=2, W1 s=8         0.066    0.001   1.187     1.212    0.08%     0.18%    0
E3 g=2 t=3, W1 s=8         0.066    0.001   1.193     1.213    0.26%     0.30%    0
E1 g=2, W1 s=8, C1 15      0.067    0.000   1.215     1.257    0.95%     1.79%    0
E3 g=3 t=2, W1 s=8, C1 15  0.067    0.000   1.210     1.254    0.79%     1.63%    0
E1 g=2, E4 14              0.068    -0.001  1.258     1.344    2.27%     4.32%    0
E1 g=1, W1 s=9, C1 15      0.069    0.000   1.242     1.281    1.70%     2.51%    0
release 2.0                0.068    0.001   1.212     1.229    0.78%     0.81%    0
=========================  =======  ======  ========  =======  ========  =======  =========


Added noise within about 0.05% of zero is the run's own spread. The engine
rounded per part costs 3.4% with no guard bit, 0.9% with one, 0.24% with
two and 0.07% with three. Rounding each real product (E2) costs 13 to 18%
more than that. Each truncated term of the signed digits (E3) is biased by
up to half an LSB, so with no extra bit they cost about five times the
rounded part, and three extra bits bring them to within 13% of E1 at the
same g (3.85 against 3.41% with no guard bit, 0.25 against 0.24% with two).
The window lanes can round their products by up to 8 bits at no measurable
cost. The narrower constants (E4, C1) cost twice as much at 9 dB as at
12 dB, since their error follows the signal: the engine's at 14 bits costs
2.0 and 4.1% and the multiplier's at 15 bits 0.66 and 1.57%, so neither
fits the budget at 9 dB even alone.

A three-multiplier complex product in the shared multiplier, with the
constant's sum and difference formed after the quadrant rotation and
saturation, forms the same exact sums and changes no bit, so it has no row.

Not run or not checked
----------------------

- The whole of ``make ci`` was not run, only the model targets
  (``model-reference``, ``model-drift``, ``model-drift-bad``,
  ``model-loss``, ``model-loss-bad``), which pass. The cases were
  regenerated with ``make model-cases`` and replay bit for bit.
- The RTL still carries release 1.1's arithmetic. ``make unit-transform``,
  whose vectors now follow the plan, fails on it with 638 subbands one LSB
  off, and the bench's runs against the regenerated cases were not run and
  will fail the same way. ``make unit-fft16`` and ``make unit-window`` pass,
  because their benches still compute release 1.1's exact sums, and they
  must change with the partition's RTL.
- No candidate is costed in cells here.
- One test signal: BPSK on every active subband, the model's four port
  channels, no channel noise, and the trained weights of the cases.
