r01: first synthesis of both levels
===================================

The first full-size RTL (commit 12cd91f) was synthesized at the slow corner
with clock gating and kept registers. The partition came to 27,098 cells
with four window lanes and 27,495 with three; the top to 27,532 cells of
its own, with the partitions as black boxes. Both are far above the plan's
estimates of about 18,000 and 16,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``fbank_fft16`` (16-point engine)
     - 10,735
   * - ``fbank_cmul`` (shared twiddle multiplier)
     - 4,632
   * - ``fbank_writeback``
     - 3,348
   * - ``fbank_twiddle_rom``
     - 1,745
   * - window, four lanes
     - 7,127
   * - top (12 combiner multipliers most of it)
     - 27,532

The engine forms the plan's exact sums, so its internal twiddle products
are 34 bits wide and its accumulators 37. Three lanes need a feeder that
turns four-sample groups into three products a cycle, which costs about
1,100 cells, more than the lane it removes (about 820). ``WINDOW_LANES``
therefore stays at 4, the value nearest the estimate, and the size
estimates in the floorplan were corrected from this synthesis (about
28,000 cells a partition) rather than by cutting function. The lock's
planned sizes (36,000 and 32,000) hold these counts within the size check.
