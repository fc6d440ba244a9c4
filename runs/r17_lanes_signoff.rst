r17: sign-off of the slice with its lane channels, and the top rebuilt
=====================================================================

r17 is the layout of both levels from the working tree of commit d4fcce3:
the slice of r16 (lane mux and filter RAM clock gates in the lane channels),
the slice's views written without case analysis on ``scan_en``, and the top
laid out again on those views. It was run in a checkout seeded with the
build folders of r14 and r16, whose stages the Makefile's content stamps
kept or redid. It is not a clean ``make signoff``.

The slice's whole sign-off run gave SIGNOFF PASS, with the die area goal in
(17,296.3 um2 against at most 17,300). Its figures are recorded in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Slice figure (sign-off)
     - r14
     - r17
   * - setup slack, SS
     - +46.3 ps
     - +42.4 ps
   * - hold slack, FF
     - +11.1 ps
     - +5.5 ps
   * - clock latency / skew
     - 156.7 / 22.2 ps
     - 165.2 / 14.9 ps
   * - port register spread
     - 17.3 ps
     - 10.0 ps
   * - wire length
     - 157,170 um
     - 150,122 um
   * - placed cells / cell area
     - 24,116 / 3,424.3 um2
     - 24,219 / 3,420.7 um2
   * - static IR drop at peak
     - 0.19%
     - 0.30%
   * - power
     - 18.94 mW
     - 18.97 mW

Hold at FF inside the slice fell to 5.5 ps. Flat timing read hold inside a
block 4 to 6 ps worse than the block alone in earlier runs, so the top's
flat timing may find none left. Flat timing was not run in r17.

The top was first laid out with the spine guide of r15, a box for
``in_stage`` at the west pins. The placer kept every other cell out of the
box, which pushed the clock mux 20 um south of the ``clk`` pin::

  r14  u_clk_rst.u_clk_mux.u_mux AO22x2_ASAP7_75t_L PLACED ( 648 150120 )
  r17  u_clk_rst.u_clk_mux.u_mux AO22x2_ASAP7_75t_L PLACED ( 1080 130140 )
  cts_ss_budgets.txt: trunk_ps 331.2 limit 300 MISSED

That run was stopped after the tree and the guide was dropped. Without it
the top routed with no router violation:

.. list-table::
   :header-rows: 1

   * - Top figure (flow, final)
     - r14
     - r17
   * - setup WNS, SS
     - +53.2 ps
     - +76.3 ps
   * - hold WNS, FF
     - +10.3 ps
     - +9.1 ps
   * - trunk to the slice pins
     - 261.2 ps
     - 260.0 ps
   * - insertion, flat estimate
     - 431.5 ps
     - 439.6 ps
   * - cell area
     - 5,038.3 um2
     - 5,138.2 um2

The top's sign-off in r17 ran without DRC, bench, coverage and mutants
(those three depend on the RTL alone, which is unchanged, and CI ran them
on this RTL). Its result is below where it ended in time; the top has no
whole sign-off run on this layout.
