====
Runs
====

One row for each run that decided something. Slack is in ns at the slow
corner (setup) and the fast corner (hold), from the flow's own timing after
the stage named, unless the row says sign-off. Area is standard-cell area
in um2. The records beside this table give the cause and the fix of each.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area
   * - ``r01``
     - 12cd91f
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 27,098 / 27,532
     - -
   * - ``r02``
     - 5300858
     - ``irx_fbank``
     - global placement
     - -0.020
     - -0.020
     - -
     - -
     - -
     - 28,418
     - 460,433 (synthesis)
   * - ``r02``
     - 5300858
     - ``irx_top``
     - global placement
     - -2.59
     - -11.1
     - -
     - -
     - -
     - 27,431
     - 378,487 (synthesis)
   * - ``r03``
     - c108a92
     - ``irx_fbank``
     - RTL smoke run
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r04``
     - 92719be
     - ``irx_fbank``
     - detailed route
     - +0.465
     - 0
     - +0.049
     - 0
     - 0
     - 34,463
     - 605,730
   * - ``r04``
     - 92719be
     - ``irx_top``
     - global route, stopped
     - -1.201
     - -350.8
     - +0.104
     - 0
     - -
     - 32,758
     - 471,261
   * - ``r05``
     - 161acd0
     - ``irx_fbank``
     - detailed route
     - +0.465
     - 0
     - +0.049
     - 0
     - 0
     - 34,463
     - 605,730
   * - ``r05``
     - 161acd0
     - ``irx_top``
     - detailed route
     - +0.400
     - 0
     - +0.076
     - 0
     - 0
     - 32,563
     - 467,907
   * - ``r05``
     - 153e7f4
     - ``irx_fbank``
     - detailed route
     - +0.318
     - 0
     - +0.094
     - 0
     - 0
     - 35,062
     - 610,009
   * - ``r05``
     - 153e7f4
     - ``irx_top``
     - detailed route
     - +0.391
     - 0
     - +0.074
     - 0
     - 0
     - 32,241
     - 466,675
   * - ``r06``
     - 153e7f4
     - ``irx_fbank``
     - sign-off, PASS
     - +0.268
     - 0
     - +0.064
     - -
     - 0
     - 35,085
     - 610,134
   * - ``r07``
     - 39afd24
     - both
     - function and own checks
     - +0.268 (flat)
     - 0
     - +0.064 (flat)
     - -
     - -
     - -
     - -
   * - ``r08``
     - 2670c87
     - ``irx_top``
     - detailed route
     - +0.550
     - 0
     - +0.070
     - 0
     - 0
     - 31,357
     - 464,058
   * - ``r08``
     - 2670c87
     - ``irx_fbank``
     - sign-off, PASS
     - +0.268
     - 0
     - +0.064
     - -
     - 0
     - 35,085
     - 610,134
   * - ``r08``
     - 24580a9
     - ``irx_top``
     - sign-off, PASS
     - +0.544
     - 0
     - +0.062
     - -
     - 0
     - 31,908
     - 467,057
   * - ``r08``
     - 2747892
     - both
     - own checks
     - +0.268 (flat)
     - 0
     - +0.062 (flat)
     - -
     - -
     - -
     - -
   * - ``r09``
     - 1d76d84
     - ``irx_fbank``
     - RTL, three lanes, FAIL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r10``
     - 6de93b1
     - ``irx_top``
     - detailed route
     - +0.354
     - 0
     - +0.046
     - 0
     - 0
     - 31,158
     - 460,990
   * - ``r10``
     - 6de93b1
     - ``irx_fbank``
     - sign-off, timing only
     - +0.268
     - 0
     - +0.064
     - -
     - -
     - 35,062
     - 610,009
   * - ``r10``
     - 6de93b1
     - ``irx_top``
     - sign-off, timing only
     - +0.316
     - 0
     - +0.023
     - -
     - -
     - 31,158
     - 460,990
   * - ``r11``
     - 677aa4d
     - ``irx_fbank``
     - detailed route
     - +0.145
     - 0
     - +0.067
     - 0 (15 tracks over the adjusted capacity)
     - 0
     - 34,739
     - 606,235
   * - ``r11``
     - 677aa4d
     - ``irx_top``
     - detailed route
     - +0.469
     - 0
     - +0.078
     - 0 (65 tracks over the adjusted capacity)
     - 0
     - 32,286
     - 482,554
   * - ``r11``
     - 677aa4d
     - ``irx_fbank``
     - sign-off, release, PASS
     - +0.144
     - 0
     - +0.013
     - -
     - 0
     - 34,769
     - 606,398
   * - ``r11``
     - 677aa4d
     - ``irx_top``
     - sign-off, release, PASS
     - +0.462
     - 0
     - +0.043
     - -
     - 0
     - 32,832
     - 485,526
   * - ``r11``
     - 677aa4d
     - both
     - own checks, flat timing, hand-off
     - +0.144 (flat)
     - 0
     - +0.013 (flat)
     - -
     - -
     - -
     - -
   * - ``r11``
     - 8b916d4
     - both
     - sign-off, release 1.0, PASS
     - +0.144 / +0.462
     - 0
     - +0.013 / +0.043
     - -
     - 0
     - 34,769 / 32,832
     - 606,398 / 485,526
   * - ``r12``
     - a5146ff
     - ``irx_top_eco1``
     - sign-off, working build, FAIL on ``rtl``
     - +0.462
     - 0
     - +0.043
     - -
     - 0
     - 32,856
     - 485,686
   * - ``r12``
     - d3ebaad
     - ``irx_top_eco1``
     - ECO stage, flow's final report
     - +0.469
     - 0
     - +0.078
     - -
     - 0
     - 32,310
     - 482,714
   * - ``r12``
     - d3ebaad
     - ``irx_fbank``
     - sign-off, release 1.1, PASS
     - +0.144
     - 0
     - +0.013
     - -
     - 0
     - 34,769
     - 606,398
   * - ``r12``
     - d3ebaad
     - ``irx_top_eco1``
     - sign-off, release 1.1, FAIL on ``rtl`` (open ``tool:`` row)
     - +0.462
     - 0
     - +0.043
     - -
     - 0
     - 32,856
     - 485,686
   * - ``r12``
     - d3ebaad
     - both
     - own checks, flat timing, hand-off
     - +0.144 (flat)
     - 0
     - +0.013 (flat)
     - -
     - -
     - -
     - -
   * - ``r13``
     - 6d8aa96
     - ``irx_top_eco1``
     - sign-off ``rtl`` alone, retimed entry, PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r13``
     - 178bc70
     - ``irx_fbank``
     - sign-off, release 1.1, PASS
     - +0.144
     - 0
     - +0.013
     - -
     - 0
     - 34,769
     - 606,398
   * - ``r13``
     - 178bc70
     - ``irx_top_eco1``
     - sign-off, release 1.1, PASS
     - +0.462
     - 0
     - +0.043
     - -
     - 0
     - 32,856
     - 485,686
   * - ``r13``
     - 178bc70
     - both
     - own checks, flat timing, hand-off
     - +0.144 (flat)
     - 0
     - +0.013 (flat)
     - -
     - -
     - -
     - -
   * - ``r14``
     - 178bc70
     - both
     - area breakdown by unit, routed layouts
     - -
     - -
     - -
     - -
     - -
     - 34,769 / 32,832
     - 606,398 / 485,526
   * - ``r15``
     - 54d3550
     - ``irx_fbank``
     - model, release 1.1 against the clipped signal, 1.18 dB against 0.25,
       FAIL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r15``
     - 2b30c1d
     - ``irx_fbank``
     - model, release 2.0 against the ideal chain, 0.068 dB against 0.25,
       added noise 0.78% against 1.5%, PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r16``
     - 517f587
     - ``irx_fbank``
     - routed, outline from its settings, DEF equal to 178bc70's
     - +0.145
     - 0
     - +0.067
     - -
     - 0
     - 34,739
     - 606,235
   * - ``r16``
     - 517f587
     - ``irx_top``
     - routed, outline from its settings, DEF equal to 178bc70's
     - +0.469
     - 0
     - +0.078
     - -
     - 0
     - 32,286
     - 482,554
   * - ``r16``
     - 4ff4b9b
     - ``irx_fbank``
     - routed, 57 spare groups
     - +0.474
     - 0
     - +0.005
     - -
     - 0
     - 35,587
     - 622,644
   * - ``r16``
     - 4ff4b9b
     - ``irx_top``
     - routed, 52 spare groups; routed block at 52.6%
     - +0.383
     - 0
     - +0.077
     - -
     - 0
     - 32,953
     - 494,243
   * - ``r16``
     - 4ff4b9b
     - ``irx_fbank``
     - routed on a 1,008.96 um wide outline, 58.2% placed
     - +0.390
     - 0
     - +0.063
     - -
     - 0
     - 35,548
     - 618,533
   * - ``r17``
     - 368398b
     - ``irx_fbank``
     - routed on release 1.1's outline, shared ties
     - +0.538
     - 0
     - +0.113
     - 0
     - 0
     - 30,469
     - 544,688
   * - ``r17``
     - 368398b
     - ``irx_top``
     - routed on release 1.1's outline, shared ties; block 48.8%
     - +0.408
     - 0
     - +0.066
     - 0
     - 0
     - 30,195
     - 442,120
   * - ``r17``
     - 7539cdb
     - ``irx_fbank``
     - routed on the new outline, control held west (-0.202 ns placed)
     - +0.493
     - 0
     - +0.116
     - 0
     - 0
     - 30,500
     - 545,160
   * - ``r17``
     - 7539cdb
     - ``irx_top``
     - routed on the new outline; block 51.0%
     - +0.589
     - 0
     - +0.079
     - 0
     - 0
     - 30,269
     - 441,658
   * - ``r17``
     - 7539cdb
     - ``irx_fbank``
     - sign-off, slack only, PASS
     - +0.419
     - 0
     - +0.091
     - -
     - -
     - 30,500
     - 545,160
   * - ``r18``
     - 42aed54
     - ``irx_top``
     - model and RTL simulation, sample FIFO full flag counts at most 7 of 8
       words at a restart, no write refused
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r19``
     - 4220961
     - both
     - RTL freeze: hierarchical synthesis 435,369 um2 a partition against
       the plan's 440,229; routed figures of r17
     - -0.202 placed, partition
     - 0
     - -
     - 0
     - 0
     - 25,544 / 25,531 at synthesis
     - 432,924 / 356,360 at synthesis
   * - ``r20``
     - ac70e2d
     - ``irx_fbank``
     - sign-off with figures recorded, extra DRC decks in, SIGNOFF PASS
     - +0.419
     - 0
     - +0.091
     - 0
     - 0
     - 30,500
     - 545,160
   * - ``r20``
     - ac70e2d
     - ``irx_top``
     - sign-off with figures recorded, SIGNOFF PASS; block 51.0%
     - +0.589
     - 0
     - +0.009
     - 0
     - 0
     - 30,269
     - 441,658
   * - ``r21``
     - 3b97ef8
     - ``irx_fbank``
     - release 2.0 at the release bars, SIGNOFF PASS; r20's layout
     - +0.419
     - 0
     - +0.091
     - 0
     - 0
     - 30,500
     - 545,160
   * - ``r21``
     - 3b97ef8
     - ``irx_top``
     - release 2.0 at the release bars, SIGNOFF PASS; every own check and
       the hand-off's read-back pass
     - +0.589
     - 0
     - +0.009
     - 0
     - 0
     - 30,269
     - 441,658
   * - ``r22``
     - 21a535f
     - ``irx_fbank``
     - release 2.1's first release run, SIGNOFF PASS; r20's layout
     - +0.419
     - 0
     - +0.091
     - 0
     - 0
     - 30,500
     - 545,160
   * - ``r22``
     - 21a535f
     - ``irx_top``
     - the mended top on release 2.0's pins, SIGNOFF FAIL on ``record``
       alone (five figures moved by the mends); every own check passes
     - +0.344
     - 0
     - +0.071
     - 0
     - 0
     - 30,795
     - 447,647
   * - ``r23``
     - 1456ccc
     - ``irx_fbank``
     - release 2.1 at the release bars, SIGNOFF PASS; r20's layout
     - +0.419
     - 0
     - +0.091
     - 0
     - 0
     - 30,500
     - 545,160
   * - ``r23``
     - 1456ccc
     - ``irx_top``
     - release 2.1 at the release bars, SIGNOFF PASS; r22's layout, every
       own check and the hand-off's read-back pass
     - +0.344
     - 0
     - +0.071
     - 0
     - 0
     - 30,795
     - 447,647
   * - ``r24``
     - 2136f35
     - ``irx_top``
     - the mended bridge, routed, with the sign-off's slack, electrical,
       clocks and crossings checks passing
     - +0.291 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - -
     - 30,749
     - 449,178
   * - ``r25``
     - f1ab5b7
     - both
     - release run at the release bars, SIGNOFF FAIL at both levels on
       ``record`` alone (and the top's ``levels``); every own check passed
     - +0.291
     - 0
     - +0.037
     - 0
     - 0
     - 30,749
     - 449,178
   * - ``r26``
     - 2eb9430
     - both
     - release 2.2 at the release bars, SIGNOFF PASS at both levels; every
       own check and the hand-off's read-back pass
     - +0.291
     - 0
     - +0.037
     - 0
     - 0
     - 30,749
     - 449,178
