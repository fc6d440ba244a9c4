Vaslui-SCL releases
===================

Release 1.3
-----------

Release 1.3 clamps every output pixel to 4 to 1019, the legal range of
10-bit serial video links, which keep codes 0 to 3 and 1020 to 1023 for
their timing reference words (specification, Reserved output codes). It is
an ECO on release 1.2's layouts of both grades, built from spare cells in
each slice: the floorplan, placement, base layers and the whole top
database are release 1.2's, and only the slices' metal changes. The change
is metal-only at both grades, and no fallback with new cells was needed.

.. list-table::
   :header-rows: 1

   * - Level
     - Grade
     - Base level (release 1.2)
   * - ``vaslui_slice_codes``
     - 943 ps
     - ``vaslui_slice``
   * - ``vaslui_codes``
     - 943 ps
     - ``vaslui``
   * - ``vaslui_slice_fast_codes``
     - 833 ps
     - ``vaslui_slice_fast``
   * - ``vaslui_fast_codes``
     - 833 ps
     - ``vaslui_fast``

Release 1.3 is commit f43f2b7. Clean release runs of both grades from that
commit, each in a fresh clone with an empty build folder and an empty
``HOME``, gave SIGNOFF PASS at all eight levels against the release bars,
with the lock compared at each, and passed every step of the project's own
checks (``runs/r30_r31_release.rst``):

- r30, ``SIGNOFF_RELEASE=1 make signoff``: the 943 ps grade's four levels,
  47 of 47 steps passed;
- r31, ``SIGNOFF_RELEASE=1 make GRADE=fast signoff``: the 833 ps grade's
  four levels, 49 of 49 steps passed.

The released levels equal release 1.2's digests, and sign-off's record
check found every recorded figure again: release 1.2's at the released
levels and those of development run r27 (commit cd5031d) at the ECO
levels. The first start of r30 lost its top sign-off to the machine's
out-of-memory killer, and the same command then finished the run in the
same clone. The earlier release runs r28 and r29 at e28b205 each failed
one own step, ``codes_top_match``, which 80e9cb0 fixed
(``runs/r28_r29_release.rst``). The commits after f43f2b7 that change the
spine are not part of this release (Known defects, below).

Changes from 1.2:

- ``eco/codes.patch``: the clamp in ``quad_out``, the reference model, the
  cases (which hold pixels of 3, 4, 1019 and 1020 ahead of the clamp at both
  levels, and whose generator stops when one is missing) and the
  testbenches' case folder, applied by make to a copy of the sources;
- the change files of both grades (``eco/codes/``), written by
  ``eco/codes_fix.py``, and the ECO stage's functional commands (``gate``,
  ``move``, a named start database);
- the ECO levels' configurations, design descriptions, hand-off views
  (``views/codes``, ``views/fast/codes``) and records, and ``make
  release-match`` against release 1.2's digests.

Known defects of releases 1.0 to 1.3
------------------------------------

The spine's RTL of every release breaks four rules of the specification
and the interface manual. Commit f6360a9 mends them after release 1.3, and
the tops laid out from it are not released:

- a frame of one line straight after a frame of two or more lines, and a
  frame cut in its first line, are filtered with the next frame's
  thresholds;
- BIST done is lost when ``tck`` is stopped low through the end of a run,
  so a host that polls BIST_STATUS never sees it. A ``tck`` that keeps
  running, at a period from 10 ns to 1 us, shows it;
- a BIST start written while ``rst_n`` is low starts no run, and done then
  reads 0 until the next start. A start written while ``rst_n`` is high
  runs;
- a filter load header of no words inside a frame sets error bit 1 but not
  bit 4.

The power and static IR drop that these notes give for each release were
taken over the whole workload run, which also holds the reset, the filter
load, the lines before the first row and the idle end, so they lie below
peak. Over the steady rows release 1.2's slice takes 20.69 mW at 943 ps
and 24.02 mW at 833 ps (run r32), with static drops of 0.21% and 0.23%.
The released tops were not measured over the steady rows. The mended
spine's tops on the same slices take 173.38 mW and 201.04 mW for the
whole block, with top drops of 0.39% and 0.45% (runs r33 and r34, not a
release); added to the slice's and scaled to 1.25 times peak, 0.75% and
0.85% against the 3% budget.

Release 1.2
-----------

Release 1.2 is commit cb393dd. It adds the 1.2 GHz grade of the block,
``vaslui_slice_fast`` and ``vaslui_fast``, built from the RTL of release 1.1
with ``TAPS`` = 21 in the same outlines and with the same pins, and keeps
the 943 ps grade as released. Clean release runs of both grades from that
commit, each in a fresh clone with an empty build folder and an empty
``HOME``, gave SIGNOFF PASS at all four levels against the release bars and
passed every step of the project's own checks (``runs/r25_r26_release.rst``):

