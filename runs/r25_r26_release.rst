r25 and r26: the release runs of 1.2
====================================

r25 and r26 are the clean release runs of both speed grades from one
commit, cb393dd. Each ran in a fresh clone of that commit, with an empty
build folder and an empty ``HOME``, side by side on 7 threads each:

- r25: ``SIGNOFF_RELEASE=1 SIGNOFF_THREADS=7 SIGNOFF_RUN=r25 make signoff``
  (the 943 ps grade, ``vaslui_slice`` and ``vaslui``);
- r26: ``SIGNOFF_RELEASE=1 SIGNOFF_THREADS=7 SIGNOFF_RUN=r26 make GRADE=fast
  signoff`` (the 833 ps grade, ``vaslui_slice_fast`` and ``vaslui_fast``).

cb393dd holds commit 24ef3f9, which makes the IR maps name the working cell
where a fill cell ties with it at the worst drop, the fault that failed the
records step of r22 and r24. Both runs gave SIGNOFF PASS at both of their
levels against the release bars, and every step of the project's own checks
passed: all 26 steps of r25 in 140 minutes, and all 28 of r26 in 142
minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - r25 (943 ps)
     - Time (s)
     - r26 (833 ps)
     - Time (s)
   * - ``slice_layout``, ``slice_handoff``
     - pass
     - 151, 69
     - pass
     - 176, 73
   * - ``slice_signoff``
     - SIGNOFF PASS ``vaslui_slice``, 31 checks passed; not applicable:
       antenna, levels, faults
     - 841
     - SIGNOFF PASS ``vaslui_slice_fast``, 31 checks passed; not
       applicable: antenna, levels, faults
     - 843
   * - ``top_layout``, ``top_handoff``
     - pass
     - 261, 92
     - pass
     - 311, 106
   * - ``top_signoff``
     - SIGNOFF PASS ``vaslui``, 32 checks passed; not applicable: antenna,
       faults
     - 5,753
     - SIGNOFF PASS ``vaslui_fast``, 32 checks passed; not applicable:
       antenna, faults
     - 5,722
   * - ``handoff_check``, ``handoff_bad_inputs``
     - pass
     - 12, 15
     - pass
     - 13, 16
   * - ``lef_match``, ``lef_match_bad_inputs``
     - not a step of the standard grade
     -
     - pass
     - 4, 6
   * - ``slice_base_slack``, ``top_base_slack``, ``eco_bad_inputs``
     - pass
     - 167, 580, 13
     - pass
     - 182, 602, 16
   * - ``flat_timing``, ``netlist_checks``, ``netlist_bad_inputs``,
       ``flat_bad_inputs``
     - pass
     - 99, 31, 66, 94
     - pass
     - 103, 34, 66, 87
   * - ``latency``, ``level_metrics``, ``metrics_bad_inputs``
     - pass
     - 15, 9, 18
     - pass
     - 14, 8, 16
   * - ``sram_power``, ``ir_maps``
     - pass
     - 2, 11
     - pass
     - 2, 11
   * - ``bist_odd``, ``bist_odd_bad_inputs``
     - pass
     - 11, 14
     - pass
     - 9, 14
   * - ``records``, ``records_bad_inputs``
     - pass
     - 18, 34
     - pass
     - 17, 35
   * - ``eco_record``, ``eco_record_bad_inputs``
     - pass
     - 8, 9
     - pass
     - 8, 9

What the runs built
-------------------

Each level's routed base (``base.def``), final DEF and GDS are equal, byte
for byte, to those of the development builds: r25's to r21's (release 1.1)
and r26's to r22's. Sign-off's record check found every recorded figure
again at all four levels. The figures are therefore those already in the
README: for the 943 ps grade, slice setup +43.2 ps at SS and hold +13.1 ps
at FF, top +82.0 ps and +11.0 ps, power 18.86 and 157.9 mW; for the 833 ps
grade, slice +34.4 ps and +13.0 ps, top +42.4 ps and +10.9 ps, power 21.85
and 182.76 mW, and 9579.6 Mpixel/s from the top bench's workload.

The timing, IR, BIST and ECO records that the runs wrote
(``runs/timing_record.rst``, ``ir_record.rst``, ``bist_record.rst``,
``eco_record.rst`` and the same four under ``runs/fast/``) equal the
committed ones (r23's and r22's) in every line but the run's name and
commit, and are committed as the records of r25 and r26. The IR maps that
the ``ir_maps`` step drew equal the committed pictures in ``doc/images``
and ``doc/images/fast`` byte for byte. The sign-off excerpts in
``signoff/reports`` are those of r25 and r26.

What the runs did not cover
---------------------------

- The top's DRC ran on a sample: 379 of the die's 1,891 windows at each
  grade. 384,641 markers (r25) and 383,400 markers (r26) lie in 16 rules
  that stock blocks break too and are not judged.
- Power, IR drop and the timing through the SRAMs rest on the macros'
  typical-only Liberty.
- The runs repeat earlier layouts; they are no new physical attempt.
