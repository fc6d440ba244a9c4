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

The top's sign-off in r17 ran every check but DRC, bench, coverage and
mutants (``--only``, 46 minutes at six threads). Bench, coverage and mutants
depend on the RTL alone, which is unchanged, and CI ran them on it. Every
check that ran passed but goals: the die area goal passed (182,777 um2
against at most 182,800), and the throughput goal failed only because its
figure comes from the bench, which this run left out::

  PASS  slack        63 of 63 items passed, 1893 s
  PASS  clocks       21 of 21 items passed, 2523 s
  PASS  ir           2 of 2 items passed, 2629 s
  PASS  levels       1 of 1 items passed, 0 s
  ERROR goals        1 of 2 items passed, 0 s
        error bench_mpixel_per_s: this run measured no figure bench_mpixel_per_s
  figures: ... power_mw=158.85 ... setup_slack_ns=0.076593 hold_slack_ns=0.008937 ...
  SIGNOFF FAIL vaslui (not signed off): 24 passed; failed: goals; not applicable: record; not run: bench, coverage, mutants, frozen, antenna, drc, rebuilt, faults

Top at sign-off in r17: setup +76.6 ps (r14 +51.3), hold +8.9 ps at FF
(r14 +9.5), IR drop 0.35% at peak, power 158.9 mW. Its figures are recorded
in ``runs/signoff.csv``. The top has no whole sign-off run on this layout,
and DRC, flat timing and the netlist checks did not run on it.

``make slice-handoff top-handoff RUN=r17`` then wrote every view of both
levels, and the model check (``make handoff-check``) failed at both levels:
every data port agreed with the netlist within 0.05 ps, but the clock ports
and the slice's ``bist_fail[4]`` and ``bist_fail[5]`` and the top's
``in_ready`` did not::

  FAIL setup slack of clk: netlist 38.48 ps, model -42.73 ps
  FAIL setup slack of bist_fail[4]: netlist 228.40 ps, model -42.73 ps
  model check: 13 passed, 3 failed
  FAIL setup slack of in_ready: netlist 112.02 ps, model -678.57 ps
  FAIL hold slack of tck: netlist 53.08 ps, model 6083.04 ps
  model check: 12 passed, 4 failed

The failing outputs share the clock port's figure in the model, which
points at the way the check or the model treats arcs from the clock port.
The cause was not found in this run.
