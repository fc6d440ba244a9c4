r28 and r29: the release runs of 1.3
====================================

r28 and r29 are the clean release runs of both speed grades from one
commit, e28b205. Each ran in a fresh clone of that commit, with an empty
build folder and an empty ``HOME``, side by side on 7 threads each:

- r28: ``SIGNOFF_RELEASE=1 SIGNOFF_THREADS=7 SIGNOFF_RUN=r28 make signoff``
  (the 943 ps grade: ``vaslui_slice``, ``vaslui``, ``vaslui_slice_codes``
  and ``vaslui_codes``);
- r29: ``SIGNOFF_RELEASE=1 SIGNOFF_THREADS=7 SIGNOFF_RUN=r29 make GRADE=fast
  signoff`` (the 833 ps grade: ``vaslui_slice_fast``, ``vaslui_fast``,
  ``vaslui_slice_fast_codes`` and ``vaslui_fast_codes``).

These are the first whole ``make signoff`` runs with the steps of the
reserved-codes ECO: each built its grade's released levels from the
sources, signed them off, checked them against release 1.2's digests, and
then built the ECO levels on them, signed those off and ran the ECO's own
checks.

Sign-off
--------

All eight levels gave SIGNOFF PASS against the release bars. The record
check found every recorded figure again: release 1.2's at the four released
levels, and r27's at the four ECO levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Time (s)
   * - r28
     - ``vaslui_slice``
     - SIGNOFF PASS, 30 checks passed; not applicable: lock (below),
       antenna, levels, faults
     - 1,069
   * - r28
     - ``vaslui``
     - SIGNOFF PASS, 31 checks passed; not applicable: lock (below),
       antenna, faults
     - 7,225
   * - r28
     - ``vaslui_slice_codes``
     - SIGNOFF PASS, 31 checks passed; not applicable: antenna, levels,
       faults
     - 900
   * - r28
     - ``vaslui_codes``
     - SIGNOFF PASS, 31 checks passed; not applicable: antenna, rebuilt,
       faults
     - 6,561
   * - r29
     - ``vaslui_slice_fast``
     - SIGNOFF PASS, 30 checks passed; not applicable: lock (below),
       antenna, levels, faults
     - 1,047
   * - r29
     - ``vaslui_fast``
     - SIGNOFF PASS, 31 checks passed; not applicable: lock (below),
       antenna, faults
     - 7,231
   * - r29
     - ``vaslui_slice_fast_codes``
     - SIGNOFF PASS, 31 checks passed; not applicable: antenna, levels,
       faults
     - 926
   * - r29
     - ``vaslui_fast_codes``
     - SIGNOFF PASS, 31 checks passed; not applicable: antenna, rebuilt,
       faults
     - 6,609

The ECO levels' frozen checks passed (7 of 7 items at the slices, against
the released DEF; 3 of 3 at the tops, against the released netlist), and
so did their goals (5 of 5 at each: their base level's goals, and no cell
added, removed or resized, nor at the slices moved).


The lock check
--------------

The clones stood in a folder with no lock beside them when the runs began,
so the released levels' sign-off found nothing to compare: their lock check
reads ``N/A: there is no lock, so nothing was compared``. Once that was
seen, during the runs and before the ECO levels' sign-off, the lock was made visible to the clones'
folder, so the four ECO levels' runs compared it (``PASS lock``), and
``signoff run signoff/NAME.toml --only lock`` in each clone, at the same
commit, gave ``PASS lock 3 of 3 items`` for all four released levels
(``SIGNOFF PARTIAL``, since such a run makes no other check; ``--only`` is
refused with ``--release``). ``signoff lock`` in the repository at e28b205
passed as well. The released levels' whole runs therefore did not compare
the lock themselves; r25 and r26 did, at cb393dd, and no locked limit or
configuration of a released level changed between cb393dd and e28b205.

The project's own checks
------------------------

r28 passed 46 of its 47 steps in 324 minutes and r29 48 of its 49 in
327 minutes; both failed ``codes_top_match`` alone. That step compares the
ECO top's DEF and netlist with release 1.2's digests. Its DEF matched, but
no step of a clean ``make signoff`` had copied the released top's netlist
into the ECO top's folder (``FAIL top match: no build/codes/vaslui/final.v``);
the development build of r27 already held that copy. Commit 80e9cb0 makes
``make codes-layout`` copy the netlist and parasitics with the DEF. In
each run's own build folder, after the run, ``make codes-layout`` at
80e9cb0 made only those two copies, and ``tests/release/top_match.sh``
then passed at both grades: the ECO tops' DEF and netlist equal release
1.2's. That is a check of the fix on these builds, not a clean release
run of 80e9cb0.

The table lists every step as the runs printed it.

