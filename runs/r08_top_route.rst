r08: the top from placement to routed GDS
=========================================

The top was taken from placement through the clock tree, global and
detailed routing, fill and the GDS merge with the routed slice's views. The
clock tree is the tree builder's own, rooted at the clock mux. It reads each
slice clock pin as a sink with the inside latency of the slice's Liberty view
(clock tree paths of 157 to 189 ps at SS), so the spine flops are hung about
155 ps below the slice pins.

A first try listed the tree nets (the mux output, ``tck`` and the 128 clock
gate outputs of ``out_pack``) so that no root buffer went in ahead of the
mux, which costs 34 ps. The gated branches then came out unbalanced::

  [WARNING CTS-0928] By the timer the registers of clk lie 223.1 ps apart

so the builder was left to build the whole clock again. With placement
estimates the slice pins were reached at 277 to 322 ps, over the 300 ps
budget of the trunk and H-tree. The routed and extracted tree reaches them at
244 to 277 ps, within it. The placement estimate prices the trunk's long M5
and M6 wires higher than extraction does.

The first GDS read no abstract of the slice, because the stream reads a
relative LEF path from the DEF's folder and only warned::

  Warning: Macro not found in LEF file: vaslui_slice - creating dummy macro

The slice's abstract is now named by its full path. The lower row was then
still mirrored about y = 4.86 um, below the die, because the abstract has no
ORIGIN. The stream now reads a copy of the abstract with ``ORIGIN 0 0``, and
the top cell spans the die (0 to 302.4 um in y) with the lower slices at
y = 130.95 um, mirrored.

Sign-off timing on the extracted layout passed the electrical checks (19 of
19) and failed slack on one hold path in shift mode at every corner::

  fail hold/shift/FF: -0.020757 ns, u_tap.bist_request$_DFFE_PN0P_/QN to u_row_seq.u_request_sync.stage1$_DFF_P_/D

This is the BIST request crossing from ``tck`` into ``clk``, which in shift
mode runs on ``tck`` on both sides. The flow repairs hold in func mode only,
so the path was never padded. The clock checks had not finished when the run
was recorded.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ps)
     - Hold WNS at SS / FF (ps)
     - Overflow
     - Router markers
     - Cells
     - Area (um2)
   * - placement
     - +63.5
     - 0
     - +33.3 (ideal clock)
     - not routed
     - not routed
     - 23,541
     - 4,582
   * - clock tree
     - +53.1
     - 0
     - +30.7 / +10.0
     - not routed
     - not routed
     - 24,756
     - 4,763
   * - global route
     - +92.4
     - 0
     - +36.1 / +10.8
     - 0
     - not routed
     - 27,274
     - 5,014
   * - detailed route and fill, extracted
     - +119.3
     - 0
     - +37.2 / +6.6
     - 0
     - 0, and 0 after fill
     - 27,274
     - 5,014

Global routing reported::

  [INFO GRT-9038] Overflow of the first routes: 1210 tracks on 832 gcell edges, 832 edges short of tracks.
  [INFO GRT-9038] Overflow: 10 tracks on 10 gcell edges, 10 edges short of tracks.

and its final congestion table held no overflow on M2 to M7 (M4 16.2%, M6
15.2% used). Repair on the global routes added 1,461 buffers and 990 hold
buffers, most of the growth from 24,756 to 27,274 cells.

.. list-table::
   :header-rows: 1

   * - Clock figure, no derates
     - SS, estimated after the tree
     - SS, extracted
     - FF, extracted
   * - slice clock pins
     - 277.1 to 322.2 ps
     - 243.7 to 276.6 ps
     - 155.9 to 180.9 ps
   * - spine flops
     - 430.0 to 479.9 ps
     - 389.2 to 455.7 ps
     - 239.5 to 283.8 ps
   * - flat, slice pins with the view's latency inside
     - 408.7 to 490.2 ps
     - 373.9 to 455.7 ps
     - 235.1 to 287.5 ps
   * - flat skew
     - 81.5 ps
     - 81.8 ps
     - 52.4 ps

The flat figures come from the timer's clock latency with the internal
latency of the slice view added, rising edges. They are an estimate, since
the view gives one latency a slew and not the spread of the slice's own
registers.
