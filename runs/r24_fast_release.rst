r24: the 1.2 GHz grade from a clean checkout
============================================

r24 is ``SIGNOFF_RELEASE=1 SIGNOFF_THREADS=9 SIGNOFF_RUN=r24 make GRADE=fast
signoff`` in a fresh clone of commit a25ae9d, with an empty build folder and
an empty ``HOME``. That commit holds the fast top's sign-off record from run
r22. The run built both fast levels from RTL to GDS, wrote their hand-off,
signed off each level against the release bars and ran the project's own
checks. It took 130 minutes, 83 of them in the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``slice_layout``, ``slice_handoff``
     - pass
     - 209, 62
   * - ``slice_signoff``
     - SIGNOFF PASS, 31 checks passed; not applicable: antenna, levels,
       faults
     - 817
   * - ``top_layout``, ``top_handoff``
     - pass
     - 382, 81
   * - ``top_signoff``
     - SIGNOFF PASS, 32 checks passed; not applicable: antenna, faults
     - 4,988
   * - ``handoff_check``, ``handoff_bad_inputs``, ``lef_match``,
       ``lef_match_bad_inputs``
     - pass
     - 18, 20, 6, 7
   * - ``slice_base_slack``, ``top_base_slack``, ``eco_bad_inputs``
     - pass
     - 122, 625, 19
   * - ``flat_timing``, ``netlist_checks``, ``netlist_bad_inputs``,
       ``flat_bad_inputs``
     - pass
     - 119, 30, 55, 81
   * - ``latency``, ``level_metrics``, ``metrics_bad_inputs``,
       ``sram_power``, ``ir_maps``
     - pass
     - 14, 8, 15, 2, 8
   * - ``bist_odd``, ``bist_odd_bad_inputs``
     - pass
     - 11, 14
   * - ``records``, ``records_bad_inputs``
     - fail
     - 16, 27
   * - ``eco_record``, ``eco_record_bad_inputs``
     - pass
     - 7, 8

Both fast levels' routed bases, final DEFs and GDS are equal, byte for
byte, to r22's, and sign-off's record check found every figure that r22
recorded, so r24 signs off r22's layouts against the release bars.

The records step failed as it did in r22, on the tie at the fast slice's
worst VSS drop:

::

   record_tables.py: build/fast/records/ir_maps.log: the map of vaslui_slice VSS
   (1.426 mV at 86.778, 60.48) is not the drop of
   build/signoff/vaslui_slice_fast/report.json (1.43 mV at 86.724, 60.48)

Its faulty inputs then failed in four of their cases, because the sound
input already stops there. Commit 24ef3f9 makes the map name the working
cell of such a tie, which a25ae9d does not yet hold. r24 is therefore not
the release run of 1.2: that run must be repeated at a commit that holds
the fix, together with the standard grade's.
