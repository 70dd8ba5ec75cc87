Runs
====

One row per run that decided something. Slack is at SS with 5% OCV and the
specification's uncertainties. Before the clock tree, clocks are ideal and
wires are estimated from placement. Cells count every instance but taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - r01
     - c6ef114
     - detailed placement
     - -26.7
     - -44.1
     - 0.0
     - not routed
     - not routed
     - 12,561.6
     - 94,334
   * - r02
     - 001c193
     - detailed placement
     - -69.3
     - -840.0
     - 0.0
     - not routed
     - not routed
     - 9,659.2
     - 73,085
   * - r03
     - c8cb5fd
     - detailed placement
     - -44.3
     - -225.0
     - 0.0
     - not routed
     - not routed
     - 9,686.7
     - 71,300
   * - r04
     - a6509be
     - routed, sign-off subset
     - +42.4
     - 0.0
     - +3.8
     - 0
     - 2 (sign-off)
     - 9,665
     - 71,146
   * - r05
     - 3f028dc
     - routed
     - +39.5
     - 0.0
     - +16.6
     - 0
     - 2 (router)
     - 9,704.9
     - 71,324
   * - r06
     - 3f028dc
     - whole sign-off run
     - +55.1
     - 0.0
     - +12.6
     - 0
     - 2 (sign-off)
     - 10,414
     - 71,324
   * - r07
     - 28b543e
     - whole sign-off run
     - +50.0
     - 0.0
     - +17.3
     - 0
     - 3 (sign-off routing), 52 V6 (DRC)
     - 10,007
     - 76,178
   * - r08
     - 7b6d8af
     - whole sign-off run, SIGNOFF PASS
     - +50.0
     - 0.0
     - +17.2
     - 0
     - 0
     - 10,006
     - 76,166
   * - r09
     - 7b6d8af
     - ECO at 983.04 MHz, whole sign-off run, SIGNOFF PASS
     - +29.0
     - 0.0
     - +14.7
     - 0
     - 0
     - 10,006
     - 76,166
   * - r10
     - aab2e90
     - release: make signoff from a clean checkout, both levels SIGNOFF PASS
     - +50.0 (base), +29.0 (ECO)
     - 0.0
     - +17.2 (base), +14.7 (ECO)
     - 0
     - 0
     - 10,006
     - 76,166
   * - r11
     - 307c654
     - trials t1 and t2: spare cells, register clock delay, the flow's
       extraction; slack and electrical checks on t2
     - +72.5 (flow)
     - 0.0
     - +17.6 (flow)
     - 0
     - 0
     - 10,120
     - 76,802
   * - r12
     - 0bc2000
     - base of release 1.1, whole sign-off run, SIGNOFF PASS
     - +76.4
     - 0.0
     - +17.6
     - 0
     - 0
     - 10,120
     - 76,802
   * - r13
     - 0bc2000
     - ECO at 983.04 MHz, no cell touched, whole sign-off run, 28 checks
       pass, frozen refused (open tool item)
     - +43.6
     - 0.0
     - +17.6
     - 0
     - 0
     - 10,120
     - 76,802
   * - r14
     - f71a3c1
     - release 1.1: make signoff from a clean checkout, base SIGNOFF PASS,
       ECO failed on its open tool item only
     - +76.4 (base), +43.6 (ECO)
     - 0.0
     - +17.6
     - 0
     - 0
     - 10,120
     - 76,802
   * - r15
     - 6148f25
     - trials t1 to t10 of the recovered base, and three whole runs that
       failed (equivalence, routing, clock slew) on the way
     - +21.1 (flow, t10)
     - 0.0
     - +17.3 (flow)
     - 0
     - 0
     - n/a
     - 75,876
   * - r16
     - 54980c0, 4cc13e0
     - release 1.2 build from a clean checkout; base SIGNOFF PASS with its
       record renewed; ECO 1,310 cells, 28 checks pass, 3 pins over the
       slew limit; release bars not run
     - +21.1 (base), +8.7 (ECO)
     - 0.0
     - +17.3 (base), +12.8 (ECO)
     - 0
     - 0
     - 10,061
     - 75,876
   * - r17
     - 1973fe7
     - release 1.2 on the release bars from a clean checkout: SIGNOFF PASS
       for the base (29 checks) and the ECO (30 checks, 1,310 cells), both
       records compared; own checks and hand-off views of both revisions
     - +21.1 (base), +8.7 (ECO)
     - 0.0
     - +17.3 (base), +12.8 (ECO)
     - 0
     - 0
     - 10,061
     - 75,876
   * - r18
     - 3aa2ec0
     - revision A1 in metal on the released base: 11 spares, 27 nets routed
       again, no cell moved; SIGNOFF PASS (29 checks) recorded; ECO rows of
       the record renewed on r17's layout
     - +21.1 (A1)
     - 0.0
     - +17.3 (A1)
     - 0
     - 0
     - 10,061
     - 75,876
   * - r19
     - 3aa2ec0
     - release 1.3 on the release bars from a clean checkout: SIGNOFF PASS
       for the base (29 checks), the ECO (30) and A1 (30, metal only against
       the base), all records compared; own checks and hand-off views of all
       three
     - +21.1 (base, A1), +8.7 (ECO)
     - 0.0
     - +17.3 (base, A1), +12.8 (ECO)
     - 0
     - 0
     - 10,061
     - 75,876
   * - r20
     - 782b4ec (first), b30d6b1 with routing edits that landed in 02a0d37 (second)
     - B0 trials to GDS: calibration layout (wire values measured), second
       layout with B0's spares, margins and wire values (sign-off: 28 checks
       pass, record had no B0 rows); A0 rebuilt, DEF unchanged
     - +22.2, +30.0
     - 0.0
     - +17.6, +14.1 (FF)
     - 0
     - 0
     - not taken
     - 76,309, 75,085
   * - r21
     - 02a0d37 (layout), eb7e56b and later (tests, documents)
     - B0 to GDS with the hold take-back, its 983.04 MHz grade; recording
       sign-off runs: SIGNOFF PASS for B0 (28 checks) and its grade (29,
       frozen 10 of 10); rows written to the record
     - +29.7 (B0), +0.9 (grade)
     - 0.0
     - +8.9 (B0), +8.9 (grade)
     - 0
     - 0
     - 9,942.6
     - 74,085
   * - r22
     - fed6414
     - release 1.4 on the release bars from a clean checkout, in two parts
       side by side: SIGNOFF PASS for A0 (29), its grade (30), A1 (30), B0
       (29) and B0's grade (30, its sign-off run again at -j 4 after the
       memory ran out), all records compared; own checks and hand-off views
       of all five
     - +21.1 (A0, A1), +8.7 (A0 grade), +29.7 (B0), +0.9 (B0 grade)
     - 0.0
     - +17.3 (A0, A1), +12.8 (A0 grade), +8.9 (B0, B0 grade)
     - 0
     - 0
     - 10,061 (A0), 9,942.6 (B0)
     - 75,876 (A0), 74,085 (B0)
   * - r23
     - a99d19f, 59da77b (tree lead)
     - C0 trials to global routing at 983.04 MHz on the rectangle: placed
       +71.6 ps (B0 -6.0 at 952.32 MHz), three versions of the macro lead;
       A0 and B0 global routing unchanged
     - +71.6 (placed), +18.2, +50.8 (global routing)
     - 0.0
     - +13.4, +13.3 (FF, global routing)
     - 0 (3 gcell edges over capacity, with free tracks; B0 992)
     - not routed
     - 9,738.2 (placed)
     - 71,663 (placed)
   * - r24
     - 59da77b (layout), 6d2f20a and later (tests, documents)
     - C0 to GDS at 983.04 MHz; first sign-off: 28 checks pass, record had
       no C0 rows; recording run: SIGNOFF PASS (28), rows written;
       equivalence, scan shift, reset bypass, own checks and hand-off views
     - +29.8
     - 0.0
     - +8.1 (FF)
     - 0
     - 0
     - 9,882.1
     - 73,105
   * - r25
     - 9253a12
     - release 1.5 on the release bars from a clean checkout, in three parts
       side by side at -j 4: SIGNOFF PASS for A0 (29), its grade (30), A1
       (30), B0 (29), B0's grade (30) and C0 (29), all records compared; own
       checks and hand-off views of all six; every DEF equal to its
       predecessor's
     - +21.1 (A0, A1), +8.7 (A0 grade), +29.7 (B0), +0.9 (B0 grade), +29.8 (C0)
     - 0.0
     - +17.3 (A0, A1), +12.8 (A0 grade), +8.9 (B0, B0 grade), +8.1 (C0)
     - 0
     - 0
     - 10,061 (A0), 9,942.6 (B0), 9,882.1 (C0)
     - 75,876 (A0), 74,085 (B0), 73,105 (C0)
   * - r26
     - 022da67
     - release 1.6: no layout built, those of r25 kept (no change under
       rtl, constraints, flow, design*.json, signoff, Makefile, tools or
       tests since 9253a12); CI side by side from clean checkouts, 358, 358
       and 361 s on 15 cores, and failing on a planted fault; 693 figures
       of the README and integration notes checked against the records, 5
       differing corrected or moved
     - as r25
     - as r25
     - as r25
     - as r25
     - as r25
     - as r25
     - as r25
   * - r27
     - 9253a12
     - no layout built: C0's power at SS on the workload from r25's
       sign-off, split by type, group, unit and kind of cell (106.9 mW, of
       which 71.2 mW the memories' Liberty power, 68.8 mW of it clock pins,
       and 26.0 mW fixed), with the activity at the memories, flops,
       crossbar and processing elements, and each lever's estimate
     - as r25
     - as r25
     - as r25
     - as r25
     - as r25
     - as r25
     - as r25
   * - r28
     - 777b1c3
     - revision D0 to GDS, its own checks and tests, and sign-off with
       --record: SIGNOFF PASS (28), power 45.6 mW at SS on C0's workload
       entry against C0's 106.9, energy 57.3% lower in the same workload
       time
     - +29.6
     - 0.0
     - +7.3
     - 0
     - 0
     - 9,925.2
     - 73,297
   * - r29
     - 8b03041
     - release 1.7 on the release bars from a clean checkout, in three parts
       side by side at -j 4 with D0 after C0: SIGNOFF PASS for A0 (29), its
       grade (30), A1 (30), B0 (29), B0's grade (30), C0 (29) and D0 (29),
       all records compared; own checks, D0's tests and hand-off views of
       all seven; every DEF equal to its predecessor's
     - +21.1 (A0, A1), +8.7 (A0 grade), +29.7 (B0), +0.9 (B0 grade), +29.8
       (C0), +29.6 (D0)
     - 0.0
     - +17.3 (A0, A1), +12.8 (A0 grade), +8.9 (B0, B0 grade), +8.1 (C0),
       +7.3 (D0)
     - 0
     - 0
     - 10,061 (A0), 9,942.6 (B0), 9,882.1 (C0), 9,925.2 (D0)
     - 75,876 (A0), 74,085 (B0), 73,105 (C0), 73,297 (D0)
   * - r30
     - 9fb23d4, then 451f25f
     - B0 of the carried-configuration RTL: first layout stopped in
       detailed routing (128 violations on M6 at the crossbar hub), a cap
       at the floorplan stopped legalization, the cap during global
       placement alone routed clean
     - +26.2 (flow's extraction)
     - 0.0
     - +6.1 (flow's extraction)
     - 1,891 at global routing (4,811 first)
     - 0 (128 first)
     - 9,928.7 as placed
     - 77,933 as placed
   * - r31
     - 9aa7453
     - all seven forms laid out again after the carried configuration and
       signed off one by one with --record from the working checkout:
       SIGNOFF PASS for A0 (28), its grade (29), A1 (29), B0 (28), B0's
       grade (29), C0 (28) and D0 (28); own checks, reset path check, D0's
       tests and hand-off views of all seven; CI from a clean clone
     - +15.6 (A0, A1), +11.5 (A0 grade), +26.2 (B0), +13.8 (B0 grade),
       +26.8 (C0), +23.8 (D0)
     - 0.0
     - +17.4 (A0, A1), +14.9 (A0 grade), +6.2 (B0), +10.1 (B0 grade), +9.5
       (C0), +9.1 (D0)
     - 0
     - 0
     - 10,400 (A0), 10,240 (B0), 10,091 (C0), 10,050 (D0)
     - 78,390 (A0), 75,822 (B0), 73,966 (C0), 73,902 (D0)
