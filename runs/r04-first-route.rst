r04: first routing of both levels
=================================

The partition was taken to GDS with its views (commit 92719be): slow setup
+0.465 ns, fast hold +0.049 ns, no overflow at global route, no router
violations, and the rules script found no trunk, padding or reserved-track
violation. Along the way three faults of the flow were found and fixed:

* The prototype and the transform buffer abutted, and their Metal4 supply
  pins shorted VDD to VSS at their shared edge (50 shorts); the buffer now
  stands one row line higher.
* The bloated abstract left 517 partition pins without an access point at
  the top (``DRT-0073``); the abstract is written with edge detail instead.
* 35 clock-trunk segments left Metal4 and Metal5 for jogs to pins under the
  supply stripes; the trunk cells are moved before routing and any pin
  reached by a lower jog is moved and rerouted.

The top stopped at global route with -1.201 ns (TNS -350.8 ns): "Setup
slack -1.201 ns at global route, under -0.1 ns: detailed routing not
started". Every failing path started at ``test_mode`` or ``scan_en``, which
the flow SDC left free and timed as data against the 4.0 ns scan budget:

.. code-block:: text

   test_mode -> u_fifo3.u_rd_ptr_sync.sync_stage2[3] RESET_B   -1.14 (recovery)
   test_mode -> clockgate$_1/SCE                              -0.22

Both pins hold one value in each sign-off mode, where case analysis removes
these paths, so the flow SDC now sets a false path from the two pins and
still repairs the paths through the scan multiplexers (commit 621f8df).
The same commit renumbered the top's scan chains in the mode SDCs, which
still used the four-chain numbering and left four scan inputs without a
delay. The top then routed (r05).
