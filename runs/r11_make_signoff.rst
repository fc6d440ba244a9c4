r11: both levels sign off from a clean checkout
==============================================

r11 is ``make signoff`` in a fresh clone of commit 0863bc6 with an empty
build folder. It rebuilt the slice and the top from synthesis to GDS and
views, then ran the whole sign-off of each level with ``--record``. Both
gave SIGNOFF PASS::

  SIGNOFF PASS vaslui_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS vaslui: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's DEF came out byte-identical to run r09's, and the top's to run
r10's, so the flow repeats at its fixed thread counts. The layout took
167 s for the slice and 273 s for the top; sign-off took 13 minutes for the
slice and 90 minutes for the top, of which DRC was most.

Two faults of the top's first whole run (r10) were mended before it:

* Gate simulation failed every run at time 0 on the slice RTL's own
  assertions (``grad_tensor`` window_spacing, ``coef_fetch`` hash_spacing,
  ``window`` a_credit_limit). From the random start the slices see ``rst_n``
  high until the top's reset pipeline reaches them. The assertions now wait
  for a first reset; the slice netlist did not change. gatesim then passed
  18 of 18 runs.
* The equivalence and rtl checks failed on the slices' scan inputs, which
  only the netlist drives. ``[[inserted]]`` now holds them at 0, as the
  chains are held in every functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vaslui_slice``
     - ``vaslui``
   * - setup slack, worst mode and corner
     - +55.4 ps
     - +55.0 ps
   * - hold slack, worst mode and corner
     - +7.8 ps
     - +7.8 ps
   * - power from the workload
     - 18.9 mW
     - 158.4 mW, 151.5 mW of it in the slices
   * - static IR drop at peak, worst rail
     - 0.22% (limit 0.8%)
     - 0.35% (limit 1.6%)
   * - cell area
     - 3,437 um2
     - 5,020 um2 beside the slices
   * - DRC
     - pass
     - pass, on 379 of 1,891 windows
   * - coverage, lines and branches
     - 99.8%, 99.6%
     - 99.6%, 96.9%

The top's clock tree in this run is still the tree builder's own, with
315.6 ps from the root to the slice clock pins against the plan's 300 ps.
Run r12 replaced it with a placed trunk, and r13 repeats this run on that
layout.

Power and IR drop rest on the macros' typical-only Liberty and are
estimates. DRC runs on a sample of windows, and signoff leaves out the
markers of 16 rules that stock blocks break too (387,766 at the top). The
top is timed with the slice's Liberty views; flat timing is the project's
own check (``tests/flat``).
