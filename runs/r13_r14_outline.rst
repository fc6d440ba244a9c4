r13 and r14: the placed trunk, and the slice outline for 52%
===========================================================

r13 was ``make signoff`` in a fresh clone of commit 7cad858, the placed
trunk of r12 on the old slice outline. The slice gave SIGNOFF PASS again,
with the same figures as r11, since its layout had not changed. The top's
whole run passed every check that had ended (lock, size, structure, design,
equiv, rtl, coverage, bench, crossings, placement, parasitics, electrical,
slack, corners, gatesim, grid, power, macros, lvs, exceptions, constrained,
clocks, sdc, ir, routing and mutants), and was stopped in DRC, after 130 of
379 windows, once the new outline below was in hand and needed the machine.
The project's own checks did not run in r13.

The level metrics check had failed the routed slice of r11 and r13::

  FAIL utilization vaslui_slice: 50.58% of the core, 52% within 1 point (planned 52%)

The filter RAM pairs and their lane channels take 138.3 um of the width, so
only the height can give. 52% of 140.0 x 121.5 um is what the routed slice
holds (3,424 um2 of cells, 78 um2 of taps and 5,337 um2 of macros). The top
keeps its 2:1 die of 604.4 x 302.4 um, and the rows now stand centred with
about 8.6 um to the north and south edges. The placement window of the
floorplan check moved to 50.0 to 52.0%, since the tree and repair added only
2.7% to the placed cell area, not the 8 to 16% first planned.

A trial in a scratch clone then routed the slice with no router violation
and passed sign-off's slack, electrical, placement and routing checks, and
the top passed slack, clocks, electrical and IR drop. r14 is ``make
signoff`` in a fresh clone of commit 4a3fd31, which holds that change. Its
DEFs are byte-identical to the trial's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (old outline, builder's tree)
     - r14
   * - slice utilization, routed
     - 50.58%
     - 51.96%
   * - slice setup and hold, sign-off
     - +55.4 ps, +7.8 ps
     - +46.3 ps, +11.1 ps
   * - top setup and hold, sign-off
     - +55.0 ps, +7.8 ps
     - +51.3 ps, +9.5 ps
   * - flat setup and hold
     - not run
     - +41.1 ps, +9.5 ps
   * - trunk, flow timing extracted
     - 315.6 ps
     - 261.2 ps
   * - flat insertion and skew at SS
     - not run (flow estimate 505.5 ps, 92.0 ps)
     - 439.8 ps, 63.7 ps
   * - slice die
     - 141.1 x 126.1 um
     - 141.1 x 122.6 um

In r14 the slice gave SIGNOFF PASS::

  SIGNOFF PASS vaslui_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top gave SIGNOFF PASS as well, after 124 minutes, most of them in DRC::

  PASS  drc          3 of 3 items passed, 7466 s
  SIGNOFF PASS vaslui: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top power is 158.4 mW, static IR drop 0.35% at peak and coverage 99.6% of
lines and 96.9% of branches. DRC ran on 379 of 1,891 windows and leaves out
387,832 markers in 17 rules that stock blocks break too.

The project's own checks ran, while the top's DRC went on, on the
same layouts (sign-off's ``layout`` and ``parasitics`` output of r14) and
all passed: flat timing in every mode at SS and FF, the netlist checks with
no allowed unknown, latency (24 cycles), the SRAM power rule, the level
metrics, and every faulty input of the flat, netlist and metrics checks.

``make signoff`` itself then ran the hand-off and all these checks again on
the finished runs and ended::

  14 passed, 0 failed

in 158 minutes from the empty build folder.
