r07: the slice routed
=====================

The slice went from placement through the clock tree, global and detailed
routing on M1 to M6, fill, GDS and views. The first detailed route left 669
router markers, 676 of the 680 after fill in the pin columns of the two R0
line buffers, ``u_lb1`` and ``u_lb3``: their pins sit exactly on M5 tracks
and the router reached them from M5 above. An M5 obstruction strip over
every macro pin edge during routing, removed afterwards, cleared them.

The first sign-off of slack, electrical and clocks on the routed slice then
failed electrical on two items::

  slew/func/SS    18 pins over; worst u_mbist.addr[11]$_DFFE_PP_/SE 0.2061 ns (at most 0.2)
  port_buffers    110 ports meet logic with no buffer or pad between

The router's timer shows no slew on nets that case analysis holds
constant, so its repair never saw the ``scan_en`` tree; that tree is now
repaired with the case analysis lifted. Every port now gets a buffer at the
clock-tree stage, ``scan_en`` by an explicit buffer, since the port
buffering skips it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup at SS
     - Hold SS / FF
     - Sign-off slack, electrical, clocks
   * - 1
     - pin-edge strips
     - +33.2 ps
     - +32.2 / +8.4 ps
     - electrical fails
   * - 2
     - port buffers, scan-enable repair
     - +15.8 ps
     - +40.7 / +11.1 ps
     - not run
   * - 3
     - setup repair margin of 20 ps
     - +34.2 ps
     - +39.4 / +10.3 ps
     - pass (+43.0 / +10.5 ps)
   * - 4
     - current RTL (mbist reset change)
     - +44.1 ps
     - +37.2 / +11.8 ps
     - pass (+50.4 / +8.3 ps)

Run 4, as sign-off measured it: clock latency 154.6 ps, skew 15.2 ps, port
skew 9.4 ps, clock slew 34.0 ps; 50.52% utilization; 159,652 um of wire,
none above M6; global-route overflow 0 on every layer. The SRAM clock pins
hang on the register tree behind their access gates.

Not run on this layout: DRC, LVS, the power grid, power and IR drop,
equivalence of the routed netlist, gate-level simulation.
