r22: the 1.2 GHz grade to sign-off
==================================

r22 is ``SIGNOFF_THREADS=8 SIGNOFF_RUN=r22 make GRADE=fast signoff`` in the
development build, begun at commit 26419b5. It signed off the fast grade's
layouts, ``vaslui_slice_fast`` and ``vaslui_fast``, with ``clk`` at 833 ps,
and ran every step of the project's own checks on them. Both levels gave
SIGNOFF PASS without the release bars, since the top's record was first
written by this run. 26 of the 28 steps passed. The records step stopped on
a tie at the fast slice's worst VSS drop, where the map named a fill cell
and sign-off the clock buffer beside it (1.426 mV both). The map now names
the working cell, and the records step and its faulty inputs, run again on
r22's folders at commit 24ef3f9, passed.

The layouts were built stage by stage before r22 in the same build folder,
from the flow and change files committed from 48f7090 to 6851e64. Both grades share the RTL of release 1.1 and ``TAPS`` = 21.

Exploratory runs
----------------

Placements and global routes of the slice at 833 ps came first, each with
its own build folder, to choose the threshold plan, and then two of the top
with release 1.1's slice views. Figures are the flow's own at global route.
The slice runs were made at commit 655923a in a worktree whose slice
constraints took the period from the environment (833 ps), before the grade
table existed, and r22-t1 at 1d2b68d with the threshold file that 48f7090
then committed. None of them ran from a committed state.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and change
     - Result
   * - r22-v1
     - slice, 1.1's thresholds (RVT and LVT)
     - setup +27.3 ps, hold +12.0 ps at FF, but 53.28% utilization: 179 um2
       more cells than 1.1, from upsizing at the faster period
   * - r22-v2
     - slice, RVT, LVT and SLVT, RVT first
     - setup +27.9 ps, hold +11.6 ps at FF, 52.29% utilization, 11.2% SLVT
       at placement
   * - r22-v3
     - slice, LVT first
     - stopped in synthesis: the clock gate is instantiated as the RVT cell
       in the RTL, and the first threshold alone gives the sequential cells
   * - r22-v5
     - slice, RVT and SLVT
     - stopped at the clock tree, whose buffers are LVT
   * - r22-t1
     - top, RVT, LVT and SLVT
     - -103.3 ps at SS on ``u_out_pack.turn[1]`` to ``out_data[50]``; trunk
       295.7 ps
   * - r22-t2
     - top, as r22-t1, the scan enable repair before timing repair
     - +38.9 ps setup at SS, +8.8 ps hold at FF; trunk 296.7 ps, insertion
       475.6 ps, skew 59.9 ps

r22-v2 became the threshold plan of the specification. In r22-t1 timing
repair at global route ended at +23.4 ps, and the scan enable repair that
followed it (``repair_design`` with the case analysis on ``scan_en``
lifted) put three slew buffers on the ``turn[1]`` path, 55 ps each:

::

   load_slew9748/Y (BUFx3_ASAP7_75t_R)    58.12   772.33 ^
   load_slew9749/Y (BUFx3_ASAP7_75t_R)    53.02   825.35 ^
   load_slew9746/Y (BUFx3_ASAP7_75t_R)    59.47  1187.43 ^
   slack (VIOLATED)                              -103.34

The fast top runs that repair first (``scan_enable_repair before_timing``),
so timing repair sees its buffers. The standard grade keeps its order, and
its rebuilt bases at the new commits are equal to r21's, byte for byte.

Sign-off
--------

