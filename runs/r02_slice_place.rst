r02: first placement of the slice
=================================

The slice was synthesized at full size with ``TAPS`` = 21 and placed on the
designed floorplan: 140 x 125 um core, the six filter RAMs on the north edge
as three lane pairs, the four line buffers on the south edge in the west
half, pins on the south (spine) edge. Scan flops were swapped after the
floorplan and the chain was stitched by location after global placement.

Synthesis gave 21,459 cells (3,333 registers) against the estimate of
26,000. ``TAPS`` is already at its largest accepted value, 21, so it stays
there; the count is lower than planned mainly because ``grad_tensor`` forms
one window row of products a cycle, which windows four cycles apart allow,
and shares nine multipliers instead of 27.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells placed
     - 23,241
   * - standard-cell area
     - 3,348 um2 (3,700 planned after scan, tree and repair)
   * - utilization (cells, taps, macros over core)
     - 50.07%
   * - setup WNS at SS
     - +43.8 ps
   * - hold WNS, ideal clock
     - -7.7 ps
   * - SLVT share
     - 0%

The equivalence check of the placed, stitched netlist against the RTL
passed, and the floorplan check reported no failure. The utilization lands
below 52% at placement, as intended: with 8 to 16% growth to the routed
slice, 49 to 50.5% placed gives about 52% routed, so the core stays at
140 x 125 um until a routed slice measures it.

Not run here: clock tree, routing, static IR drop at the workload's power.
An estimate with default switching and every SRAM clocked every cycle gave
3.7 to 4.1% worst static drop inside the slice against its 0.8% share; this
needs the workload's activity and is open.
