Vaslui-SCL design review
========================

Before design work the plan was read against the requirements by readers
who had no part in it, looking for faults that a concrete case shows. Each
row gives such a case, its severity, the fix made to the plan, and the test
or run that covers it. Rows S1 to S3 come from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With back-to-back frames, a filter load or a new frame's thresholds
       and height land while the previous frame's last rows are still being
       filtered (up to about 5,800 cycles after its last line).
     - serious
     - Thresholds and height are copied per frame and apply from each
       slice's first row of the next frame. A frame ends only once every
       slice has taken its last row, so a frame of one line that waits
       behind the last row of the frame before keeps its own thresholds. A
       filter load holds ``in_ready`` low until every slice is idle.
     - top bench runs ``test=config_change`` and ``test=packets`` (parts
       13 and 14); slice bench run ``test=config``
   * - R2
     - After a long output stall, windows wait in the slice and exceed the
       36-cycle latency; stripe 7's quads also wait for their turn in
       ``out_pack``.
     - serious
     - A window is issued only with an output credit, so each quad has a
       reserved place in its 16-quad FIFO in ``out_pack`` and the latency
       after issue is fixed (S1).
     - RTL latency assertions, top bench run ``test=stalls``, the latency
       script
   * - R3
     - A synchronous reset does not reach flops behind a closed clock gate,
       so a BIST mode flop can stay set after reset.
     - serious
     - Every clock-gate enable is ORed with reset; the latch cycle counts in
       the minimum reset length.
     - four-state reset simulation; top bench run ``test=reset_mid``
   * - R4
     - BIST started in mid-frame lets slices read macros that March C- is
       writing, or sends quads made from March patterns.
     - serious
     - On start, ``in_ready`` falls and no window is issued; the March runs
       once the slices and ``out_pack`` are drained and flushed; the frame
       is abandoned and pixel pairs are discarded until the next frame
       start.
     - top bench run ``test=bist_mid``; slice bench run ``test=bist``
   * - R5
     - The macros' Liberty charges each SRAM a clock every cycle, so about
       40 mW of SRAM power per slice would be judged against an 8.75 mW
       rule.
     - serious
     - Every SRAM clock pin is gated by its access enable; the power report
       is checked macro by macro against the rule.
     - sign-off power report against the specification's SRAM rule
   * - R6
     - Rows that wait for a full line at stripe 7 and start with one read
       every four cycles give at most 8414 Mpixel/s.
     - serious
     - A row is sent once its newest line has begun to enter stripe 7, reads
       chase the writes column by column, rows start with five
       back-to-back reads, and the next row waits in a pending register.
     - top bench run ``test=workload`` (FIGURE mpixel_per_s, locked goal
       8450)
   * - R7
     - A masked write and a read of the same line-buffer word meet in one
       cycle, and the macro does not define the result.
     - minor
     - ``lb_write`` holds the write one cycle; the regfile model gives X on
       such a collision.
     - top bench run ``test=workload`` with the X-producing model
   * - R8
     - Stripe 0's first pair and stripe 7's last pair need four columns in
       one cycle.
     - minor
     - Four-column writes at the image edges, one column a bank.
     - top bench run ``test=edges``; slice bench runs ``test=edge0`` and
       ``test=edge7``
   * - R9
     - A beat is accepted on the edge at which reset asserts.
     - minor
     - ``in_ready`` and ``out_valid`` are flops cleared by the block's
       synchronized reset, on the same edge as the logic behind them (S3).
     - top bench run ``test=reset_mid``
   * - R10
     - ``rst_n`` during a TAP status read reports done without fail.
     - minor
     - Done and fail are cleared only by the next start or ``trst_n``.
     - top bench run ``test=reset_cdc``
   * - R11
     - The core was sized from synthesized area, which would put the routed
       slice near 57% utilization.
     - minor
     - The first floorplan is sized from the expected placed area; the
       outline is reset from measured area at RTL freeze.
     - the project's utilization check on the routed slice
   * - R12
     - The cell limits are twice the estimates.
     - none
     - Not changed: synthesis settings alone move the count by half; the
       size is steered by ``TAPS`` and reported against the estimates.
     - cell counts in the run table
   * - S1
     - With credits taken only at the FIFO, a 200-cycle output stall leaves
       nine windows inside the slice for the rest of the stall, well over
       36 cycles; a 5-quad FIFO with credits taken at issue halves the rate.
     - serious
     - Credits are taken at issue and the FIFO holds the whole loop from
       issue to credit return: 16 quads a slice.
     - top bench run ``test=stalls`` with the RTL latency assertions
   * - S2
     - BIST started after an odd number of windows of a row leaves one quad
       in each FIFO, so ``out_pack`` never empties and BIST never runs; a
       pixel pair held behind a read never issued has the same effect.
     - serious
     - On start, in-flight windows leave and an offered beat completes;
       then remaining quads and held pixel pairs are discarded and the
       pointer and credits are reset before the March.
     - top bench run ``test=bist_mid``
   * - S3
     - Gating ``in_ready`` and ``out_valid`` with a reset that asserts
       asynchronously changes them between clock edges, so the neighbours
       can see a beat as accepted that the block refused.
     - serious
     - ``rst_n`` is synchronized on both edges; ``in_ready`` and
       ``out_valid`` are plain flops cleared by the synchronized reset.
     - top bench run ``test=reset_mid``; the crossing check on ``rst_n``

