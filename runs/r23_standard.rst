r23: the 943 ps grade under the grade table
===========================================

r23 is ``SIGNOFF_RELEASE=1 SIGNOFF_THREADS=6 SIGNOFF_RUN=r23 make signoff``
in a fresh clone of commit 26419b5, with an empty build folder and an empty
``HOME``. That commit holds the grade table of the constraints, the SDCs that
derive their delays from it, the grade-aware Makefile and checks, and the
fast grade's settings, change files and views. The run asks whether the
standard grade is still the layout that release 1.1 signed off, and still
passes against the release bars.

All 26 steps passed in 179 minutes, 120 of them in the top's sign-off, which
ran beside run r22 on 6 threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``slice_layout``, ``slice_handoff``
     - pass
     - 280, 156
   * - ``slice_signoff``
     - SIGNOFF PASS, 31 checks passed; not applicable: antenna, levels,
       faults
     - 1,057
   * - ``top_layout``, ``top_handoff``
     - pass
     - 323, 114
   * - ``top_signoff``
     - SIGNOFF PASS, 32 checks passed; not applicable: antenna, faults
     - 7,197
   * - ``handoff_check``, ``handoff_bad_inputs``
     - pass
     - 13, 17
   * - ``slice_base_slack``, ``top_base_slack``, ``eco_bad_inputs``
     - pass
     - 237, 802, 18
   * - ``flat_timing``, ``netlist_checks``, ``netlist_bad_inputs``,
       ``flat_bad_inputs``
     - pass
     - 157, 48, 78, 98
   * - ``latency``, ``level_metrics``, ``metrics_bad_inputs``
     - pass
     - 16, 9, 18
   * - ``sram_power``, ``ir_maps``
     - pass
     - 2, 9
   * - ``bist_odd``, ``bist_odd_bad_inputs``
     - pass
     - 11, 15
   * - ``records``, ``records_bad_inputs``, ``eco_record``,
       ``eco_record_bad_inputs``
     - pass
     - 18, 38, 9, 12

Both levels' routed bases, final DEFs and GDS are equal, byte for byte, to
those of r21, so the grade table and the new flow settings left the standard
grade's layout as released. Sign-off's record check found every recorded
figure of ``runs/signoff.csv`` again, and the timing, IR, BIST and ECO
records came out as r21's but for the run's name and commit. They are
committed as the standard grade's records, and the IR maps were equal to the
committed ones. The top's DRC ran on 379 of the die's 1,891 windows, with
384,641 markers in 16 rules that stock blocks break too and are not judged,
as in r21.

The commits after 26419b5 changed the level metrics' printout (LVT shares),
the picture targets, the IR maps' choice of the worst pin on a tie, the
records generator's IR findings and the documents. r23 did not run those
changes. The release run of 1.2 must therefore be run again at the commit
that is named.
