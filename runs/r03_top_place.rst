r03 and r05: placement of the top
=================================

The top was placed with eight copies of the slice's abstract, two rows of
four with the lower row mirrored, 10 um channels and a 40 um spine.

In r03 the worst paths were the functional-mode timing of the scan outputs
against ``clk``::

  scan_out[4]  -84.3 ps
  scan_out[5]  -58 ps
  scan_out[6]  -26 ps
  scan_out[7]  -10 ps

The lower row's chains leave the slices on the spine edge and run about
300 um west to the test pins, which no 377 ps output budget allows. In func
and bist nothing samples ``scan_out``, and shift mode times it against
``tck``, so the constraints now make the functional paths to ``scan_out``
false, with that reason beside the exception. The same run needed two RTL
fixes: the slice instances carried a ``TAPS`` override, which a hardened
block may not, and ``clk_mux`` was a plain assignment that synthesis turned
into a gate passing ``tck`` with ``test_mode`` low. ``clk_mux`` is now two
fixed cells. ``rst_n`` also got a zero input delay, so the synchronizer's
first stage is a constrained endpoint under its one-period bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r05
   * - setup WNS at SS
     - -84.3 ps
     - +53.6 ps
   * - setup TNS
     - -182.3 ps
     - 0
   * - hold WNS, ideal clock
     - +29.8 ps
     - +51.6 ps
   * - cells placed
     - 24,052
     - 23,922

The top's synthesized cell count is 19,035 against the estimate of 12,000.
The eight 16-quad output FIFOs in ``out_pack`` take about 9,700 cells; they
hold the whole loop from window issue to credit return, which the latency
bound needs (see the Vaslui-SCL design review, S1). The worst remaining
setup path at placement is in the TAP's reset fan-out, 498 ps of slack.