Speed grade at 1.2 GHz
----------------------

The plan's budget review of the fast grade found the faults in rows G1 to
G6, each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - ``in_ready`` is an output of the front end, so it keeps the ``in_``
       ports' 333 ps inside the top at 833 ps, not the ``out_`` ports'
       423 ps; clock skew between its register and the ``in_valid``
       registers could trade one against the other.
     - serious
     - The constraints give ``in_ready`` the ``in_`` budget, and the port
       registers must stay within 5% of the period (41.7 ps) of their mean
       clock arrival.
     - sign-off's slack and clocks checks of ``vaslui_fast`` and the
       grade's flat timing
   * - G2
     - The product needs 9.6 Gpixel/s peak and at least 9565 Mpixel/s
       sustained, and the input line's 1,926 cycles a row cap the steady
       rate of any build at 9574 Mpixel/s, so only 9 Mpixel/s lie between
       the goal and the cap.
     - serious
     - No change to the row schedule; the goal is the standard grade's
       share of row gaps at 833 ps.
     - the top bench's ``test=workload`` FIGURE line against the locked
       goal of 9565
   * - G3
     - An SLVT launch flop takes about 10 ps off every hold path that it
       starts at FF, where ``u_grad_tensor``'s shortest paths sit at +13 ps
       in release 1.1.
     - serious
     - Flops stay RVT in the threshold plan, and hold is repaired to the
       margin after every timing repair of the flow.
     - sign-off's hold at FF of ``vaslui_slice_fast`` in every mode, and
       the grade's ECO record
   * - G4
     - Threshold swaps keep the area, but upsizing and hold buffers share
       only about 133 um2 between release 1.1's 52.22% and 53% slice
       utilization.
     - minor
     - Synthesis at the fast period maps to all three thresholds, which
       keeps its sizing near the standard grade's.
     - the project's utilization figure of the fast slice
   * - G5
     - The constraints wrote the period as numbers (943 ps in the clock, the
       reset bounds and the crossing bounds, 377 ps in the top's scan port
       budget), so a second grade could keep a stale delay.
     - serious
     - Each grade's period is set once in the constraints' grade table, and
       every delay that follows from it is derived there.
     - sign-off's sdc check of both grades
   * - G6
     - An RTL change re-places the standard grade's base, so its change
       files would no longer match their layout.
     - minor
     - An RTL change is taken by both grades, and the standard grade's
       change files are written again and both grades signed off again.
       None was needed: the fast grade closed on thresholds and the order
       of its repair steps (run r22).
     - the clean release runs of both grades, r25 and r26 at commit
       cb393dd: the standard grade's layouts equal release 1.1's, byte for
       byte, and every step of both runs passed

Reserved output codes (release 1.3)
-----------------------------------

The review of the reserved-codes change, an ECO on release 1.2's layouts
(specification, Reserved output codes and Reserved-codes ECO), found the
faults in rows E1 to E3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Were the clamp written into the RTL in place, make would no longer
       rebuild release 1.2's databases, and an ECO made on them could not
       be checked against its base or rebuilt from the repository.
     - serious
     - In release 1.3 the released RTL, model, cases, testbenches and
       scripts stay in the tree, and the change is one patch that make
       applies to a copy. The ECO levels start from the released levels,
       which are checked against release 1.2's digests (``make
       release-match``).
     - the clean release runs of both grades: base layouts byte-equal to
       release 1.2's and SIGNOFF PASS at all eight levels (runs r28 and
       r29 at e28b205 found the base layouts equal and gave SIGNOFF PASS at
       all eight levels, but failed the ECO tops' netlist match on a copy
       that the clean build did not make, fixed by 80e9cb0; runs r30 and
       r31 at f43f2b7 passed every step)
   * - E2
     - The released cases reach ``out_pix`` values of 0 and 1023 but none
       at the new bounds, so a clamp to 3 to 1020, or one bound off by one,
       would pass every bench run.
     - serious
     - The patched cases hold ``out_pix`` values of 3, 4, 1019 and 1020 at
       the slice and at the top, the case generator stops when one is
       missing, and the patched cases fail on the released RTL.
     - CI's bench of all eight levels, and the recorded failing run of the
       patched cases on the released RTL (``make codes-unpatched``)
   * - E3
     - With the new clamp after it, a mutant of ``out_pix``'s own bounds
       (1023 to 1022, 0 to 1, 2 or 3) changes no port, so it survives every
       bench run and reads as a missing test.
     - minor
     - Each such mutant is proved equal to the patched RTL at the slice's
       ports and listed with that reason.
     - the mutants check of the ECO levels and the proofs' record
       (``make codes-mutant-proofs``)
