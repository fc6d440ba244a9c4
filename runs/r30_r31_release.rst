r30 and r31: the release runs of 1.3
====================================

r30 and r31 are the clean release runs of both speed grades from commit
f43f2b7, which holds 80e9cb0's fix of the ECO top's netlist copy. Each ran
in a fresh clone of that commit under ``/var/cache``, with an empty build
folder and an empty ``HOME``, side by side on 7 threads each:

- r30: ``SIGNOFF_RELEASE=1 SIGNOFF_THREADS=7 SIGNOFF_RUN=r30 make signoff``
  (``vaslui_slice``, ``vaslui``, ``vaslui_slice_codes`` and
  ``vaslui_codes``);
- r31: ``SIGNOFF_RELEASE=1 SIGNOFF_THREADS=7 SIGNOFF_RUN=r31 make GRADE=fast
  signoff`` (``vaslui_slice_fast``, ``vaslui_fast``,
  ``vaslui_slice_fast_codes`` and ``vaslui_fast_codes``).

The lock was reachable from the clones' folder from the start, so every
level's run compared it.

r30 was started twice
---------------------

Development work ran beside the two runs and took the machine's memory
(47 GB, no swap). 550 s into r30's top sign-off the kernel's out-of-memory
killer ended that run's sign-off process::

   scripts/signoff.sh: line 37: 12818 Killed   signoff run "signoff/$name.toml" ...
   Out of memory: Killed process 12818 (python3) total-vm:14143604kB, anon-rss:9437432kB

so its ``top_signoff`` step failed. The run was stopped during the next
step and the same command was started again in the same clone, with the
same ``HOME``, 45 minutes after the first start. make found every layout
target up to date, the slice's sign-off was not repeated (``inputs
unchanged since the last whole run of vaslui_slice``, which had passed),
and every later step ran from the top's sign-off on. The steps of the two
invocations are listed below; the second is the one whose results count,
with the slice's sign-off taken from the first. After that the development
work kept its memory low until both runs had ended. r31 ran once.

Sign-off
--------

All eight levels gave SIGNOFF PASS against the release bars, and each
compared the lock (``PASS lock``). The record check found every recorded
figure again: release 1.2's at the four released levels, and r27's at the
four ECO levels. The ECO levels' frozen checks passed (7 of 7 items at the
slices, against the released DEF; 3 of 3 at the tops, against the released
netlist), and so did their goals.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Time (s)
   * - r30
     - ``vaslui_slice``
     - SIGNOFF PASS, 31 checks passed; not applicable: antenna, levels,
       faults (first start)
     - 934
   * - r30
     - ``vaslui``
     - SIGNOFF PASS, 32 checks passed; not applicable: antenna, faults
     - 6,146
   * - r30
     - ``vaslui_slice_codes``
     - SIGNOFF PASS, 31 checks passed; not applicable: antenna, levels,
       faults
     - 695
   * - r30
     - ``vaslui_codes``
     - SIGNOFF PASS, 31 checks passed; not applicable: antenna, rebuilt,
       faults
     - 5,325
   * - r31
     - ``vaslui_slice_fast``
     - SIGNOFF PASS, 31 checks passed; not applicable: antenna, levels,
       faults
     - 927
   * - r31
     - ``vaslui_fast``
     - SIGNOFF PASS, 32 checks passed; not applicable: antenna, faults
     - 6,562
   * - r31
     - ``vaslui_slice_fast_codes``
     - SIGNOFF PASS, 31 checks passed; not applicable: antenna, levels,
       faults
     - 715
   * - r31
     - ``vaslui_fast_codes``
     - SIGNOFF PASS, 31 checks passed; not applicable: antenna, rebuilt,
       faults
     - 5,214

The project's own checks
------------------------

r30's second start passed all 47 of its steps in 246 minutes, and r31
all 49 of its steps in 286 minutes. ``codes_top_match``, which failed in
r28 and r29, passed at both grades: the ECO tops' DEF and netlist equal
release 1.2's digests. The table lists every step as the runs printed
them. The first start of r30 ran nine steps in 42 minutes; its
``top_signoff`` line is the one that the out-of-memory killer ended.

