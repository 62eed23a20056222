r02: first placement of both levels
===================================

Both levels were taken through global placement on the floorplan built
from the data flow (commit 5300858).

The outline had to grow. With 28,400 cells a partition, the plan's first
die of 3,910 x 1,955 um would have reached about 65% utilization after
growth. The floorplan was re-derived from this synthesis: a die of
4,380.48 x 2,192.40 um and partitions of 1,068.00 x 1,738.80 um, which
placed at 52.6% in a partition and 50.0% over the block.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS after global placement
     - WNS after the place stage
     - Worst paths
   * - ``irx_fbank``
     - -0.020 ns
     - -0.49 ns
     - from input ports with 4.5 ns budgets
   * - ``irx_top``
     - -2.59 ns
     - -3.98 ns
     - ``rst_core_n`` and ``test_mode`` to the partitions across the die

The scan chains of a partition held 1,107 to 1,108 flops each with four
chains, over the plan's limit of about 1,000 (the floorplan check failed on
it). Each partition was given five chains (commit e15d1a7), at most 886
flops each. The top's misses were not repaired at this stage; they were
followed up at the clock tree (r04).

Not run here: clock trees, routing, sign-off.
