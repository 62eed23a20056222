r07: function checks on the committed bench, and the project's own checks
==========================================================================

The bench gained checks while the partition's sign-off run of r06 was
made, so the function checks were run again on the partition with the
committed bench (commit 39afd24, RTL unchanged since 161acd0):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed

Lines 98.95%, branches 98.42%, mutants 29 of 30 and 16 of 20, every run
from three random starts and from all ones on the synthesized and the final
netlist.

The project's own checks were then run on the layouts of commit 153e7f4
(the partition's sign-off outputs, and the top's from its partial run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func and shift, slow and fast
     - PASS; func setup +0.268 ns (inside ``u_fbank2``'s 16-point engine),
       hold +0.064 ns (``proto_wdata[52]`` into a prototype memory)
   * - static drop of the two levels added
     - PASS; VDD 0.143% + 1.269% = 1.41%, VSS 0.106% + 1.253% = 1.36%,
       limit 3.0%
   * - scan shift through every chain
     - PASS; 5 chains of 975 flops a partition, 26 chains at the top
   * - four-state run, RTL
     - PASS; no control output unknown after its domain's reset
   * - rules, routed, both levels
     - PASS; no trunk, padding or reserved-track violation (r05)

Not run on these layouts: the idle power ratio, which was measured on the
synthesized netlist (5.5%), and the four-state run on the final netlist.
