r16: the filter RAM lane channels
=================================

The specification puts each lane's coefficient mux in the channel that its
two filter RAMs' pins face. In r14 the channels held no logic. The floorplan
gave each channel a partial placement blockage of 50%, which global placement
followed, but the legalizer treated it as a full blockage and moved every cell
out. The lane mux then sat in a band below the RAMs, and each RAM's clock
gate and the tree's buffer after it stood about 45 um from the RAM's clock
pin, which is at the far (north) end of the pin edge. That wire gave 51 to
56 ps of clock slew at the pin.

r16 is the slice flow of commit ac9a98b, which adds
``flow/lane_channels.tcl`` and ``flow/channel_place.tcl``, run to the routed,
filled layout. Its sign-off is run r17.

- Before global placement, each RAM's clock gate is placed in the channel
  beside its clock pin, and the lane's mux cells (the cells of
  ``u_coef_fetch`` that take the same read-data bit of both RAMs: 64, 64 and
  40) are placed level with their read-data pins. All are found from the
  RAM instances and held (FIRM, not resized).
- After the tree, the buffer that it puts between a clock gate and its RAM is
  held in the channel beside the gate.
- The lane channels' blockages are now soft, so the placer keeps other
  logic out and the legalizer accepts the held cells. The line-buffer bank
  channels keep their 50% blockages.

A first try fenced each channel (an exclusive region) instead. The placer
stopped with an internal error in its timing-driven step (an index out of
range in its region handling), so fences were left out.

Global route of r16 ended without overflow, as did r14's. Its first routes
were short of tracks on 1,486 gcell edges (r14: 1,475), and the final usage
is 11.74% (r14: 12.26%). The router does not report overflow by area, so
no channel figure is given beyond the whole slice's zero.

Figures from ``make slice-lanes`` (``flow/report_lanes.tcl``) on the routed
slice, one mode and one corner a session, r14 from its build (commit
4a3fd31) and r16 from commit ac9a98b. Slews and distances are for the six
filter RAMs. The latency and skew columns are those of
``report_clock_latency`` over every clock pin, SRAMs included, with the
derates. The read path runs from a filter RAM's read data through the lane
mux to ``mac_coef``; the coefficient path from ``mac_coef`` into the
multipliers.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Run
     - Filter RAM clock slew, ps
     - Line buffer clock slew, ps
     - Clock gate to pin, um
     - Latency, ps
     - Skew, ps
     - Setup WNS, ps
     - Hold WNS, ps
     - Read path slack, ps
     - Coefficient path slack, ps
     - Mux cells in channels
   * - func
     - SS
     - r14
     - 56.3
     - 24.5
     - 45.9
     - 139.48 to 192.21
     - 52.74
     - 33.6
     - 38.5
     - 465.1
     - 33.6
     - 0
   * - func
     - SS
     - r16
     - 21.3
     - 24.7
     - 1.8
     - 148.08 to 196.01
     - 47.93
     - 38.5
     - 30.4
     - 435.1
     - 38.5
     - 168
   * - func
     - TT
     - r14
     - 52.8
     - 19.7
     - 45.9
     - 102.07 to 145.23
     - 43.16
     - 266.3
     - 19.9
     - 528.0
     - 314.3
     - 0
   * - func
     - TT
     - r16
     - 16.2
     - 19.8
     - 1.8
     - 109.63 to 144.13
     - 34.50
     - 224.9
     - 16.6
     - 513.4
     - 309.0
     - 168
   * - func
     - FF
     - r14
     - 51.0
     - 17.3
     - 45.9
     - 81.79 to 119.24
     - 37.46
     - 333.6
     - 11.2
     - 562.5
     - 461.4
     - 0
   * - func
     - FF
     - r16
     - 13.8
     - 17.5
     - 1.8
     - 87.66 to 115.65
     - 28.00
     - 302.6
     - 6.8
     - 553.2
     - 454.6
     - 168
   * - shift
     - SS
     - r14
     - 56.3
     - 24.5
     - 45.9
     - 139.48 to 192.21
     - 52.74
     - 5566.9
     - 38.5
     - 9522.1
     - 9090.6
     - 0
   * - shift
     - SS
     - r16
     - 21.3
     - 24.7
     - 1.8
     - 148.08 to 196.01
     - 47.93
     - 5512.7
     - 30.4
     - 9492.1
     - 9095.5
     - 168
   * - shift
     - TT
     - r14
     - 52.8
     - 19.7
     - 45.9
     - 102.07 to 145.23
     - 43.16
     - 5700.5
     - 19.9
     - 9585.0
     - 9371.3
     - 0
   * - shift
     - TT
     - r16
     - 16.2
     - 19.8
     - 1.8
     - 109.63 to 144.13
     - 34.50
     - 5659.1
     - 16.6
     - 9570.4
     - 9366.0
     - 168
   * - shift
     - FF
     - r14
     - 51.0
     - 17.3
     - 45.9
     - 81.79 to 119.24
     - 37.46
     - 5767.8
     - 11.2
     - 9619.5
     - 9518.4
     - 0
   * - shift
     - FF
     - r16
     - 13.8
     - 17.5
     - 1.8
     - 87.66 to 115.65
     - 28.00
     - 5736.8
     - 6.8
     - 9610.2
     - 9511.6
     - 168
   * - bist
     - SS
     - r14
     - 56.3
     - 24.5
     - 45.9
     - 139.48 to 192.21
     - 52.74
     - 33.6
     - 38.5
     - 465.1
     - 33.6
     - 0
   * - bist
     - SS
     - r16
     - 21.3
     - 24.7
     - 1.8
     - 148.08 to 196.01
     - 47.93
     - 38.5
     - 30.4
     - 435.1
     - 38.5
     - 168
   * - bist
     - TT
     - r14
     - 52.8
     - 19.7
     - 45.9
     - 102.07 to 145.23
     - 43.16
     - 266.3
     - 19.9
     - 528.0
     - 314.3
     - 0
   * - bist
     - TT
     - r16
     - 16.2
     - 19.8
     - 1.8
     - 109.63 to 144.13
     - 34.50
     - 224.9
     - 16.6
     - 513.4
     - 309.0
     - 168
   * - bist
     - FF
     - r14
     - 51.0
     - 17.3
     - 45.9
     - 81.79 to 119.24
     - 37.46
     - 333.6
     - 11.2
     - 562.5
     - 461.4
     - 0
   * - bist
     - FF
     - r16
     - 13.8
     - 17.5
     - 1.8
     - 87.66 to 115.65
     - 28.00
     - 302.6
     - 6.8
     - 553.2
     - 454.6
     - 168

The clock slew at the filter RAM pins fell from 51 to 56 ps to 14 to 21 ps,
and the slice's skew by 5 to 9 ps. Setup WNS at SS rose by 4.9 ps. Hold WNS
at FF fell from 11.2 to 6.8 ps, under the 10 ps margin that repair
leaves, and TT setup fell by 41 ps. The read path lost 10 to 30 ps, since the
mux now drives the wire down to ``mac_coef``, and keeps over 430 ps of
slack. The M5 and M6 straps over the channels did not bind.

Not checked in r16: flat timing and the project's netlist checks. The hold
figure at FF is the flow's. Sign-off of the same layout (run r17) read
5.5 ps.
