r18: make signoff of the present layouts against the release bars
==================================================================

r18 is ``SIGNOFF_RELEASE=1 SIGNOFF_RUN=r18 make signoff`` in a fresh clone
of commit e922d69 with an empty build folder and an empty ``HOME``. It
built both levels from RTL to GDS, wrote each level's hand-off, and ran
sign-off at each level with ``--release``, then every script of the
project's own. All 21 steps passed in 132 minutes, and both levels gave
SIGNOFF PASS with the die area goals in and ``signoff/pending`` empty::

  SIGNOFF PASS vaslui_slice: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS vaslui: 31 passed; not applicable: frozen, antenna, faults
  failed steps: none
  21 passed, 0 failed

The first try of the same command (commit 9664bea) stopped at the slice's
sign-off, because a release run compares its figures with the committed
record and may not write it::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` now passes ``--release`` alone in a release run and
``--record`` otherwise (commit e9ce3af). The record check of r18 therefore
compared its figures with those of r17 in ``runs/signoff.csv`` (14 items at
the slice, 16 at the top), and all agreed.

The layouts repeat run r17 exactly. The clean build's ``final.def`` of both
levels, the slice's LEF and its func SS Liberty have the same SHA-256 as
those of r17, and the netlists that sign-off exported are the same files.
The rebuilt check found the committed abstracts in ``views/``, taken from
r17's hand-off, equal to the ones r18 built (7 items at each level).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - slice layout, hand-off, sign-off
     - 143, 55, 809
     - pass
   * - top layout, hand-off, sign-off
     - 266, 85, 6079
     - pass
   * - model check and its faulty inputs
     - 18, 23
     - pass
   * - flat timing and its faulty inputs
     - 102, 99
     - pass
   * - netlist checks and their faulty inputs
     - 28, 66
     - pass
   * - latency, metrics, SRAM power rule, IR maps, odd-count BIST, records
     - 31 or less each
     - pass

The top's DRC was the last check of its sign-off to end (at 6,064 s). It
ran on 379 of the die's 1,891 windows and left 383,715 markers in 17 rules
that stock blocks break too unjudged.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (clean, 4a3fd31)
     - r18 (clean, e922d69)
   * - slice setup, SS (sign-off)
     - +46.3 ps
     - +42.4 ps
   * - slice hold, FF (sign-off)
     - +11.1 ps
     - +5.5 ps
   * - top setup, SS (sign-off)
     - +51.3 ps
     - +76.6 ps
   * - top hold, FF (sign-off)
     - +9.5 ps
     - +8.9 ps
   * - flat setup, SS / hold, FF
     - +41.1 / +9.5 ps
     - +42.0 / +8.9 ps
   * - flat insertion / skew, SS
     - 439.8 / 63.7 ps
     - 445.0 / 58.6 ps
   * - top trunk to the slice pins (flow, SS)
     - 261.2 ps
     - 260.0 ps
   * - static IR drop at peak, slice / top
     - 0.19% / 0.35%
     - 0.30% / 0.35%
   * - power at peak, slice / top
     - 18.94 / 158.4 mW
     - 18.97 / 158.9 mW
   * - cells placed, slice / top
     - 24,116 / 28,201
     - 24,219 / 28,224

Flat timing ran the top with the slices' netlists and parasitics in every
mode at SS and FF. Its worst hold at FF is +8.9 ps, the top's own figure,
so the slice's +5.5 ps at its own sign-off did not come out worse in the
flat run.

In shift mode the top's sign-off times the spine's paths into the slices'
``scan_in`` pins through the slice views, which now keep those arcs. The
worst of them::

  shift SS setup u_slice1/scan_in 9.335 ns
  shift FF hold  u_slice6/scan_in 0.093 ns

``scan_en`` is held at 1 by case analysis in that mode, so it has no timed
path there.

The model check of each level's hand-off passed: 446 port checks at the
slice agreed within 0.41 ps and 238 at the top within 1.09 ps, with the
top's ``rst_n`` and ``trst_n`` left out, as the integration notes explain.

The timing, IR and BIST records (``timing_record.rst``, ``ir_record.rst``,
``bist_record.rst``) were written again from r18's folders at commit 73069a6,
whose record script also gives the top's BIST run time. For that, the
netlist checks were run again at that commit on r18's netlists, with the top
bench that counts the cycles (2,632 of ``clk``, 271 of ``tck``). The run's
own netlist checks at e922d69 passed on the same netlists.

Not checked in r18: DRC on the top's other 1,512 windows, and timing of the
SRAMs beyond their typical-only Liberty, so power, IR drop and the paths
through the macros are estimates.
