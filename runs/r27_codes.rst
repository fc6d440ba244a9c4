r27: the reserved-codes ECO levels in development
=================================================

r27 built and signed off the four levels of release 1.3 (specification,
Reserved-codes ECO) in the development build, on release 1.2's layouts of
both grades: ``vaslui_slice_codes`` and ``vaslui_codes`` at 943 ps,
``vaslui_slice_fast_codes`` and ``vaslui_fast_codes`` at 833 ps. The build
folder held the layouts of the release runs r25 and r26. Each sign-off run
was ``signoff run signoff/NAME.toml --record`` on 6 or 7 threads, without
the release bars. The slices ran at commit cd5031d, the tops' whole runs at
commit 490c65a, whose only change for them is the frozen table below.

Release 1.2's layouts
---------------------

The ECO stage changed at commit 20987a3, and the content stamps made the
hold ECO of all four released levels run again on their routed bases. The
results equal release 1.2's byte for byte: ``make release-match`` found the
synthesis netlists, bases, final DEFs, final netlists and GDS of both grades
equal to the digests of r25 and r26 (``runs/release_1_2.sha256``).

The change
----------

``eco/codes_fix.py`` wrote each grade's change file from that grade's
released netlist and DEF. ``out_pix``'s register drives each bit through an
inverter and buffers to four and-or gates in ``u_quad_out``, the enable
logic of the three phase registers and the quad register, and the clamp
goes in at those gates' data pins. Both grades took 19 spares from seven
groups and moved 12 pins, and the stage rerouted 43 nets with 0 router
violations in under 10 s. Only those 43 nets differ from the released DEF:
the 19 new nets, the 10 nets that the clamp reads, and the tie nets of the
seven groups.

.. list-table::
   :header-rows: 1

   * - Grade
     - Groups, nearest first to the moved pins
     - Setup of the clamp paths at SS, worst (before)
     - Hold of the clamp paths at FF, worst (before)
   * - 943 ps
     - ``spare_20``, ``03``, ``32``, ``34``, ``33``, ``23``, ``08``
     - +310.1 ps (+564.7)
     - +85.1 ps (+76.4)
   * - 833 ps
     - ``spare_18``, ``20``, ``04``, ``32``, ``34``, ``33``, ``21``
     - +217.4 ps (+444.8)
     - +78.0 ps (+71.7)

The starting slack of the ``out_pix`` paths to the phase and quad
registers, read before the groups were chosen, was at least 564 ps at
943 ps and 444 ps at 833 ps at SS, so the first change file met timing at
both grades and no change with new cells was needed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Notes
   * - ``vaslui_slice_codes``
     - SIGNOFF PASS, 30 checks passed; not applicable: antenna, levels,
       faults, record
     - frozen: 0 changes in ports, pins, pin order, outline, clock tree,
       placement and base layers; 43 nets rerouted; equiv proved 3,347
       registers and 58 outputs against the patched RTL's synthesis
   * - ``vaslui_slice_fast_codes``
     - SIGNOFF PASS, 30 checks passed; not applicable: antenna, levels,
       faults, record
     - as above; hold at FF +11.7 ps, was +13.0 ps
   * - ``vaslui_codes``
     - SIGNOFF PASS, 30 checks passed; not applicable: antenna, rebuilt,
       faults, record
     - frozen against the released netlist: 0 changes in ports, netlist and
       clock tree; the first whole run failed (below)
   * - ``vaslui_fast_codes``
     - SIGNOFF PASS, 30 checks passed; not applicable: antenna, rebuilt,
       faults, record
     - frozen against the released netlist: 0 changes in ports, netlist and
       clock tree; the first whole run failed (below)

The record check is not applicable because the runs wrote their figures to
``runs/signoff.csv`` (``--record``).

The first whole runs of both tops, at commit cd5031d, failed two checks and
passed the other 28. Their frozen table started from the released top's
DEF, which the tops' database copies byte for byte, and sign-off refused
it:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 40 s
           error run: frozen.start is the final layout itself
   ERROR goals        2 of 7 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
   SIGNOFF FAIL vaslui_codes (not signed off): 28 passed; failed: frozen, goals; ...

Commit 490c65a starts the tops' frozen table from the released netlist,
which sign-off takes for ports, netlist and clock tree, and keeps the goals
that such a start measures (no cell added, removed or resized). The tops'
placement and base layers are held by ``tests/release/top_match.sh`` (in
``make release-match``), which finds the tops' DEF and netlist byte-equal
to release 1.2's. A run of the frozen check alone with that table passed
(3 of 3 items, 0 changes) before the whole runs were started again.

In the fast slice, hold at FF fell from +13.0 to +11.7 ps, at
``u_cfg_regs.coef_wr_data[55]`` from ``cfg_data[55]``. No net on that path
was rerouted. The extraction counts each wire's coupling to its neighbours
as capacitance to ground, so a rerouted net changes the capacitance of the
nets beside it. In the standard slice the same effect moved the input
buffer's net of ``cfg_data[60]`` from 8.35 to 7.39 fF (timed at SS on both
layouts). The slack stays above the 10 ps margin.

The project's own checks
------------------------

Each ran with the ECO levels' sign-off folders and layouts, as ``make
signoff`` runs them (``scripts/signoff.sh``), and each passed at both
grades:

.. list-table::
   :header-rows: 1

   * - Check
     - 943 ps
     - 833 ps
   * - flat timing, setup at SS and hold at FF
     - +43.0 ps, +11.0 ps; insertion 449.6 ps, skew 71.6 ps
     - +22.6 ps, +10.9 ps; insertion 448.8 ps, skew 75.9 ps
   * - netlist checks
     - reset, scan shift of every chain, BIST through the TAP in 2,632
       ``clk`` and 271 ``tck`` cycles, the faulty macro found
     - the same
   * - latency on the patched RTL
     - 24 cycles on every window
     - 24 cycles on every window
   * - level metrics
     - SLVT 0%, utilization 52.22%, channels 9.99 um, layers M6 and M7
     - SLVT 14.44% slice, 4.34% top, 13.22% block; utilization 52.29%
   * - hand-off models against the netlists
     - 446 slice ports within 0.51 ps, 238 top ports within 0.68 ps
     - within 0.35 and 0.56 ps
   * - ``make codes-lef-match``
     - slice LEF equal to release 1.2's in outline and 227 pins in order
     - the same
   * - ``make release-match`` and its faulty inputs
     - pass
     - pass
   * - ``codes-unpatched``, ``codes-mutant-proofs`` and their faulty inputs
     - pass (grade-independent)
     -

The flat figures equal those of r21 and r22 to the tenth of a picosecond,
because the clamp's paths are far from critical and end inside the slices.

Not run: the release bars, and the clean release runs of both grades that
release 1.3 needs.