.. list-table::
   :header-rows: 1

   * - Step
     - r28 (943 ps)
     - Time (s)
     - r29 (833 ps)
     - Time (s)
   * - ``slice_layout``
     - pass
     - 193
     - pass
     - 226
   * - ``slice_handoff``
     - pass
     - 74
     - pass
     - 73
   * - ``slice_signoff``
     - pass
     - 1,069
     - pass
     - 1,047
   * - ``top_layout``
     - pass
     - 330
     - pass
     - 376
   * - ``top_handoff``
     - pass
     - 91
     - pass
     - 96
   * - ``top_signoff``
     - pass
     - 7,225
     - pass
     - 7,231
   * - ``handoff_check``
     - pass
     - 19
     - pass
     - 20
   * - ``handoff_bad_inputs``
     - pass
     - 23
     - pass
     - 24
   * - ``slice_base_slack``
     - pass
     - 212
     - pass
     - 215
   * - ``top_base_slack``
     - pass
     - 631
     - pass
     - 632
   * - ``eco_bad_inputs``
     - pass
     - 52
     - pass
     - 60
   * - ``flat_timing``
     - pass
     - 106
     - pass
     - 99
   * - ``netlist_checks``
     - pass
     - 34
     - pass
     - 35
   * - ``netlist_bad_inputs``
     - pass
     - 67
     - pass
     - 77
   * - ``flat_bad_inputs``
     - pass
     - 100
     - pass
     - 109
   * - ``latency``
     - pass
     - 19
     - pass
     - 15
   * - ``level_metrics``
     - pass
     - 13
     - pass
     - 10
   * - ``metrics_bad_inputs``
     - pass
     - 25
     - pass
     - 18
   * - ``sram_power``
     - pass
     - 1
     - pass
     - 2
   * - ``ir_maps``
     - pass
     - 15
     - pass
     - 16
   * - ``bist_odd``
     - pass
     - 15
     - pass
     - 15
   * - ``bist_odd_bad_inputs``
     - pass
     - 20
     - pass
     - 18
   * - ``release_match``
     - pass
     - 4
     - pass
     - 5
   * - ``release_match_bad_input``
     - pass
     - 10
     - pass
     - 11
   * - ``codes_layout``
     - pass
     - 177
     - pass
     - 261
   * - ``codes_slice_handoff``
     - pass
     - 72
     - pass
     - 84
   * - ``codes_slice_signoff``
     - pass
     - 900
     - pass
     - 926
   * - ``codes_top_handoff``
     - pass
     - 108
     - pass
     - 119
   * - ``codes_top_match``
     - fail
     - 1
     - fail
     - 1
   * - ``codes_top_signoff``
     - pass
     - 6,561
     - pass
     - 6,609
   * - ``codes_handoff_check``
     - pass
     - 23
     - pass
     - 26
   * - ``codes_lef_match``
     - pass
     - 9
     - pass
     - 9
   * - ``codes_src_bad_inputs``
     - pass
     - 9
     - pass
     - 10
   * - ``codes_unpatched``
     - pass
     - 75
     - pass
     - 35
   * - ``codes_unpatched_bad_input``
     - pass
     - 67
     - pass
     - 34
   * - ``codes_mutant_proofs``
     - pass
     - 618
     - pass
     - 622
   * - ``codes_mutant_proofs_bad_input``
     - pass
     - 77
     - pass
     - 66
   * - ``codes_flat_timing``
     - pass
     - 137
     - pass
     - 129
   * - ``codes_netlist_checks``
     - pass
     - 41
     - pass
     - 49
   * - ``codes_latency``
     - pass
     - 26
     - pass
     - 29
   * - ``codes_metrics``
     - pass
     - 13
     - pass
     - 13
   * - ``records``
     - pass
     - 25
     - pass
     - 33
   * - ``records_bad_inputs``
     - pass
     - 47
     - pass
     - 58
   * - ``eco_record``
     - pass
     - 13
     - pass
     - 15
   * - ``eco_record_bad_inputs``
     - pass
     - 15
     - pass
     - 16
   * - ``codes_record``
     - pass
     - 32
     - pass
     - 36
   * - ``codes_record_bad_inputs``
     - pass
     - 15
     - pass
     - 16
   * - ``lef_match``
     - not a step of the standard grade
     -
     - pass
     - 7
   * - ``lef_match_bad_inputs``
     - not a step of the standard grade
     -
     - pass
     - 10


What the runs built
-------------------

The released levels' synthesis netlists, bases, final DEFs, final
netlists and GDS equal release 1.2's digests at both grades
(``release_match``). The ECO slices' change, reroute and figures equal
r27's: sign-off's record check found r27's recorded figures again, and
the ECO records that the runs wrote (``codes_record.rst`` and
``fast/codes_record.rst``) equal r27's in every line but the run's name and
commit, route tables included. The timing, IR, BIST and ECO records of the
released levels equal r25's and r26's in the same way, and the IR maps
equal the committed pictures byte for byte. The committed records stay
those of r25, r26 and r27.

Release 1.3 is not named by these runs, since one step of each failed.


What the runs did not cover
---------------------------

- The tops' DRC ran on a sample: 379 of the die's 1,891 windows at each
  top. 384,641 (``vaslui``), 384,652 (``vaslui_codes``), 383,400
  (``vaslui_fast``) and 383,416 (``vaslui_fast_codes``) markers lie in 16
  rules that stock blocks break too and are not judged.
- Power, IR drop and the timing through the SRAMs rest on the macros'
  typical-only Liberty.
- The released levels' own runs did not compare the lock (above).
- The runs repeat earlier layouts and changes; they are no new physical
  attempt.
