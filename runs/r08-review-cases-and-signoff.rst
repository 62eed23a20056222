r08: second review cases, rebuild and sign-off of both levels
=============================================================

Six cases from a second reading of the plan were each given a directed
test or check and run on the design as it stood (commit a595099). Four
held and were fixed in the top's RTL, one held and stays open, and one did
not hold:

.. list-table::
   :header-rows: 1

   * - Case
     - Test on the earlier RTL
     - Outcome
   * - ``fe_corr`` wraps and the window slips for the same drift
     - ``make model-drift``, 200 symbols at 25 ppm with a front end that
       follows the phase: 14 slips from symbol 51, output SNR 1.7 dB
       against 11.1 dB
     - fixed (DR-14): no slip, four wraps, SNR 11.1 dB
   * - an ADC reset clears the FIFO read side asynchronously
     - inside checks of ``rst_adc``: the read side changed 1.250, 3.750 and
       6.250 ns after a ``clk_core`` edge; the mirror case in ``rst_core``
       8.900 ns after a ``clk_adc`` edge
     - fixed (DR-12), FIFO unit test over 400 resets
   * - a disable after a slip hangs
     - ``toggle`` and ``make unit-disable``, disables around slips of both
       directions: the partitions go idle and the gate closes each time
     - did not hold; the partition writes a part-filled group at a symbol's
       last sample
   * - a symbol start on a running receiver
     - ``acquisition``: the mark is ignored and symbol 7 mixes both
       alignments
     - open (DR-16), a listed miss
   * - a drop withdraws the waiting value and leaves no symbol end
     - ``stall_out``: ``sv_valid`` fell with subband 103 of symbol 5
       waiting, and no end transfer followed
     - fixed (DR-15), one end transfer a dropped symbol
   * - an AHB write in the first cycle after ``hresetn`` is lost
     - ``rst_hclk`` and ``ahb``: ``ID`` read 0, the write was lost with
       OKAY
     - fixed (DR-13)

The partition's RTL did not change, and its rebuilt layout is the same as
that of commit 153e7f4 (35,085 placed cells, 610,134 um2). The top was
synthesized and laid out again on commit 2670c87. The top's abstract now
leaves the reserved Metal5 tracks open (1,315 track positions cut out of its Metal5 obstruction).

Sign-off, whole runs with ``--record`` on the layouts of commit 2670c87.
The top's run that counts is the third, on the shift constraints of commit
2747892 and the bench of commit 24580a9 (the layout did not change):

.. code-block:: text

   SIGNOFF PASS irx_fbank: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS irx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition was run whole once more on the final bench of commit
60d908a, into a folder of its own so that the top's levels check kept the
first run: ``SIGNOFF PASS irx_fbank: 29 passed``, its record within 2%,
lines 99.01% and branches 98.52% with the case ``fullscale``.

A first run of the top, started beside the partition's, stopped at lvs
(``nothing shows that this macro is clean``), since the partition's run had
not yet passed its DRC and LVS on the same GDS. The second, after the
partition had passed, gave SIGNOFF PASS with 30 checks. Flat timing then
failed in shift (below), and the shift constraints were changed. A run on
the first change failed one item of the port check, which was then mended:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
     fail port_hold: 3 ports are timed against a clock for setup, with hold
     cut (give an asynchronous one a set_max_delay): hresetn, rst_adc_n,
     rst_core_n

.. list-table::
   :header-rows: 1

   * - Figure
     - ``irx_fbank``
     - ``irx_top``
   * - setup, slow corner, func
     - +0.268 ns
     - +0.544 ns
   * - hold, fast corner, func
     - +0.064 ns
     - +0.062 ns
   * - cells at synthesis / placed
     - 29,118 / 35,085
     - 26,499 / 31,908
   * - standard-cell area
     - 610,134 um2
     - 467,057 um2
   * - power (workload)
     - 51.99 mW
     - 242.5 mW
   * - static drop VDD
     - 0.14%
     - 1.27%
   * - lines / branches covered
     - 98.95% / 98.42%
     - 98.61% / 98.25%
   * - mutants caught, all / control
     - 29 of 30 / 16 of 20
     - 27 of 30 / 16 of 20
   * - DRC, LVS, antenna, routing
     - pass (with the extra rules)
     - pass (without the extra rules)

The project's own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func and shift, slow and fast
     - first FAIL, then PASS (below); func setup +0.268 ns, hold +0.062 ns
   * - clock latency across the levels
     - PASS; ``clk_core`` registers of the top 2.40 to 2.80 ns and of the
       partitions 2.40 to 2.79 ns at the slow corner
   * - static drop of the two levels added
     - PASS; VDD 0.143% + 1.269% = 1.41%, VSS 0.106% + 1.252% = 1.36%
   * - idle power, routed netlists with parasitics
     - PASS; 4.37 mW against 136.0 mW, 3.21% (limit 15%)
   * - four-state run, RTL and routed netlists
     - PASS
   * - scan shift, rules, floorplan, equivalence
     - PASS on both levels

The first flat-timing run failed in shift at the slow corner:

.. code-block:: text

   flat timing: FAIL, 1 findings
     recovery slack -0.661 ns on clk_core in shift/slow_1p08V_125C
     (rst_core_n to u_fbank3/u_control.late_base[6]$_DFFE_PN0P_/RESET_B)

In test mode the reset pin reaches the partitions' flops through the
bypass. The shift constraints bounded it by the functional period, 8.333
ns, which the top's flow could not see beyond the partitions' pins (6.05
ns there, 2.7 ns more inside). In shift the clocks run at 40 ns and the
tester drives the reset pins like its other pins, so the shift
constraints now time their recovery and removal against the shift clock
with the same budget (commits 8a519e3 and 2747892): 19.6 ns of recovery
slack at the slow corner and 0.109 ns of removal at the fast one. The
layout did not change; the top's sign-off was run again on the new
constraints.

The routed idle power first stopped in the timing tool's activity reader
(``Error: stoll``) on the fractional times of the memory models' real
variables; these are now dropped from the dump (commit 8bd5575).

CI (``.ci/run`` on a clean clone with an empty HOME) passed in 934 s on
commit bdb1eaa, after the bench, unit tests and model checks were put
beside the partition's placement, and in 870 s on commit c6aed3f. Its first attempt failed in 144 s,
because the flow's own make shared CI's parallel jobs and started the
floorplan before synthesis; it now runs with one job.
