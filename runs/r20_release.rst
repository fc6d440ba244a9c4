r20: release 1.1, make signoff with the spares and the hold ECOs
================================================================

r20 is ``SIGNOFF_RELEASE=1 SIGNOFF_RUN=r20 SIGNOFF_THREADS=14 make
signoff`` in a fresh clone of commit 26b288d with an empty build folder and
an empty ``HOME``. It built both levels from RTL through the routed base
and the ECO stage to GDS, wrote each level's hand-off, ran sign-off at each
level with ``--release``, and then the project's own scripts.

The slice gave SIGNOFF PASS against the release bars, with the die area
goal and the frozen check in and ``signoff/pending`` empty::

  SIGNOFF PASS vaslui_slice: 31 passed; not applicable: antenna, levels, faults

At the top, 28 checks had passed when the run was stopped, 1 hour and 21
minutes in: every check but DRC and the three that read the others'
results (goals, levels, record). The top's DRC had checked 150 of its 379
windows in 30 minutes, with about an hour left, which the time available
did not allow; r18's top sign-off took 101 minutes. The steps of ``make
signoff`` after the top's sign-off never started. The top is therefore not signed off in r20,
and release 1.1 stays a candidate until a clean run ends with SIGNOFF PASS
at both levels.

While the top's DRC ran, the project's own checks were run on r20's build
folder with the same make targets that ``make signoff`` calls, one after
the other, and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - model check and its faulty inputs (``make handoff-check``,
       ``handoff-bad-inputs``)
     - every port within 0.51 ps (slice, 446 checks) and 0.68 ps (top, 238)
   * - ECO stage on faulty change files (``make eco-bad-inputs``)
     - all five stop with their message
   * - level metrics (``make metrics``)
     - SLVT 0%, slice utilization 52.22%, channels 9.99 um, layers as
       planned, 227,366 cells in the block
   * - odd-count BIST (``make bist-odd``)
     - all three runs pass
   * - netlist checks on the sign-off netlists (``make netlist-checks``)
     - reset, scan shift and BIST pass; BIST takes 2,632 clk and 271 tck
       cycles
   * - latency (``tests/latency/run.sh``)
     - 24 cycles on every window
   * - flat timing on the sign-off folders (``make flat-timing``)
     - 6 of 6 pass, figures below
   * - sign-off timing of each base and the ECO record (``make
       eco-record``, ``eco-record-bad-inputs``)
     - ``runs/eco_record.rst``; the faulty inputs stop the generator

The SRAM power rule, the IR maps, the faulty inputs of the flat and
netlist checks, and the timing, IR and BIST records need the top's
finished sign-off folder and were not run; the committed IR maps and
timing, IR and BIST records remain those of r18.

Two earlier clean tries did not reach a verdict. The first, at 81d4b4d,
stopped in the top's layout, because the fix that loads the slice's views
in the top's endpoint report had not been committed::

  FLOW-CHECK FAILED: constraints constraints/vaslui.sdc: [WARNING STA-3792]
  a model cannot know that these pins switch as one: ...

The second, at 0d27faf, built a top whose placement differed from the
working build's, and the top's change file, written from the working
build, buffered other endpoints than those under the margin (hold at FF
stayed at the flow's 8.3 ps, and setup at SS fell from 79.2 to 51.9 ps).
The working build had placed the top on the slice's views of an earlier
slice change file, because the placement stamp did not hold the slice's
Liberty view (``runs/r19_eco.rst``). That run was stopped, the change file
was written again from sign-off's timing of the clean base, the top's
figures were recorded on the result, and r20 was started from the commit
that holds them. Its layouts equal those of the second try's build after
the new change file, file for file.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (release 1.0)
     - r20 (release 1.1)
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
   * - flat insertion / skew, SS
     - 445.0 / 58.6 ps
     - 449.6 / 71.6 ps
   * - power, slice / top
     - 18.97 / 158.9 mW
     - 18.86 / 157.9 mW
   * - static IR drop at peak, slice / top
     - 0.30% / 0.35%
     - 0.20% / 0.35% (the top from the logs of its passed IR check)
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
   * - die area, slice / top
     - 17,296.3 / 182,777 um2
     - 17,296.3 / 182,777 um2

The slice's spares and its ECO added 48.8 um2 of cells. The slice's static
drop at peak fell from 0.30% to 0.20%, for the cause that the IR record
gives (one buffer of r18 on a rail end fed from one side). The ECO
record (``eco_record.rst``) gives every
mode and corner before and after the ECO at each level, and each buffered
endpoint.


Run r21 (``r21_release.rst``) repeated this run on the same commit to the
end, with SIGNOFF PASS at both levels and the same layouts.
