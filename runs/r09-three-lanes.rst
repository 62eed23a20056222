r09: three window lanes against the drop check
==============================================

These are RTL runs of the whole bench with ``WINDOW_LANES`` set to 3 in a
copy of the package (``make bench-lanes3``, RTL of commit 1d76d84), and the
cycle model for both lane counts. The laid-out partition keeps four lanes,
so no layout was made.

With three lanes the workload case keeps the pace until its window base
turns odd, and then drops every symbol at its drop check:

.. code-block:: text

   ERROR workload: symbol 15 stopped after subband 465 without an end transfer
   ERROR workload: symbol 16 stopped after subband 451 without an end transfer
   ERROR workload: symbol 17 stopped after subband 465 without an end transfer
   ERROR workload: mean symbol interval 1201.14 cycles
   workload: 14 errors, 8176 transfers, 16 symbols checked, ..., 3 drops

The cycle model agrees. At an odd base pass 2 ends 1,164 to 1,179 cycles
after a symbol's last sample, so its readout would end 7 to 23 cycles past
the drop check at 1,597. The cause is in the window's reads. An odd base adds
68 prime reads a symbol, and each must come before the chunk that takes its
sample, so they gather in the first class pair of the late half and the
first row of the early half, where the reads rather than the three lanes set
the pace. That costs at least 35 cycles a symbol whatever the issue order, and
the present fetch loses 52 (783 busy cycles against 731). These cycles fall
while the readout of the symbol before holds half of port B, where the
passes need the window's groups to keep port A busy, and an even base leaves
only 9 to 15 cycles before the drop check. The plan (section Three lanes)
gives the arithmetic. No RTL was changed.

.. list-table::
   :header-rows: 1

   * - Case, three lanes
     - Result
   * - bench ``workload`` (slips both ways)
     - FAIL, symbols 15 to 17 dropped, mean interval 1,201 cycles
   * - bench ``stall_in``, budget 13
     - FAIL, two odd-base symbols dropped, and the weight commit outlasts
       the 13-cycle stall
   * - bench ``stall_out``
     - PASS
   * - model, even base
     - 32 of 32 delivered, last transfer 1,583 to 1,588, budget 13
   * - model, odd base
     - 0 of 32 delivered, pass 2 done 1,164 to 1,179
   * - model, slips both ways
     - 5 of 32 delivered

The bench and unit tests at four lanes pass as before (``workload`` with
``FIGURE symbol_cycles 983`` and ``latency_cycles 1536``). Three lanes stay
a listed miss, and ``make bench-lanes3`` stays out of CI until a window that
takes its prime reads outside the halves passes it.
