r18: the sample FIFO's full flag around a new acquisition
=========================================================

Model and RTL simulation only, on commit 42aed54. The question was whether
8 words per sample FIFO still hold when a new acquisition's mark waits at
the heads for three cycles (plan, section New acquisition). Counted as the
FIFO's backlog at the mark (the head and 2 words), plus 1 or 2 samples
written during the stall, plus four whole ADC periods of full-flag lag, the
flag would reach 8 and refuse a write, and one port would then run a sample
behind the other three for the rest of the acquisition. No RTL, synthesis
or layout was changed or run.

Cause
-----

Both terms of that count are too large. The read pointer moves when a word
enters the head register, and the mark is already there when the stall
begins, so the stall holds back only the two samples behind it, by 2 and 1
cycles. A first stage that resolves a changing pointer late gives the value
from before the change, at most one ``clk_core`` period old, and not the
value of one ``clk_adc`` edge earlier. At the write on ADC edge n + 1 the
flag counts the words in the store one core period before edge n - 2, plus
the three written since. The plan's section Sample FIFO depth now derives
the depth this way.

Runs
----

``make model-reference`` with the restart cases added to the cycle model
(1,200 restarts for each crossing delay, every phase of the mark in 1/12 ns
steps), then the same cases with 7 words (``--bad short-fifo``):

.. code-block:: text

   nominal crossing: worst count 5 without a restart and 6 with one, over 1200 restarts with a backlog of 3 at the mark; the worst with the mark's write 0.00 to 2.67 ns after a clk_core edge
   bound crossing: worst count 6 without a restart and 7 with one, over 1200 restarts with a backlog of 3 to 4 at the mark; the worst with the mark's write 0.00 to 3.33 ns after a clk_core edge
   worst count 7 against 8 words: margin 1 word, no write refused
   model-reference: one FIFO word less rejected (the full flag counts 7 words around a restart, and the FIFO holds 7)

The simulation used a scratch copy of the bench's ``acquisition`` run, not
kept, with the new mark moved by 0 to 49 samples and a second top that
computed, at every ``clk_adc`` edge of each FIFO, the write pointer less
the synchronized read pointer in binary. The bound case forced the first
stage of each pointer synchronizer back to the old value when its pointer
had changed within the last 8.333 ns. The same probe on the ``toggle`` run,
which holds the core clock until the FIFOs overflow, counted 8 and 61
refused writes a FIFO, so it sees a full flag.

.. list-table::
   :header-rows: 1

   * - Case
     - Model, worst count
     - Simulation, worst count
     - Simulation, restarts with the worst
     - Writes refused
   * - nominal, without a restart
     - 5
     - not separated
     - -
     - 0
   * - nominal, restart
     - 6
     - 6
     - 16 of 50
     - 0
   * - 8.333 ns crossings, without a restart
     - 6
     - not separated
     - -
     - 0
   * - 8.333 ns crossings, restart
     - 7
     - 7
     - 20 of 50
     - 0

The share of phases with the worst count agrees as well: 33 and 41 of the
model's 100 phases against 16 and 20 of the 50 simulated marks. All 100
simulations ended in BENCH PASS with ``FIFO_OVERFLOW`` clear.

Result
------

The case does not fail, so the FIFOs stay at 8 words and nothing in the RTL
changes. The margin at the worst restart is one word. ``make bench-runs
BENCH_THREADS=4`` passed all 12 runs on commit b8b9baa, whose RTL is the
same, and ``make unit-fifo`` passed (9 writes to fill the 8 words and the
head). Not run: the whole sign-off, synthesis and the layout, since nothing
that they read changed.
