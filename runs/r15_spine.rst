r15: the spine's placement plan
===============================

In r14 the spine's units were placed by global placement alone, and they
gathered between slice columns 1 and 3. ``in_stage`` sat 185 um from the
west input pins, and the input ports had the least slack of all port paths.
The packer's output registers sat at 478 um, 125 um short of the east
pins. The broadcast's column copies and the router's ports already sat at
their slice pins, and the FIFOs sat in one group in columns 2 and 3.

The floorplan now builds guide boxes from a list in the top settings (one
region and group each, found by instance name). The scan swap makes each
flop anew, so the placement script puts every scan twin back into its
flop's group at the top. laypnr takes the region types INCLUSIVE and
SUGGESTED alike: group members stay inside the box, and global placement
keeps other cells out of it. A box is therefore no soft guide, and it must
stay small.

Four placement runs were made on the r14 floorplan, slices and pins, each
``make top-place`` from a changed guide list:

a. boxes for ``in_stage``, ``pkt_decode`` and ``tap`` in column 0, the
   broadcast's first stage at the die centre and the packer east of 400 um.
   The ``pkt_decode`` and ``tap`` boxes were the same box, and detailed
   placement stopped::

     [INFO DPL-0034] Detailed placement failed on the following 2089 instances:
     [ERROR DPL-0036] Detailed placement failed.

b. without the column 0 boxes. The packer box pushed the packer's input
   registers for slices 6 and 7 into the 4.5 um strip east of the slices and
   the broadcast's column 3 copy to 388 um. The scan head of chain 7 then
   ran across the die (scan_in[7] to ``u_row_seq.hold[7]``, -242.4 ps)::

     [INFO GPL-0047] Routing estimate: top 1% at 6.498 of the target, top 5% 3.409 horizontal, 2.193 vertical, wire 390441 um.

c. the centre and packer boxes inset 8.1 um from the slice edges, leaving
   the slice pins free. The port paths gained, but the column copies moved
   towards the centre, ``row_seq`` lost 20 ps and the wire grew 16%::

     [INFO GPL-0047] Routing estimate: top 1% at 1.584 of the target, top 5% 1.446 horizontal, 1.093 vertical, wire 357001 um.

d. ``in_stage`` alone, in a box from 0.54 to 40 um at the west pins. This
   is the committed plan (commit 04b7d65)::

     [INFO GPL-0047] Routing estimate: top 1% at 0.976 of the target, top 5% 0.858 horizontal, 0.464 vertical, wire 283489 um.
     setup_wns_ps 58.4
     setup_tns_ps 0.0

Timing is at SS on the placed layout with placement parasitics, as the
placement stage reports it. The broadcast and packer paths were read with
``report_checks`` restricted to the named cells and pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14, before (4a3fd31)
     - r15 b
     - r15 c
     - r15 d (04b7d65)
   * - legalized HPWL after repair
     - 294,703 um
     - 429,064 um
     - 340,670 um
     - 299,828 um
   * - setup WNS and TNS
     - +69.4 ps, 0
     - -242.4 ps, -242.4 ps
     - +48.9 ps, 0
     - +58.4 ps, 0
   * - worst ``cfg_bcast`` column copy to slice pin
     - +320.6 ps
     - +239.1 ps
     - +197.5 ps
     - +232.4 ps
   * - ``cfg_bcast`` first stage to column copy
     - +259.0 ps
     - +503.8 ps
     - +458.3 ps
     - +328.7 ps
   * - worst ``out_pack`` path (``turn`` to output registers)
     - +72.5 ps
     - at least +82.6 ps
     - +61.1 ps
     - +58.4 ps
   * - input ports to ``in_stage``, ``in_ready``
     - +89.5 ps, +89.8 ps
     - +166.6 ps, +195.9 ps
     - +136.3 ps, +202.4 ps
     - +154.6 ps, +200.0 ps
   * - output registers to ``out_`` ports
     - +160.6 ps
     - +199.7 ps
     - +220.7 ps
     - +161.8 ps
   * - placement routing estimate, top 1%
     - 0.972
     - 6.498
     - 1.584
     - 0.976
   * - density overflow
     - 0.0991
     - 0.0971
     - 0.0968
     - 0.0988
   * - global routing overflow
     - 0 tracks (after CTS)
     - not run
     - not run
     - not run

Run d gains 65 ps on the input paths and 110 ps on ``in_ready`` for 1.7%
more wire. Its WNS is 11 ps below r14 on the packer's ``turn`` select,
which the guide does not touch, so it is taken as the placer's spread
between runs and not as a cost of the box. The worst path from a slice's
``pix_ready`` to its router port fell from +137.1 to +88.7 ps.

Unchecked: global routing and the congestion map of run d (only the
placer's estimate was read), the clock tree, routing and sign-off with the
guide, and the repeatability of the placer between runs. The scan heads of
the eastern chains cross the die from the west ``scan_in`` ports in every
run (+91.6 ps for chain 7 in r14), which was left as it is.
