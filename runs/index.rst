Runs
====

One row a run, newest last. Setup and hold are at SS with OCV and
uncertainty; before the clock tree, clocks are ideal, so hold is only a
first reading. Overflow is that of global routing. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - 17ee97a
     - ``vaslui_slice``
     - synthesis
     - met
     - 0
     - n/a
     - n/a
     - n/a
     - 21,459
     - 2,787
   * - r02
     - 17ee97a
     - ``vaslui_slice``
     - placement (detailed)
     - +43.8
     - 0
     - -7.7 (ideal clock)
     - not routed
     - not routed
     - 23,241
     - 3,348
   * - r03
     - 7b791a2 with local fixes
     - ``vaslui``
     - placement (detailed)
     - -84.3
     - -182.3
     - +29.8 (ideal clock)
     - not routed
     - not routed
     - 24,052
     - 4,622
   * - r04
     - d4e4fb1
     - ``vaslui``
     - synthesis
     - met
     - 0
     - n/a
     - n/a
     - n/a
     - 19,035
     - 3,546
   * - r05
     - d4e4fb1
     - ``vaslui``
     - placement (detailed)
     - +53.6
     - 0
     - +51.6 (ideal clock)
     - not routed
     - not routed
     - 23,922
     - 4,624

   * - r07
     - 15b39de
     - ``vaslui_slice``
     - detailed route, fill, GDS, views
     - +50.4 (sign-off, extracted)
     - 0
     - +8.3 at FF (sign-off)
     - 0
     - 0 router markers
     - 24,156
     - 3,427

   * - r08
     - 15b39de with local changes
     - ``vaslui``
     - detailed route, fill, GDS
     - +119.3 (extracted)
     - 0
     - +6.6 at FF (extracted)
     - 0
     - 0 router markers
     - 27,274
     - 5,014

   * - r09
     - 1ab11f0
     - ``vaslui_slice``
     - whole sign-off, SIGNOFF PASS
     - +55.4 (sign-off)
     - 0
     - +7.8 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,241
     - 3,437
   * - r10
     - 1ab11f0
     - ``vaslui``
     - detailed route, fill, GDS
     - +43.5 (extracted)
     - 0
     - +7.7 at FF (extracted)
     - 0
     - 0 router markers
     - 27,996
     - 5,020
   * - r11
     - 0863bc6
     - ``vaslui_slice``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +55.4 (sign-off)
     - 0
     - +7.8 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,241
     - 3,437
   * - r11
     - 0863bc6
     - ``vaslui``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +55.0 (sign-off)
     - 0
     - +7.8 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 27,996
     - 5,020
   * - r12
     - 26ca94b
     - ``vaslui``
     - placed trunk, detailed route, fill, GDS
     - +50.3 (sign-off slack check)
     - 0
     - +3.7 at FF (sign-off slack check)
     - 0
     - 0 router markers
     - 27,845
     - 5,002
   * - r13
     - 7cad858
     - ``vaslui``
     - ``make signoff``, stopped in the top's DRC
     - +50.3 (sign-off)
     - 0
     - +3.7 at FF (sign-off)
     - 0
     - 0 router markers, LVS pass, DRC not finished
     - 27,845
     - 5,002
   * - r14
     - 4a3fd31
     - ``vaslui_slice``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +46.3 (sign-off)
     - 0
     - +11.1 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,116
     - 3,424
   * - r14
     - 4a3fd31
     - ``vaslui``
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +51.3 (sign-off)
     - 0
     - +9.5 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 28,201
     - 5,038
   * - r15
     - 04b7d65
     - ``vaslui``
     - placement, four runs of spine guide boxes
     - +58.4 (placement, in_stage box)
     - 0
     - n/a
     - not routed
     - n/a
     - n/a
     - n/a
   * - r16
     - ac9a98b
     - ``vaslui_slice``
     - routed and filled, lane channels (flow)
     - +38.5 (flow)
     - 0
     - +6.8 at FF (flow)
     - 0
     - 0 router markers
     - 24,219
     - 3,421
   * - r17
     - d4fcce3
     - ``vaslui_slice``
     - whole sign-off, SIGNOFF PASS (not from a clean checkout)
     - +42.4 (sign-off)
     - 0
     - +5.5 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,219
     - 3,421
   * - r17
     - d4fcce3
     - ``vaslui``
     - routed and filled; sign-off of all but DRC, bench, coverage and mutants, passed but for the bench's goal
     - +76.6 (sign-off)
     - 0
     - +8.9 at FF (sign-off)
     - 0
     - 0 router markers
     - 28,224
     - 5,138
   * - r18
     - e922d69
     - ``vaslui_slice``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS
     - +42.4 (sign-off)
     - 0
     - +5.5 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,219
     - 3,421
   * - r18
     - e922d69
     - ``vaslui``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS
     - +76.6 (sign-off)
     - 0
     - +8.9 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 28,224
     - 5,138
   * - r19
     - 9769226
     - ``vaslui_slice``
     - spares and hold ECO, whole sign-off in the working build, all but rebuilt pass
     - +43.2 (sign-off)
     - 0
     - +13.1 at FF (sign-off; base +6.2)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,779
     - 3,469
   * - r19
     - 0445013
     - ``vaslui``
     - spares and hold ECO on the base that the clean run builds, sign-off in part
     - +82.0 (sign-off; base +84.1)
     - 0
     - +11.0 at FF (sign-off; base +7.8)
     - 0
     - 0 router markers
     - 29,134
     - 5,204
   * - r20
     - 26b288d
     - ``vaslui_slice``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS
     - +43.2 (sign-off)
     - 0
     - +13.1 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,779
     - 3,469
   * - r20
     - 26b288d
     - ``vaslui``
     - ``make signoff`` from a clean checkout, stopped in the top's DRC
       with 28 checks passed
     - +82.0 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers, LVS passes, DRC not ended
     - 29,134
     - 5,204
   * - r21
     - 26b288d
     - ``vaslui_slice``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       all 26 steps pass
     - +43.2 (sign-off)
     - 0
     - +13.1 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,779
     - 3,469
   * - r21
     - 26b288d
     - ``vaslui``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       all 26 steps pass
     - +82.0 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 29,134
     - 5,204
   * - r22-v1
     - 655923a, edited
     - ``vaslui_slice_fast``
     - global route, 833 ps, RVT and LVT
     - +27.3
     - 0
     - +12.0 at FF
     - 0
     - n/a
     - 26,532
     - 3,649
   * - r22-v2
     - 655923a, edited
     - ``vaslui_slice_fast``
     - global route, 833 ps, RVT, LVT and SLVT
     - +27.9
     - 0
     - +11.6 at FF
     - 0
     - n/a
     - 25,267
     - 3,481
   * - r22-t1
     - 1d2b68d, edited
     - ``vaslui_fast``
     - global route, with release 1.1's slice views
     - -103.3
     - -1,970
     - +10.9 at FF
     - 0
     - n/a
     - 27,560
     - 4,983
   * - r22-t2
     - 48f7090
     - ``vaslui_fast``
     - global route, scan enable repair first
     - +38.9
     - 0
     - +8.8 at FF
     - 0
     - n/a
     - 27,386
     - 4,973
   * - r22
     - 26419b5
     - ``vaslui_slice_fast``
     - ``make GRADE=fast signoff``, SIGNOFF PASS
     - +34.4 (sign-off)
     - 0
     - +13.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 25,267
     - 3,481
   * - r22
     - 26419b5
     - ``vaslui_fast``
     - ``make GRADE=fast signoff``, SIGNOFF PASS
     - +42.4 (sign-off)
     - 0
     - +10.9 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 27,787
     - 5,008
   * - r23
     - 26419b5
     - ``vaslui_slice``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       all 26 steps pass
     - +43.2 (sign-off)
     - 0
     - +13.1 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,779
     - 3,469
   * - r23
     - 26419b5
     - ``vaslui``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       all 26 steps pass
     - +82.0 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 29,134
     - 5,204
   * - r24
     - a25ae9d
     - ``vaslui_slice_fast``
     - ``make GRADE=fast signoff`` from a clean checkout, release bars,
       SIGNOFF PASS; 26 of 28 steps pass, the records step fails
     - +34.4 (sign-off)
     - 0
     - +13.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 25,267
     - 3,481
   * - r24
     - a25ae9d
     - ``vaslui_fast``
     - ``make GRADE=fast signoff`` from a clean checkout, release bars,
       SIGNOFF PASS; 26 of 28 steps pass, the records step fails
     - +42.4 (sign-off)
     - 0
     - +10.9 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 27,787
     - 5,008
   * - r25
     - cb393dd
     - ``vaslui_slice``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       all 26 steps pass; release 1.2
     - +43.2 (sign-off)
     - 0
     - +13.1 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,779
     - 3,469
   * - r25
     - cb393dd
     - ``vaslui``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       all 26 steps pass; release 1.2
     - +82.0 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 29,134
     - 5,204
   * - r26
     - cb393dd
     - ``vaslui_slice_fast``
     - ``make GRADE=fast signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       all 28 steps pass; release 1.2
     - +34.4 (sign-off)
     - 0
     - +13.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 25,267
     - 3,481
   * - r26
     - cb393dd
     - ``vaslui_fast``
     - ``make GRADE=fast signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       all 28 steps pass; release 1.2
     - +42.4 (sign-off)
     - 0
     - +10.9 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 27,787
     - 5,008
   * - r27
     - cd5031d
     - ``vaslui_slice_codes``
     - ``signoff run --record``, development build, SIGNOFF PASS; ECO of release 1.3 on release 1.2's layout
     - +43.2 (sign-off)
     - 0
     - +13.1 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,779
     - 3,469
   * - r27
     - 490c65a
     - ``vaslui_codes``
     - ``signoff run --record``, development build, SIGNOFF PASS; ECO of release 1.3 on release 1.2's layout
     - +82.0 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 29,134
     - 5,204
   * - r27
     - cd5031d
     - ``vaslui_slice_fast_codes``
     - ``signoff run --record``, development build, SIGNOFF PASS; ECO of release 1.3 on release 1.2's layout
     - +34.4 (sign-off)
     - 0
     - +11.7 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 25,267
     - 3,481
   * - r27
     - 490c65a
     - ``vaslui_fast_codes``
     - ``signoff run --record``, development build, SIGNOFF PASS; ECO of release 1.3 on release 1.2's layout
     - +42.4 (sign-off)
     - 0
     - +10.9 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 27,787
     - 5,008
   * - r28
     - e28b205
     - ``vaslui_slice``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       46 of 47 steps pass (``codes_top_match`` fails); release 1.3 not named
     - +43.2 (sign-off)
     - 0
     - +13.1 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,779
     - 3,469
   * - r28
     - e28b205
     - ``vaslui``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       46 of 47 steps pass (``codes_top_match`` fails); release 1.3 not named
     - +82.0 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 29,134
     - 5,204
   * - r28
     - e28b205
     - ``vaslui_slice_codes``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       46 of 47 steps pass (``codes_top_match`` fails); release 1.3 not named
     - +43.2 (sign-off)
     - 0
     - +13.1 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,779
     - 3,469
   * - r28
     - e28b205
     - ``vaslui_codes``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       46 of 47 steps pass (``codes_top_match`` fails); release 1.3 not named
     - +82.0 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 29,134
     - 5,204
   * - r29
     - e28b205
     - ``vaslui_slice_fast``
     - ``make GRADE=fast signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       48 of 49 steps pass (``codes_top_match`` fails); release 1.3 not named
     - +34.4 (sign-off)
     - 0
     - +13.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 25,267
     - 3,481
   * - r29
     - e28b205
     - ``vaslui_fast``
     - ``make GRADE=fast signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       48 of 49 steps pass (``codes_top_match`` fails); release 1.3 not named
     - +42.4 (sign-off)
     - 0
     - +10.9 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 27,787
     - 5,008
   * - r29
     - e28b205
     - ``vaslui_slice_fast_codes``
     - ``make GRADE=fast signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       48 of 49 steps pass (``codes_top_match`` fails); release 1.3 not named
     - +34.4 (sign-off)
     - 0
     - +11.7 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 25,267
     - 3,481
   * - r29
     - e28b205
     - ``vaslui_fast_codes``
     - ``make GRADE=fast signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       48 of 49 steps pass (``codes_top_match`` fails); release 1.3 not named
     - +42.4 (sign-off)
     - 0
     - +10.9 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 27,787
     - 5,008
   * - r30
     - f43f2b7
     - ``vaslui_slice``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       47 of 47 steps pass (second start); release 1.3
     - +43.2 (sign-off)
     - 0
     - +13.1 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,779
     - 3,469
   * - r30
     - f43f2b7
     - ``vaslui``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       47 of 47 steps pass (second start); release 1.3
     - +82.0 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 29,134
     - 5,204
   * - r30
     - f43f2b7
     - ``vaslui_slice_codes``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       47 of 47 steps pass (second start); release 1.3
     - +43.2 (sign-off)
     - 0
     - +13.1 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,779
     - 3,469
   * - r30
     - f43f2b7
     - ``vaslui_codes``
     - ``make signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       47 of 47 steps pass (second start); release 1.3
     - +82.0 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 29,134
     - 5,204
   * - r31
     - f43f2b7
     - ``vaslui_slice_fast``
     - ``make GRADE=fast signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       49 of 49 steps pass; release 1.3
     - +34.4 (sign-off)
     - 0
     - +13.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 25,267
     - 3,481
   * - r31
     - f43f2b7
     - ``vaslui_fast``
     - ``make GRADE=fast signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       49 of 49 steps pass; release 1.3
     - +42.4 (sign-off)
     - 0
     - +10.9 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 27,787
     - 5,008
   * - r31
     - f43f2b7
     - ``vaslui_slice_fast_codes``
     - ``make GRADE=fast signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       49 of 49 steps pass; release 1.3
     - +34.4 (sign-off)
     - 0
     - +11.7 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 25,267
     - 3,481
   * - r31
     - f43f2b7
     - ``vaslui_fast_codes``
     - ``make GRADE=fast signoff`` from a clean checkout, release bars, SIGNOFF PASS,
       49 of 49 steps pass; release 1.3
     - +42.4 (sign-off)
     - 0
     - +10.9 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 27,787
     - 5,008
   * - r32
     - 06b612a
     - ``vaslui``
     - routed from the mended spine RTL, hold ECO of 9 spare buffers; not
       signed off
     - +79.8 (flow)
     - 0
     - +11.2 at FF (flow)
     - 0
     - 0 router markers
     - 28,177
     - 5,084
   * - r32
     - 06b612a
     - ``vaslui_fast``
     - routed from the mended spine RTL, hold ECO of 7 spare buffers; not
       signed off
     - +31.4 (flow)
     - 0
     - +11.1 at FF (flow)
     - 0
     - 0 router markers
     - 28,725
     - 5,073
   * - r33
     - cf14171
     - ``vaslui``
     - ``make signoff`` in the development build, ``--record``, SIGNOFF PASS,
       46 of 47 steps pass (``handoff_bad_inputs`` fails, mended by b0756cd); mended spine
     - +86.5 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 28,177
     - 5,084
   * - r33
     - cf14171
     - ``vaslui_slice_codes``
     - ``make signoff`` in the development build, ``--record``, SIGNOFF PASS,
       46 of 47 steps pass (``handoff_bad_inputs`` fails, mended by b0756cd); mended spine
     - +43.2 (sign-off)
     - 0
     - +13.1 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 24,779
     - 3,469
   * - r33
     - cf14171
     - ``vaslui_codes``
     - ``make signoff`` in the development build, ``--record``, SIGNOFF PASS,
       46 of 47 steps pass (``handoff_bad_inputs`` fails, mended by b0756cd); mended spine
     - +86.5 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 28,177
     - 5,084
   * - r34
     - cf14171
     - ``vaslui_fast``
     - ``make GRADE=fast signoff`` in the development build, ``--record``, SIGNOFF PASS,
       49 of 49 steps pass; mended spine
     - +39.9 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 28,725
     - 5,072
   * - r34
     - cf14171
     - ``vaslui_slice_fast_codes``
     - ``make GRADE=fast signoff`` in the development build, ``--record``, SIGNOFF PASS,
       49 of 49 steps pass; mended spine
     - +34.4 (sign-off)
     - 0
     - +11.7 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 25,267
     - 3,481
   * - r34
     - cf14171
     - ``vaslui_fast_codes``
     - ``make GRADE=fast signoff`` in the development build, ``--record``, SIGNOFF PASS,
       49 of 49 steps pass; mended spine
     - +39.9 (sign-off)
     - 0
     - +11.0 at FF (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 28,725
     - 5,072

Records: r02 in ``r02_slice_place.rst``, r03 and r05 in
``r03_top_place.rst``, r06 (mutants) in ``r06_mutants.rst``, r07 in
``r07_slice_route.rst``, r08 in ``r08_top_route.rst``, r09 and r10 in
``r09_signoff.rst``, r11 in ``r11_make_signoff.rst``, r12 in
``r12_clock_trunk.rst``, r13 and r14 in ``r13_r14_outline.rst``, r15 in ``r15_spine.rst``, r16 in
``r16_lanes.rst``, r17 in ``r17_lanes_signoff.rst``, r18 in ``r18_release.rst``, r19 in ``r19_eco.rst``, r20 in
``r20_release.rst``, r21 in ``r21_release.rst`` with ``eco_record.rst``, r22 and its
exploratory runs in ``r22_fast.rst`` with the fast grade's records in ``fast/``, r23 in
``r23_standard.rst``, r24 in ``r24_fast_release.rst``, r25 and r26 in
``r25_r26_release.rst``, r27 in ``r27_codes.rst`` with ``codes_record.rst``
and ``fast/codes_record.rst``, r28 and r29 in ``r28_r29_release.rst``, r30 and r31 in
``r30_r31_release.rst``, r32 in ``r32_spine.rst``, r33 and r34 in
``r33_r34_spine.rst``, and the latest run's
timing, IR and BIST records in ``timing_record.rst``, ``ir_record.rst`` and
``bist_record.rst``.
