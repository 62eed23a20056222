r03: partition schedule against the 983-cycle pace
==================================================

These are RTL runs of the integrated partition with a sample FIFO model at
the nominal pace (one symbol every 983.04 cycles), since the pace is a
property of the RTL and not of the layout.

The first transform sustained about 1,015 cycles a symbol. Every pass-1
transform needed a value from the last groups of the late half, so join,
pass 1 and pass 2 ran in series, and the next symbol's stash landed in the
passes' window: 640 port-A writes in about 647 cycles. At 983 the passes
fell further behind every symbol until each was dropped.

The late half now runs its groups by class pairs (g mod 8 in {0,7}, {1,6},
{2,5}, {3,4}), so that pass 1 can start a pair of transforms after a
quarter of the join (commit c108a92). That held the pace at an even window
base, but after a slip (odd base) every symbol from the fifth on was
dropped: the reordered late half needed 100 extra delay-line reads at an
odd base, the engine held its last frame while reads were due, and a late
pass 2 lost write cycles to the next join. A second 32-deep sample chain,
passes starting only with an empty engine, and turn-taking on the write
port fixed it (commit 68bfbc4).

.. list-table::
   :header-rows: 1

   * - Case (four lanes, sv_ready high)
     - Before (12cd91f)
     - After (68bfbc4)
   * - even base: delivered, interval
     - drops from symbol 5, about 1,015
     - 21 of 21, 983
   * - odd base: delivered
     - 4 of 20
     - 20 of 20
   * - slips both ways: delivered
     - 14 of 20
     - 20 of 20
   * - latency from the last delay-line write
     - not steady
     - 1,361 to 1,431 even, up to 1,539 odd
   * - stall budget
     - none (drops without a stall)
     - 167 even, 59 odd

Still open: with three lanes an odd base drops every symbol. The cycle
model (``model/cycle_model.py``) was then aligned with this RTL and agrees
within 3 cycles on every phase.
