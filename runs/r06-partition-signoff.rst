r06: sign-off of the partition
==============================

Two whole sign-off runs were made on the partition.

The first (layout of r05 before the outline change, 46 minutes) passed
every check but ``record``, which has no row until a run records one:

.. code-block:: text

   SIGNOFF FAIL irx_fbank (not signed off): 28 passed; failed: record
   ERROR record: runs/signoff.csv has no row for irx_fbank: run once with --record, and commit it

Its hold slack was thin, 0.020 ns at the fast corner on
``u_window.u_fetch.proto_wdata[1]`` into the prototype memory, which led to
the larger hold margin of commit 153e7f4. The flow's own vectorless drop
estimate of 55 mV (4.6%) had raised a question about the grid; sign-off's
drop with the workload's activity, fed over the partition's TopMetal1 pins,
is 0.16%, so the grid was left as it is.

The second, with ``--record`` on the layout of commit 153e7f4 (57 minutes):

.. code-block:: text

   SIGNOFF PASS irx_fbank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   N/A record: 16 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup, slow corner, func
     - 0.411 ns
     - 0.268 ns
   * - hold, fast corner, func
     - 0.020 ns
     - 0.064 ns
   * - standard-cell area
     - 605,930 um2
     - 610,134 um2
   * - power (workload)
     - 51.85 mW
     - 51.98 mW
   * - static drop VDD / VSS
     - 0.16% / 0.11%
     - 0.14% / 0.11% (limit 1.0%)
   * - lines / branches covered
     - 98.95% / 98.13%
     - 98.95% / 98.42%
   * - mutants caught, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
   * - DRC (with the extra rules), LVS, antenna, routing
     - pass
     - pass

The setup path of the second run lies inside the 16-point engine
(``product_position[1]`` to ``result_hold[1][5]``). The bench files changed
while this run was made (new checks, no change of RTL); the function checks
were run again on the committed bench afterwards (r07).