.. list-table::
   :header-rows: 1

   * - Step
     - r30, first start
     - Time (s)
     - r30, second start
     - Time (s)
     - r31 (833 ps)
     - Time (s)
   * - ``slice_layout``
     - pass
     - 184
     - pass
     - 10
     - pass
     - 185
   * - ``slice_handoff``
     - pass
     - 64
     - pass
     - 9
     - pass
     - 61
   * - ``slice_signoff``
     - pass
     - 934
     - pass
     - 0
     - pass
     - 927
   * - ``top_layout``
     - pass
     - 289
     - pass
     - 11
     - pass
     - 360
   * - ``top_handoff``
     - pass
     - 117
     - pass
     - 12
     - pass
     - 138
   * - ``top_signoff``
     - fail
     - 550
     - pass
     - 6,146
     - pass
     - 6,562
   * - ``handoff_check``
     - pass
     - 34
     - pass
     - 15
     - pass
     - 21
   * - ``handoff_bad_inputs``
     - pass
     - 36
     - pass
     - 19
     - pass
     - 18
   * - ``slice_base_slack``
     - pass
     - 299
     - pass
     - 213
     - pass
     - 247
   * - ``top_base_slack``
     -
     -
     - pass
     - 707
     - pass
     - 835
   * - ``eco_bad_inputs``
     -
     -
     - pass
     - 40
     - pass
     - 77
   * - ``flat_timing``
     -
     -
     - pass
     - 112
     - pass
     - 132
   * - ``netlist_checks``
     -
     -
     - pass
     - 40
     - pass
     - 40
   * - ``netlist_bad_inputs``
     -
     -
     - pass
     - 69
     - pass
     - 97
   * - ``flat_bad_inputs``
     -
     -
     - pass
     - 86
     - pass
     - 108
   * - ``latency``
     -
     -
     - pass
     - 16
     - pass
     - 14
   * - ``level_metrics``
     -
     -
     - pass
     - 12
     - pass
     - 12
   * - ``metrics_bad_inputs``
     -
     -
     - pass
     - 17
     - pass
     - 16
   * - ``sram_power``
     -
     -
     - pass
     - 3
     - pass
     - 2
   * - ``ir_maps``
     -
     -
     - pass
     - 13
     - pass
     - 12
   * - ``bist_odd``
     -
     -
     - pass
     - 14
     - pass
     - 11
   * - ``bist_odd_bad_inputs``
     -
     -
     - pass
     - 15
     - pass
     - 16
   * - ``release_match``
     -
     -
     - pass
     - 2
     - pass
     - 1
   * - ``release_match_bad_input``
     -
     -
     - pass
     - 8
     - pass
     - 8
   * - ``codes_layout``
     -
     -
     - pass
     - 192
     - pass
     - 276
   * - ``codes_slice_handoff``
     -
     -
     - pass
     - 53
     - pass
     - 60
   * - ``codes_slice_signoff``
     -
     -
     - pass
     - 695
     - pass
     - 715
   * - ``codes_top_handoff``
     -
     -
     - pass
     - 83
     - pass
     - 95
   * - ``codes_top_match``
     -
     -
     - pass
     - 1
     - pass
     - 0
   * - ``codes_top_signoff``
     -
     -
     - pass
     - 5,325
     - pass
     - 5,214
   * - ``codes_handoff_check``
     -
     -
     - pass
     - 17
     - pass
     - 17
   * - ``codes_lef_match``
     -
     -
     - pass
     - 7
     - pass
     - 6
   * - ``codes_src_bad_inputs``
     -
     -
     - pass
     - 8
     - pass
     - 7
   * - ``codes_unpatched``
     -
     -
     - pass
     - 49
     - pass
     - 30
   * - ``codes_unpatched_bad_input``
     -
     -
     - pass
     - 43
     - pass
     - 28
   * - ``codes_mutant_proofs``
     -
     -
     - pass
     - 434
     - pass
     - 497
   * - ``codes_mutant_proofs_bad_input``
     -
     -
     - pass
     - 58
     - pass
     - 55
   * - ``codes_flat_timing``
     -
     -
     - pass
     - 91
     - pass
     - 92
   * - ``codes_netlist_checks``
     -
     -
     - pass
     - 30
     - pass
     - 29
   * - ``codes_latency``
     -
     -
     - pass
     - 24
     - pass
     - 21
   * - ``codes_metrics``
     -
     -
     - pass
     - 10
     - pass
     - 9
   * - ``records``
     -
     -
     - pass
     - 19
     - pass
     - 19
   * - ``records_bad_inputs``
     -
     -
     - pass
     - 28
     - pass
     - 32
   * - ``eco_record``
     -
     -
     - pass
     - 8
     - pass
     - 9
   * - ``eco_record_bad_inputs``
     -
     -
     - pass
     - 9
     - pass
     - 11
   * - ``codes_record``
     -
     -
     - pass
     - 19
     - pass
     - 23
   * - ``codes_record_bad_inputs``
     -
     -
     - pass
     - 9
     - pass
     - 8
   * - ``lef_match``
     -
     -
     -
     -
     - pass
     - 7
   * - ``lef_match_bad_inputs``
     -
     -
     -
     -
     - pass
     - 9


What the runs built
-------------------

The released levels' synthesis netlists, bases, final DEFs, final
netlists and GDS equal release 1.2's digests at both grades
(``release_match``), and the ECO tops' DEF and netlist equal release 1.2's
top (``codes_top_match``). The timing, IR, BIST, ECO and codes records
that the runs wrote equal the committed ones (r25, r26 and r27) in every
line but the run's name and commit, and the IR maps equal the committed
pictures byte for byte; the committed records stay those of r25, r26 and
r27. Release 1.3 is therefore commit f43f2b7.


What the runs did not cover
---------------------------

- The tops' DRC ran on a sample of 379 of the die's 1,891 windows at each
  top; the markers in 16 rules that stock blocks break too are not
  judged.
- Power, IR drop and the timing through the SRAMs rest on the macros'
  typical-only Liberty, and power was taken over the whole workload run,
  as at release 1.2.
- The runs repeat earlier layouts and changes; they are no new physical
  attempt. The ECO levels' sign-off excerpts in ``signoff/reports`` are
  now those of r30 and r31; the released levels' stay those of r25 and
  r26. The spine defects listed in the release notes are in this
  release.
