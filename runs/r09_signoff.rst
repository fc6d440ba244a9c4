r09 and r10: the slice signs off, the top is rebuilt
====================================================

Before r09 a clean checkout failed CI's floorplan check::

  FAIL scan-enable: widest net of the scan_en tree drives 35 pins, at most 32

The constraints hold ``scan_en`` constant, so repair left its tree's
fanout to chance; the earlier run had reached 29 by luck of the netlist.
Placement now repairs once more with the case analysis lifted and every net
held to the scan-enable fanout. The slice then placed with 29 at most and
+42.6 ps setup, and routed with +48.6 ps setup at SS and +11.5 ps hold at FF
in the flow's own timing.

r09 is the whole sign-off run on that slice, with ``--record``. It passes
every check (report excerpt in ``signoff/reports/vaslui_slice.txt``)::

  SIGNOFF PASS vaslui_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
   * - setup slack, worst mode and corner
     - +55.4 ps
   * - hold slack, worst mode and corner
     - +7.8 ps
   * - power from the workload
     - 18.9 mW
   * - cell area, die, core
     - 3,437 um2, 17,792 um2, 17,504 um2
   * - wire length
     - 160,203 um
   * - synthesized cells
     - 21,488

The power and IR figures rest on the macros' typical-only Liberty, so they
are estimates. The DRC deck ran on 39 of the die's 195 windows.

r10 rebuilt the top from synthesis after the shift-mode hold exception went
into its constraints. It routed with +43.5 ps setup at SS and +7.7 ps hold
at FF (flow timing, extracted), and the flow's clock budget report reads::

  trunk_ps 315.6 limit 300 MISSED
  insertion_ps 505.5 limit 600 met
  flat_skew_ps 92.0 limit 100 met

The previous top run (r08) had met the trunk budget at 276.6 ps with 81.8 ps
of flat skew, so the tree builder's result moves by about 40 ps between
netlists that differ little. The trunk stays a miss until the top has the
placed trunk and H-tree of the specification's Clocks section in place of
the builder's own tree.

The project's netlist checks (``make netlist-checks`` with the routed
``final.v`` of both levels) then passed: no control output unknown after
reset in four-state simulation, in the RTL and the netlist; every chain
shifted end to end (the slice's 3,333 flops; the top's eight chains of
4,357 flops, 4,353 on chain 7, each a spine segment then a slice, all
inverting); and BIST through the TAP reported done with no fail, and with
one filter RAM model given a stuck bit, exactly that macro's fail bit.


The first whole sign-off run of the top (on r10) passed lock, design, bench,
crossings, coverage, mutants, slack in every mode and corner (63 items),
clocks, electrical, power, IR drop fed over the bump map's M9 pins,
placement, routing, grid, macros and LVS. Three checks failed::

  FAIL  equiv        8 of 1328 macro inputs differ from the synthesised netlist: u_slice7/scan_in, ...
  FAIL  rtl          14 registers undecided; the same 8 macro inputs differ from the RTL
  FAIL  gatesim      grad_tensor.sv:134: Assertion failed in vaslui_tb.dut.u_u_slice0.u_grad_tensor.window_spacing

After stitching, each slice's ``scan_in`` comes from the last flop of its
spine segment, which matters only while ``scan_en`` is 1. With those pins
held at 0 beside ``scan_en`` in the equivalence settings, ``--only
equiv,rtl`` passed both (6 of 6 each). The gate simulation failure is the
slice RTL's own assertions judging the slices' random start state before the
reset pipeline reaches them; they need a guard that holds until a reset has
been seen, and the item stands in ``signoff/pending``. The top's DRC had not
finished when the session's record was written.
