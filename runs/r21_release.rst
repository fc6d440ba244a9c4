r21: release 1.1, make signoff to the end
=========================================

r21 is ``SIGNOFF_RELEASE=1 SIGNOFF_RUN=r21 SIGNOFF_THREADS=14 make
signoff`` in a fresh clone of commit 26b288d, with an empty build folder and
an empty ``HOME``, the run that r20 could not finish. It built both levels
from RTL through the routed base and the ECO stage to GDS, wrote each
level's hand-off, ran sign-off at each level with ``--release``, and then
every step of the project's own checks. All 26 steps passed in 117 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``slice_layout``, ``slice_handoff``
     - pass
     - 162, 78
   * - ``slice_signoff``
     - SIGNOFF PASS, 31 checks passed; not applicable: antenna, levels,
       faults
     - 535
   * - ``top_layout``, ``top_handoff``
     - pass
     - 252, 100
   * - ``top_signoff``
     - SIGNOFF PASS, 32 checks passed; not applicable: antenna, faults
     - 4,505
   * - ``handoff_check``, ``handoff_bad_inputs``
     - pass; every port within 0.51 ps (slice, 446 checks) and 0.68 ps
       (top, 238)
     - 17, 26
   * - ``slice_base_slack``, ``top_base_slack``, ``eco_bad_inputs``
     - pass
     - 155, 687, 17
   * - ``flat_timing``, ``netlist_checks``, ``netlist_bad_inputs``,
       ``flat_bad_inputs``
     - pass; flat 6 of 6
     - 123, 38, 70, 101
   * - ``latency``, ``level_metrics``, ``metrics_bad_inputs``
     - pass
     - 16, 14, 21
   * - ``sram_power``, ``ir_maps``
     - pass
     - 2, 10
   * - ``bist_odd``, ``bist_odd_bad_inputs``
     - pass
     - 15, 19
   * - ``records``, ``records_bad_inputs``, ``eco_record``,
       ``eco_record_bad_inputs``
     - pass
     - 23, 48, 12, 12

The top's DRC, the last check of the top's sign-off to end, passed 4,482 s
into it; the deck ran on 379 of the die's 1,891 windows, and 384,641
markers lie in 16 rules that stock blocks break too and are not judged
(r18: 383,715 in 17 rules). The short excerpts of both sign-off runs are in
``signoff/reports``.

Both levels' final DEF and GDS are equal, byte for byte, to those of r20's
build, so r21 signs off the layouts whose figures r20 recorded. Sign-off's
record check found every recorded figure of ``runs/signoff.csv`` again.

The run wrote the timing, IR and BIST records (``timing_record.rst``,
``ir_record.rst``, ``bist_record.rst``), the ECO record
(``eco_record.rst``) and the IR maps in ``doc/images``. ``make images`` on
r21's build folder then drew the placed, routed and spare pictures; the
spare pictures came out equal to the committed ones.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.0)
     - r21 (release 1.1)
   * - slice setup, SS (sign-off)
     - +42.4 ps
     - +43.2 ps
   * - slice hold, FF (sign-off)
     - +5.5 ps
     - +13.1 ps
   * - top setup, SS (sign-off)
     - +76.6 ps
     - +82.0 ps
   * - top hold, FF (sign-off)
     - +8.9 ps
     - +11.0 ps
   * - flat setup, SS / hold, FF
     - +42.0 / +8.9 ps
     - +43.0 / +11.0 ps
   * - flat hold inside the slices, FF
     - +9.7 ps
     - +13.1 ps
   * - flat hold from the input ports / to the output ports, FF
     - +28.7 / +67.5 ps
     - +24.9 / +61.6 ps
   * - flat insertion / skew, SS
     - 445.0 / 58.6 ps
     - 449.6 / 71.6 ps
   * - flat insertion / skew, FF
     - 291.2 / 37.0 ps
     - 296.2 / 44.3 ps
   * - power, slice / top
     - 18.97 / 158.9 mW
     - 18.86 / 157.9 mW
   * - static IR drop at peak, slice / top
     - 0.30% / 0.35%
     - 0.20% / 0.35%
   * - slice utilization (``make metrics``)
     - 51.94%
     - 52.22%
   * - placed cells, slice / top
     - 24,219 / 28,224
     - 24,779 / 29,134
   * - cell area, slice / top
     - 3,420.7 / 5,138.2 um2
     - 3,469.5 / 5,203.8 um2
   * - spare cells with their ties, slice / top
     - none
     - 600 cells, 54.8 um2, 1.6% of the cell area / 675 cells, 61.7 um2,
       1.2%
   * - spares used by the ECO, slice / top
     - none
     - 27 of 520 / 14 of 585
   * - BIST through the TAP
     - 2,632 ``clk``, 271 ``tck`` cycles
     - 2,632 ``clk``, 271 ``tck`` cycles
   * - die area, slice / top
     - 17,296.3 / 182,777 um2
     - 17,296.3 / 182,777 um2

The figures of r21 come from its sign-off folders, its flat timing
(``build/flat``), its level metrics (``build/metrics``), its netlist checks
and its records; the spare counts are those of the placement, which equals
r20's. The slice's static drop at peak fell from
0.30% to 0.20%, and its worst point moved from one clock leaf buffer to
another. The IR record gives the cause, found later from a rebuild of r18's
slice: r18's worst buffer stood on a rail end fed from one side.
