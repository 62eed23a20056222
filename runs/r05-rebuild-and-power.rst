r05: rebuild of both levels, outline and power feed
===================================================

Both levels were rebuilt from the committed sources after the constraint
fixes of r04 (RTL of commit 161acd0). Both routed with no router
violations, and the rules check found no trunk, padding or reserved-track
violation at either level. The floorplan check failed on the block's
utilization:

.. code-block:: text

   utilization: block, top and 4 partitions: 4958010 um2 over 9446271 um2, 52.5%, over 52.0%

The content had grown past the outline's estimate: 605,926 um2 of cells a
partition against 588,757 expected, half of the growth in the 4,875 scan
flops and the rest in tie cells and buffers. Each partition was made 20
sites wider (1,077.60 um) and the die 4,418.88 x 2,207.52 um (commit
153e7f4). The same commit raised the partition's hold margin from 0.10 to
0.15 ns, since the memory inputs lost up to 80 ps between repair and
sign-off, and renamed the top's antenna diodes, whose bus-pin names stopped
sign-off's power run ("net u_fbank0_cfg_data\[30\]_diode not found").

.. list-table::
   :header-rows: 1

   * - Figure (flow, final stage)
     - Before
     - After
   * - partition slow setup / fast hold
     - 0.465 / 0.049 ns
     - 0.318 / 0.094 ns
   * - partition cells / area
     - 34,463 / 605,730 um2
     - 35,062 / 610,009 um2
   * - top slow setup / fast hold
     - 0.400 / 0.076 ns
     - 0.391 / 0.074 ns
   * - block utilization
     - 52.5%, fails
     - 51.8%, passes

The top's supply feed was then chosen for the drop check. The chip is taken
as wire-bonded with the kit's pad ring, whose core ring meets both ends of
every TopMetal2 strap at the block's west and east edges: 58 feed points a
net, none inside the block. Fed that way, with each partition's own power
(51.85 mW) added, the top dropped 1.27% on VDD and 1.25% on VSS, against
its 2.0% share. The drop builds along the 4.4 mm TopMetal2 straps between
the two edge feeds. Fed over all straps instead, it was 0.27%, which would
not have shown the straps' length.