- r25, ``SIGNOFF_RELEASE=1 make signoff``: ``vaslui_slice`` and ``vaslui``,
  all 26 steps passed in 140 minutes;
- r26, ``SIGNOFF_RELEASE=1 make GRADE=fast signoff``: ``vaslui_slice_fast``
  and ``vaslui_fast``, all 28 steps passed in 142 minutes.

The layouts of r25 are those of release 1.1 (run r21), and those of r26
are those of the fast grade's development run r22, byte for byte, and
sign-off's record check found every recorded figure again. The commits
after cb393dd add the runs' records and these notes, and change no layout
and no input of sign-off. The fast grade's figures against release 1.1's
(r26, equal to r22's):

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off (r26, release bars)
     - Setup, SS
     - Hold, FF
     - Power over the whole workload run
     - Static IR drop over the whole workload run
     - SLVT share
   * - ``vaslui_slice_fast``
     - SIGNOFF PASS, 31 checks passed
     - +34.4 ps (1.1: +43.2 at 943 ps)
     - +13.0 ps (1.1: +13.1)
     - 21.85 mW (1.1: 18.86)
     - 0.23% (1.1: 0.20%)
     - 14.44%
   * - ``vaslui_fast``
     - SIGNOFF PASS, 32 checks passed
     - +42.4 ps (1.1: +82.0 at 943 ps)
     - +10.9 ps (1.1: +11.0)
     - 182.8 mW (1.1: 157.9)
     - 0.41% (1.1: 0.35%)
     - 4.34%

Changes from 1.1:

- the grade table of the constraints, one period for each grade, from
  which the SDCs derive every delay that follows from it, and the
  ``GRADE`` variable of the Makefile;
- the fast grade's flow settings (``flow/settings/fast``): synthesis and
  repair with RVT, LVT and SLVT cells, RVT first, and the scan enable
  repair ahead of timing repair at the top;
- the fast grade's change files (``eco/fast``), views (``views/fast``),
  records (``runs/fast``) and pictures (``doc/images/fast``);
- the level metrics' LVT shares, the threshold picture, ``make lef-match``,
  and the IR maps' choice of the worst pin where a fill cell ties with a
  working cell.

Earlier runs of the same layouts: r22, ``make GRADE=fast signoff`` on the
development build, signed off both fast levels without the release bars
(``runs/r22_fast.rst``); r23, a clean release run of the standard grade at
commit 26419b5, passed all 26 steps (``runs/r23_standard.rst``); r24, a
clean release run of the fast grade at commit a25ae9d, gave SIGNOFF PASS at
both fast levels but failed its records step on the IR maps' tie that
24ef3f9 fixed (``runs/r24_fast_release.rst``).

Limits of the release
~~~~~~~~~~~~~~~~~~~~~

Those of release 1.1 hold for both grades: typical-only SRAM Liberty under
power, IR drop and the macros' timing; DRC at the top on 379 of 1,891
windows, with the markers in 16 stock rules not judged; top mutant survivor
109; the hand-off models' clock-to-output arcs without on-chip variation;
and the top's hold ECO, which keeps 1 ps over the 10 ps margin at FF
(+11.0 ps at 943 ps, +10.9 ps at 833 ps). The fast grade's threshold plan,
in the specification, was written after the exploratory runs r22-v1 to
r22-t2 that chose it, though before the committed fast layouts were built.

Release 1.1
-----------

Release 1.1 is commit 26b288d. It adds spare cells to both levels and a
scripted ECO stage, and carries one metal-only hold ECO at each level. The
RTL is that of release 1.0. Its layouts, and every file that sign-off reads,
are those that run r21 signed off: ``make signoff`` from a clean checkout of
26b288d with ``SIGNOFF_RELEASE=1``, so that each level ran against the
release bars, with nothing open in ``signoff/pending``; all 26 steps passed
in 117 minutes (``runs/r21_release.rst``). The earlier clean run r20 of the
same commit built the same layouts, byte for byte, but was stopped before
the top's DRC ended (``runs/r20_release.rst``). The commits after 26b288d
add the runs' records and these notes, and change no layout and no input of
sign-off. The figures below are those of r21.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off (release bars)
     - Setup, SS
     - Hold, FF
     - Power over the whole workload run
     - Static IR drop over the whole workload run
     - Die area
   * - ``vaslui_slice``
     - SIGNOFF PASS, 31 checks passed
     - +43.2 ps (1.0: +42.4)
     - +13.1 ps (1.0: +5.5)
     - 18.86 mW (1.0: 18.97)
     - 0.20% (1.0: 0.30%)
     - 17,296.3 um2
   * - ``vaslui``
     - SIGNOFF PASS, 32 checks passed
     - +82.0 ps (1.0: +76.6)
     - +11.0 ps (1.0: +8.9)
     - 157.9 mW (1.0: 158.9)
     - 0.35% (1.0: 0.35%)
     - 182,777 um2

Changes from 1.0:

- 40 spare groups in the slice and 45 in the top, 1.6% and 1.2% of the
  cell area, placed as the specification's Floorplan section plans them;
- the ECO stage (``make slice-eco``, ``make top-eco``), which ``make
  signoff`` and ``make handoff`` run, with sign-off's frozen check against
  each level's routed base;
- the slice's hold ECO (27 spare buffers), which brings its hold at FF from
  +6.2 ps on the base to +13.1 ps in every mode, and the top's (14), from
  +7.8 ps to +11.0 ps;
- the views in ``views/``, written from the ECOs' layouts; the LEF of both
  levels is unchanged;
- the timing, IR, BIST and ECO records of run r21
  (``runs/timing_record.rst``, ``runs/ir_record.rst``,
  ``runs/bist_record.rst``, ``runs/eco_record.rst``), and the sign-off
  excerpts of r21 in ``signoff/reports``.

The limits of release 1.0 hold for 1.1 too, but for the slice's hold
margin, which is now met, and top mutant 10, which is now proved
equivalent. The ECO stage takes metal-only changes alone. GDS, netlists,
SPEF and SDC are not committed; ``make handoff`` writes them from the
release commit, and the layouts repeat exactly, so the GDS of a rebuild
equals that of run r21.

Release 1.0
-----------

Release 1.0 is commit e922d69. Its layouts, and every file that sign-off
reads, are those that run r18 signed off: ``make signoff`` from a clean
checkout of e922d69 with ``SIGNOFF_RELEASE=1``, so that each level ran
against the release bars, with nothing open in ``signoff/pending``. The
commits up to 1bf5ae6 add the project's own tests, the run's records and
these notes, and change no layout and no input of sign-off. Releases are
named by their commit; no tag is kept in the repository.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off (release bars)
     - Setup, SS
     - Hold, FF
     - Power over the whole workload run
     - Static IR drop over the whole workload run
     - Die area
   * - ``vaslui_slice``
     - SIGNOFF PASS, 30 checks passed
     - +42.4 ps
     - +5.5 ps
     - 18.97 mW
     - 0.30%
     - 17,296.3 um2
   * - ``vaslui``
     - SIGNOFF PASS, 31 checks passed
     - +76.6 ps
     - +8.9 ps
     - 158.9 mW
     - 0.35%
     - 182,777 um2

The release holds:

- the RTL of both levels (``rtl/``), frozen since commit 57003ae, with its
  specification and interface manual (``doc/spec.rst``,
  ``doc/interface.rst``);
- each level's LEF and its func and shift Liberty at SS, TT and FF in
  ``views/``, which sign-off's rebuilt check found equal to the views of
  run r18;
- the integration notes (``doc/integration.rst``);
- the timing, IR and BIST records of run r18 (``runs/timing_record.rst``,
  ``runs/ir_record.rst``, ``runs/bist_record.rst`` at commit 1bf5ae6; later
  commits hold those of the release 1.1 run).

GDS, netlists, SPEF and SDC are not committed. ``make handoff`` writes them
from the release commit, with a manifest of sizes and checksums, and the layouts repeat
exactly, so the GDS of a rebuild equals that of run r18.

Limits of the release
~~~~~~~~~~~~~~~~~~~~~

- The SRAMs' Liberty is typical only, so power, IR drop and the timing of
  paths through the macros are estimates.
- DRC at the top runs on a sample of windows, and markers in the rules that
  stock blocks break too are not judged.
- Top mutant survivors 10 and 109 remain, with the analysis in the mutants
  record. Neither changes the output pixels or their order, and 109 moves
  ``in_ready`` by one cycle.
- Hold at FF inside the slice is +5.5 ps at sign-off, under the 10 ps that
  repair leaves. Flat timing found no worse hold in the slices than the
  top's own +8.9 ps.
- The hand-off models' clock-to-output arcs carry no on-chip variation, so
  the integrator must derate them as the integration notes describe.

Run r18 took 132 minutes on this machine. Its record gives every step, and
the figures in the README and the integration notes come from it.