The fast slice's worst setup path runs from ``u_coef_fetch.mac_coef[65]``
into ``u_mac_tree.pair_sum[4][15]`` (+34.4 ps at SS); the top's from
``in_valid`` into the ``u_in_stage`` skid buffer (+42.4 ps), with
``in_ready`` at +136.2 ps. Hold at FF is +13.0 ps in the slice after its ECO
of 26 spare buffers (+6.7 ps on the base) and +10.9 ps at the top after 23
(+8.4 ps on the base). The ECO moved setup at SS by at most 0.2 ps at
either level (ECO record in ``runs/fast/eco_record.rst``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (943 ps)
     - r22 (833 ps)
   * - slice setup, SS: func and bist / shift (sign-off)
     - +43.2 / +5,571.0 ps
     - +34.4 / +5,598.8 ps
   * - slice hold, FF, every mode (sign-off)
     - +13.1 ps
     - +13.0 ps
   * - slice hold, TT / SS
     - +24.5 / +41.0 ps
     - +23.9 / +41.6 ps
   * - top setup, SS: func and bist / shift (sign-off)
     - +82.0 / +297.2 ps
     - +42.4 / +334.9 ps
   * - top hold, FF, every mode (sign-off)
     - +11.0 ps
     - +10.9 ps
   * - worst setup paths
     - slice ``u_grad_tensor`` products, top ``in_valid`` into
       ``u_in_stage``
     - slice ``u_mac_tree`` pair sums, top ``in_valid`` into ``u_in_stage``
   * - flat setup, SS / hold, FF
     - +43.0 / +11.0 ps
     - +22.6 / +10.9 ps
   * - flat hold inside the slices / from the inputs / to the outputs, FF
     - +13.1 / +24.9 / +61.6 ps
     - +13.1 / +25.1 / +33.2 ps
   * - flat insertion / skew, SS
     - 449.6 / 71.6 ps
     - 448.8 / 75.9 ps
   * - flat insertion / skew, FF
     - 296.2 / 44.3 ps
     - 303.7 / 55.9 ps
   * - trunk and H-tree to the slice pins (flow, final)
     - 262.3 ps
     - 255.5 ps
   * - SLVT share, slice / top / block
     - 0 / 0 / 0%
     - 14.44 / 4.34 / 13.22%
   * - LVT share, slice / top / block
     - 30.23 / 20.17 / 28.94%
     - 19.90 / 9.97 / 18.70%
   * - cells at synthesis, slice / top
     - 21,488 / 19,027
     - 22,045 / 18,914
   * - placed cells, slice / top / block
     - 24,779 / 29,134 / 227,366
     - 25,267 / 27,787 / 229,923
   * - cell area, slice / top
     - 3,469.5 / 5,203.8 um2
     - 3,481.4 / 5,008.3 um2
   * - slice utilization (``make metrics``)
     - 52.22%
     - 52.29%
   * - power at peak, slice / block
     - 18.86 / 157.9 mW
     - 21.85 / 182.8 mW
   * - leakage, slice / block
     - 1.38 mW (7.3%) / 11.2 mW (7.1%)
     - 1.51 mW (6.9%) / 12.3 mW (6.7%)
   * - static IR drop at peak, slice / top
     - 0.20% / 0.35%
     - 0.23% / 0.41%
   * - spares used by the ECO, slice / top
     - 27 of 520 / 14 of 585
     - 26 of 521 / 23 of 586
   * - slice scan pins at the top in shift, setup SS / hold FF
     - +9,337 / +88.5 ps
     - +9,390.2 / +56.9 ps
   * - sustained rate on the workload
     - 8462.2 Mpixel/s
     - 9579.6 Mpixel/s (goal 9565)
   * - latency
     - 24 cycles
     - 24 cycles
   * - BIST through the TAP, routed netlists
     - 2,632 ``clk``, 271 ``tck`` cycles
     - 2,632 ``clk``, 271 ``tck`` cycles
   * - hand-off models against the netlists
     - within 0.51 ps (slice), 0.68 ps (top)
     - within 0.34 ps (slice), 0.56 ps (top)

The block's leakage adds eight slices to the top's own (0.17 mW in r21,
0.22 mW in r22). The slice's SRAM power rose from 10.0 mW to 11.2 mW with
the access rate, and every macro stays at or above the scaled rule
(``tests/power``). The top's DRC ran on 379 of the die's 1,891 windows, as
in r21, and 383,400 markers lie in 16 rules that stock blocks break too and
are not judged (r21: 384,641).

Pictures of r22's layouts are in ``doc/images/fast``: the placed and routed
top, the placed slice and spine, the spare groups, and the slice coloured by
threshold.

.. image:: ../doc/images/fast/vaslui_slice_thresholds.png

Not run or not met
------------------

The run used the development build and wrote the sign-off record, so the
release bars were not applied. Run r24 then signed off the same layouts
from a clean checkout against the release bars, and run r23 the standard
grade at the new commits. The fast grade's IR maps and pictures come from
r22's folders.
