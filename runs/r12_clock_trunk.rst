r12: a placed clock trunk and H-tree at the top
==============================================

The top's clock now reaches the slices through a trunk and H-tree that the
flow places itself, as the Vaslui-SCL specification describes (Clocks). From
the clock mux at the west edge, two BUFx12f stages about 150 um apart carry
the trunk along the middle of the spine to the centre of the slice columns
(302.2 um, against the die centre at 302.2 um). The H-tree then halves it
twice, with a buffer of its own for each branch at every split, down to one
BUFx12f leaf for each slice clock pin. Every buffer is found from the clock
port, the mux and the slices' clock pins, placed, legalized once and then
kept fixed and dont_touch. The spine flops and clock gates of each half
hang from the H-tree's first split through a BUFx8 and a BUFx12f tap, and
the tree builder grows the spine trees from those taps. The placed part
has 20 cells. The builder's spine trees took 721 buffers, against 701 for
its whole tree before, and hold repair after the tree added 1,082 buffers
against 1,045.

The tree builder's own tree had missed the trunk budget because it balanced
the slice pins against its spine flops. The spine tree came out at 471 to
534 ps, and the builder delayed the slice pins to 321 to 356 ps to match
them::

  trunk_ps 355.8 limit 300 MISSED
  insertion_ps 534.3 limit 600 met
  flat_skew_ps 81.2 limit 100 met

With the placed trunk the same placement gives, at the tree stage::

  trunk_ps 292.3 limit 300 met
  insertion_ps 465.9 limit 600 met
  flat_skew_ps 59.1 limit 100 met

Before and after
----------------

Both columns start from the same placement. Before is the builder's own
tree (the last top run), after is the placed trunk. Slack is the flow's own
timing, one corner a session, with the stage's parasitics (placement
estimate, global-route estimate, extraction).

.. list-table::
   :header-rows: 1

   * - Figure
     - cts before
     - cts after
     - grt before
     - grt after
     - final before
     - final after
   * - trunk_ps (slice pins, SS)
     - 355.8
     - 292.3
     - 362.7
     - 299.6
     - 315.6
     - 255.9
   * - insertion_ps (SS)
     - 534.3
     - 465.9
     - 560.5
     - 491.4
     - 505.5
     - 450.6
   * - flat_skew_ps (SS)
     - 81.2
     - 59.1
     - 115.5
     - 80.8
     - 92.0
     - 89.7
   * - setup WNS at SS
     - +48.4
     - +42.1
     - -7.9
     - +1.1
     - +43.5
     - +36.9
   * - hold WNS at SS
     - +25.6
     - +31.5
     - +37.8
     - +37.8
     - +31.1
     - +38.2
   * - setup WNS at FF
     - +230.9
     - +223.9
     - +206.3
     - +231.0
     - +242.0
     - +229.4
   * - hold WNS at FF
     - +9.4
     - +10.0
     - +10.7
     - +10.9
     - +7.7
     - +4.8
   * - port register spread at SS
     - 19.0
     - 13.4
     - 16.7
     - 22.3
     - 19.0
     - 32.6

To see whether the trunk holds when the placement moves, the top was placed
again at density 0.64 in place of 0.60 and taken through the same stages.
The trunk came out at 291.7 ps at the tree stage, 295.1 ps at global route
and 260.2 ps extracted, with 53.5, 65.9 and 66.0 ps of flat skew, setup
+57.6, +71.6 and +80.8 ps at SS, and hold +10.0, +10.9 and +6.0 ps at FF.
Both placements routed with no router violation.

What was tried
--------------

Each idea was judged at the tree stage, some at global route too. Trunk
figures are the slowest slice pin at SS.

.. list-table::
   :header-rows: 1

   * - Idea
     - Result
   * - Own trunk with BUFx16f every 75 um and one buffer per split, builder run unchanged
     - 360.3 ps. The builder put a BUFx24 between the clock port and the mux (31 ps), and the centre buffer drove both 150 um branches (110 ps slew).
   * - Spine taps at the four columns, builder given their nets in -clk_nets
     - Each tap got a tree of its own (88 to 183 ps below it), the gated nets got none (177 ps slew at registers), and repair added 4,497 hold buffers. Dropped.
   * - Clock port net kept dont_touch, BUFx12f stages
     - 324.0 ps, with the mux at 30 ps from the port.
   * - Double width and spacing on the trunk nets
     - The placement estimate counts a rule only in the session that creates it, so the stage report still read 324.0 ps. The global-route estimate counted it (269 against 298 ps), but extraction gave 260.8 ps against 257.7 without it. Dropped.
   * - Inverters (INVx8, INVx11, INVx13) as repeaters
     - 328 to 334 ps against 296. Dropped.
   * - Buffer spacing along the trunk
     - 80 um 318.0, 110 um 308.6, 160 um 306.4 ps with the mux still RVT; with the LVT mux that repair picks, 130 um 298.5, 160 um 296.2, 310 um 321.1 ps.
   * - A buffer for each branch at every split
     - 321.3 to 306.4 ps (mux RVT).
   * - Other leaf cells, leaves at the pins, trunk nets held to M6 and M7
     - No gain (BUFx6f 296.5, BUFx8 302.5, BUFx4 309.5 against 296.1; M6 and M7 297.3 against 297.8 at global route).
   * - One spine tap at the end of the trunk
     - Flat skew 90.6 ps, since the builder levels its last spine flop with the slices' earliest registers. A BUFx6f after the tap brought it to 58.8 ps, but the second placement failed setup at global route by 52.5 ps on a reset path whose launch flop was 71 ps late within the single spine tree.
   * - BUFx12f taps at the first split
     - Setup met at global route on both placements, but the tap's input on the branch put the trunk at 302.6 ps there.
   * - BUFx8 taps
     - 292 to 296 ps at both stages on both placements, but the port register spread reached 35 ps extracted.
   * - BUFx8 ahead of a BUFx12f tap (kept)
     - The figures above.

Open points
-----------

The trunk has 7.7 ps in hand at the tree stage and only 0.4 ps at global
route on the main placement (4.9 ps on the second). Both estimates price the
clock wire at M5's per-micron values, and the routed, extracted trunk comes
out 36 ps faster than the tree stage says. The geometry leaves little room
in those estimates, because every slice pin is about 550 um of wire from
the mux. A small change in the global routes can therefore still cross the
budget at that stage.

Setup at SS after global route is +1.1 ps on the main placement. The worst
path runs inside the east spine tree, from ``u_out_pack.turn[0]`` launched
at 500.7 ps to ``u_out_pack.out_data[4]`` captured at 416 ps, so it comes
from the builder's tree and not from the trunk.

The port register spread rose from 19.0 to 32.6 ps extracted on the main
placement (20.6 on the second). Sign-off's clocks check for ASAP7 reads
"5% or 30", which was not run here.

Hold at FF is +4.8 ps extracted, against +7.7 ps before.

On the routed top, sign-off's slack, clocks and electrical checks then
passed in every mode and corner (setup +50.3 ps, hold +3.7 ps, both worst
over modes and corners), and so did flat timing across both levels::

  func   SS   setup 50.1   hold 36.5   insertion 457.6   skew 84.6
  func   FF   setup 238.8  hold 3.8    insertion 301.9   skew 59.3

Hold at FF is thin at both readings. The builder moved the east spine tap
30 um from where it was placed, which did no harm here. The whole sign-off
run on this layout is r13.
