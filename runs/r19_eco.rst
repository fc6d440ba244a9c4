r19: spare cells, the ECO stage and the hold ECOs
=================================================

r19 is the development of release 1.1 in the working build, from commit
1bf5ae6 to the commits that add the spares, the ECO stage and the two
change files. Both levels were laid out again with spare groups placed
after global placement, routed and filled as the base, and the change file
of each level was applied by the new ECO stage. Sign-off ran on the slice
whole; the clean release run is r20.

Spare flops
-----------

The first plan put a scan flop with a tied clock in each group. The slice's
placement then stopped on the flow's constraint check::

  Warning: There are 40 unclocked register/latch pins.
  FLOW-CHECK FAILED: timing setup is not clean

Case analysis on the tied clock pins left the same 40 pins unclocked, and
sign-off's constrained check runs the same timer check. A flop on the tree
would load it, so the flop was taken out of the group, as the
specification's Floorplan section now says.

Tie nets
--------

The tie cells and their nets first had the same names (``spare_00_tie0``).
Sign-off's netlist reader refused the written netlist::

  ERROR: Cannot add cell `\spare_00_tie0' because a signal with the same
  name was already created

The nets are now ``spare_G_low0`` and ``spare_G_low1``.

Which endpoints to buffer
-------------------------

The first change files came from the flow's own timing of the base. Its
port hold reads higher than sign-off's, because the mean-arrival reference
of the port budgets is picked in each session from its own parasitics. The
flow read 10.0 ps at FF on the slice's base where sign-off read 6.2 ps
(``cfg_data[58]``), and after an ECO of 48 buffers chosen under 15 ps of
the flow's timing sign-off still read 9.8 ps on ``bist_start_q``, which
the flow had put above 15 ps. The generator now reads sign-off's timing of
the base, every endpoint in every mode, and buffers those under 13 ps:
the 10 ps margin and 3 ps for the move of the reference after the ECO
(0.6 ps on ``bist_start_q`` here).

.. list-table:: slice, sign-off timing of the base and after the ECO of 27 buffers
   :header-rows: 1

   * - Figure
     - base
     - ECO
   * - setup, SS, every mode
     - +43.2 ps
     - +43.2 ps
   * - hold, FF, every mode
     - +6.2 ps
     - +13.1 ps
   * - hold, TT
     - +14.9 ps
     - +24.5 ps
   * - hold, SS
     - +28.4 ps
     - +41.0 ps

The 27 buffered endpoints are 14 port registers (13 of ``cfg_data`` and
``bist_start``) and 13 scan inputs. Their hold at FF went to 21.6 to 41.2 ps, and
their setup at SS fell by 25.6 to 69.5 ps from 240 ps or more, the delay
of a BUFx2 at SS and its wires to a spare up to 14 um away. The worst hold
after the ECO is on a scan input that was at 13.1 ps before it. The slice's
whole sign-off run on the ECO's layout passed every check but rebuilt,
whose committed views were then those of r18; they were committed again
from this layout.

Top
---

The top was first laid out in the working build on the slice's views of
an earlier slice change file (48 buffers chosen by the flow's timing),
because the content stamp of the top's placement did not hold the slice's
Liberty view, which placement and its repair time the slice with. That top
read +28.8 ps of setup at SS and +7.2 ps of hold at FF at sign-off, and its
first change file (24 buffers) was written from it. The clean run r20 built
the top on the slice's final views instead, and its base read::

  figures: period_ns=0.943 setup_slack_ns=0.084078 hold_slack_ns=0.007764

The placement stamp now holds the slice's views, and the top's change file
was written again from sign-off's timing of that base. 176 endpoints lie
under 13 ps at FF there, nearly all scan inputs of ``out_pack`` timed in
func mode, and buffering them would take 176 of the top's 225 spare
buffers. The top's file therefore takes 1 ps over the margin: 14 endpoints
under 11 ps, 11 in ``out_pack``, 2 in ``cfg_bcast`` and 1 in
``stripe_router``. Run r20 gives the top's figures after it.

ECO stage
---------

Each ECO rerouted only the nets that it touched and left no router
violation::

  slice: change file: 27 actions, 27 spares used, 74 nets rerouted
  top:   change file: 14 actions, 14 spares used, 40 nets rerouted

The stage took under a minute at each level, most of it to read the
database. Sign-off's frozen check passed at both levels with ports, pins,
pin order, outline, clock tree, placement and base layers kept. ``make
eco-bad-inputs`` ran the stage on four faulty change files and on the
slice's final layout with its own change file, and each stopped with its
message.

