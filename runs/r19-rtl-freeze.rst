r19: release 2.0 at RTL freeze, against the area plan
=====================================================

The RTL of release 2.0 was frozen at commit 4220961. This record sets the
frozen RTL's synthesis against the area plan unit by unit and gathers the
figures that the freeze was declared on. It adds no run of its own beyond
the hierarchical synthesis: the layouts are those of run r17, the loss
those of r15, and the mutant and coverage figures those of a CI run on
commit b8b9baa, whose RTL equals the frozen one.

Synthesis by unit
-----------------

``make synth-units`` on the frozen RTL, every module kept, standard-cell
area in um2 by the LEF outlines (as in r14). The plan's saving is the one
costed in ``doc/plan.rst``, section Area plan, each unit synthesized alone.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 2.0
     - Saving
     - Planned
   * - engine, pass and buffer control
     - 174,400
     - 137,107
     - 37,293
     - 31,527
   * - shared complex multiplier
     - 51,647
     - 45,128
     - 6,519
     - 7,153
   * - writeback and twiddle ROM
     - 68,649
     - 68,043
     - 606
     - 991
   * - window lanes, accumulators and fetch
     - 72,925
     - 64,861
     - 8,064
     - 7,719
   * - control and ingest
     - 10,616
     - 9,845
     - 771
     - 814
   * - realignment, join, readout, group buffer
     - 106,981
     - 107,201
     - -220
     - 0
   * - partition, all units
     - 488,433
     - 435,369
     - 53,064
     - 48,204

The engine saved more than its cost alone predicted, because the tags'
removal and the narrower accumulators shorten the same paths, and the
writeback and multiplier less. The unchanged units moved by synthesis
noise of a few hundred um2. The flat netlist that the flow places has
25,544 cells and 432,924 um2 (release 1.1: 28,929 and 484,800), and 4,428
registers (4,875). The top's flat netlist has 25,531 cells and 356,360 um2
(27,765 and 394,080), the four sample FIFOs giving 36,457 um2 of it.

Layout and freeze figures
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``irx_fbank``
     - ``irx_top``
     - Source
   * - placed setup, slow corner (ns)
     - -0.202
     - +0.532
     - r17, flow's report
   * - routed setup / hold (ns)
     - +0.493 / +0.116
     - +0.589 / +0.079
     - r17, flow's report
   * - standard-cell area, routed (um2)
     - 545,160
     - 441,658
     - r17, ``make block-area``
   * - plan (um2)
     - 548,000
     - 443,000
     - plan, Area plan
   * - coverage, lines / branches
     - 99.63% / 99.12%
     - 99.09% / 98.74%
     - CI, sign-off coverage
   * - mutants, all / control
     - 29 of 30 / 15 of 20
     - 27 of 30 / 16 of 20
     - CI, sign-off mutants
   * - equivalence of the placed netlist
     - pass
     - pass
     - ``make eq-fbank eq-top``
   * - early sign-off
     - PARTIAL, nothing failed
     - PARTIAL, nothing failed
     - CI

The block routes at 2,622,298 um2, 9.9% under release 1.1 and within the
plan's 2,635,000 um2. The partition placed 0.202 ns short of the period,
2.4% of it, so within the 5% that the freeze asks, and routed with
margin. CI passed in 1,615 s on a machine loaded by two layout runs.

Not run at the freeze: the sign-off command as a whole on either level,
flat timing, the IR sum, the idle ratio and the hand-off. The mutant
counts are one below release 1.1's at each level in one class; the
survivors are listed in ``doc/verification.rst``.
