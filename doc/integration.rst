Vaslui-SCL integration
======================

Vaslui-SCL is a learned-filter, edge-aware 2x upscaler for 10-bit luma,
hardened on ASAP7 for ``clk`` at 943 ps (1.06 GHz) and, as a second speed
grade of the same RTL, at 833 ps (1.2 GHz). The block ``vaslui`` is
a spine of top logic with eight placed copies of one hardened slice,
``vaslui_slice``, and 80 SRAMs in all.

Figures name their run. Run r21 is ``make signoff`` from a clean checkout
of commit 26b288d against the release bars, which gave SIGNOFF PASS at both
levels. It is the layout of release 1.1, with spare cells and one hold ECO
at each level, and it repeats the layout of run r20 exactly. Run r18 is
the layout of release 1.0 (commit e922d69), with the lane mux and filter
RAM clock gates in the slice's lane channels, and run r14 the earlier
signed-off layout. Run r22 is ``make GRADE=fast signoff`` on the fast
grade's layouts, which gave SIGNOFF PASS at both fast levels without the
release bars. Release 1.2 (commit cb393dd) holds both grades: its clean
release runs r25 (943 ps) and r26 (833 ps) rebuilt the layouts of r21 and
r22 byte for byte and gave SIGNOFF PASS at all four levels against the
release bars, so the figures of r21 and r22 below are those of release
1.2. Run r27 built release 1.3's ECO levels on those layouts in the
development build and signed them off without the release bars, and the
release runs r30 and r31 at commit f43f2b7 gave SIGNOFF PASS at all eight
levels against the release bars and passed every own step, so release 1.3
is commit f43f2b7. Later commits mend four defects of the spine (release
notes, Known defects) and lay both tops out again on release 1.2's slices.
Runs r33 (943 ps) and r34 (833 ps), ``make signoff`` and ``make GRADE=fast
signoff`` at commit cf14171 in the development build, gave SIGNOFF PASS at
all eight levels of both grades on those tops, without the release bars.
No release holds them yet. Their Liberty views replace the releases' in
``views/`` and ``views/fast/``, so a chip that takes release 1.2 or 1.3
takes the views from that release's commit. Run r32 is the development work
on the mended spine before r33 and r34. Figures that name r33, r34 or r32
are those of the present tops; the others are those of the releases.

Speed grades
------------

The block comes in two speed grades of the same RTL, in the same outline and
with the same pins, so a chip can take either grade without a change to its
floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Standard grade
     - Fast grade
   * - ``clk``
     - 943 ps (1.06 GHz)
     - 833 ps (1.2 GHz)
   * - views
     - ``views/``
     - ``views/fast/``
   * - hand-off folder
     - ``build/LEVEL/handoff``
     - ``build/fast/LEVEL/handoff``
   * - build
     - ``make handoff``
     - ``make GRADE=fast handoff``
   * - power at peak, one slice
     - 20.69 mW, leakage 1.37 mW (run r32)
     - 24.02 mW, leakage 1.50 mW (run r32)
   * - static IR drop at peak, slice
     - 0.21% (run r32)
     - 0.23% (run r32)
   * - power at peak, whole block
     - 173.38 mW (run r33)
     - 201.04 mW (run r34)
   * - static IR drop at peak, top
     - 0.39% (run r33)
     - 0.45% (run r34)
   * - static IR drop at 1.25 times peak, top and slice added
     - 0.75% (runs r33 and r32)
     - 0.85% (runs r34 and r32)
   * - power over the whole workload run, whole block, released tops
     - 157.9 mW (run r21)
     - 182.8 mW (run r22)
   * - sustained rate on the workload
     - 8457.1 Mpixel/s (runs r32 and r33)
     - 9573.9 Mpixel/s (runs r32 and r34)

Both grades' views carry the same cell names (``vaslui`` and
``vaslui_slice``), so a chip reads the views of one grade only, from one
folder. The fast grade's abstracts equal the standard ones in outline, pins
and pin order (``make lef-match``). Their obstructions also cover the SLVT
implant layers, since the fast levels hold SLVT cells.

The hand-off constraints of each grade set ``clk`` at its own period. The
budgets outside the block are the same absolute figures in both grades:
470 ps for every ``in_`` port, ``in_ready`` included, 380 ps for every
``out_`` port and 4 ns for the test ports against ``tck``. Inside the top
the fast grade therefore keeps 333 ps on the ``in_`` paths (443 ps in the
standard grade) and 423 ps on the ``out_`` paths (533 ps). The scan ports
take 40% of the period in the functional modes, 333 ps in the fast grade
against 377 ps. ``tck`` stays at 10 ns in both.

The power grid and the bump map are the same. The fast grade's peak power
is 16% higher (201.04 against 173.38 mW, runs r34 and r33), from the
higher clock rate and the leakage of its LVT and SLVT cells, and its drop
at 1.25 times its own peak stays well within the 3% budget (0.85% for the
two levels added). The SRAM power rule scales
with the access rate, 2.83 mW for a macro accessed every 833 ps cycle.

Reserved output codes (release 1.3)
-----------------------------------

Release 1.3 clamps every output pixel to 4 to 1019, so ``out_data`` (and
each slice's ``quad_data``) never carries codes 0 to 3 or 1020 to 1023,
which 10-bit serial video links keep for their timing reference words. The
specification's Reserved output codes section gives the clamp. Nothing
else changes at the ports: pins, outline, port budgets, latency (24 cycles)
and throughput are release 1.2's. A chip takes either release, and either
grade, and reads the views of one of them only, since all carry the cell
names ``vaslui`` and ``vaslui_slice``.

Release 1.3 is an ECO on release 1.2's layouts, made from spare cells in
each slice. The top's database is release 1.2's, unchanged, and each
slice keeps its placement and base layers, so a chip that has placed
release 1.2 keeps its floorplan and takes new metal inside the slices.

.. list-table::
   :header-rows: 1

   * - Item
     - Standard grade, 943 ps
     - Fast grade, 833 ps
   * - sign-off configurations
     - ``vaslui_slice_codes``, ``vaslui_codes``
     - ``vaslui_slice_fast_codes``, ``vaslui_fast_codes``
   * - slice views (LEF, func and shift Liberty)
     - ``views/codes/``
     - ``views/fast/codes/``
   * - hand-off folders
     - ``build/codes/LEVEL/handoff``
     - ``build/fast/codes/LEVEL/handoff``
   * - build
     - ``make codes-layout codes-handoff``
     - ``make GRADE=fast codes-layout codes-handoff``

The slices' abstracts equal release 1.2's in outline, pins and pin order
(``make codes-lef-match``), and the top's abstract and netlist are release
1.2's. The clamp's own paths end inside the slice, but the changed slices'
timing models also differ where a rerouted net of the ECO runs beside
another one, since the extraction counts the coupling to ground. In run r27,
in the func model at SS, 51 of the standard slice's 1,136 tables and 38 of the
fast slice's moved by more than 0.5 ps (a median of 1.2 and 2.1 ps), the
most on the setup and hold of ``cfg_data[60]`` (5.7 ps, standard) and
``cfg_data[53]`` (10.4 ps, fast), and one table of the clock to
``quad_data[21]`` (standard) was written on other load points. The tops
were timed and signed off again on these views, and the tops' own models
moved by hundredths of a picosecond. The GDS of each level changes in the slices' metal only.

Views
-----

``make handoff`` builds the views of each level, one timing session for
each mode and corner, and writes them with a manifest to the level's
``handoff`` folder in the build area.

.. list-table::
   :header-rows: 1

   * - View
     - Files (``LEVEL`` is ``vaslui`` or ``vaslui_slice``)
   * - layout
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``
   * - timing model
     - ``LEVEL_MODE_CORNER.lib`` for the modes func, shift and bist at the
       corners ss, tt and ff
   * - netlist
     - ``LEVEL.v``
   * - parasitics
     - ``LEVEL_ss.spef`` and ``LEVEL_ff.spef``, of func
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` and ``LEVEL_bist.sdc``
   * - manifest
     - ``manifest.txt``: run name, commit, whether the tree was dirty, and
       the size and SHA-256 of every file

``make handoff RUN=name`` records the run name in the manifest. After both
levels are written, ``make handoff`` checks each level's netlist against its
own func model at SS. The kit's rules hold one RC model, so the SS and FF
parasitics are the same extraction.

Each level's LEF and its func and shift Liberty at every corner are kept in
``views/``, copied from the build by ``make handoff-commit``. Each file's
first line names its generator. Sign-off's rebuilt check compares them with
the views of every new build (Liberty figures within 1% or 0.5 ps), so a
committed view always belongs to the layout that was signed off.

Every arc of a timing model counts from the edge at the level's clock port
(``clk``, or ``tck`` for the TAP's ports), so the level's own insertion
delay is inside each arc. The port budgets of the SDC count from the mean
clock arrival at the port registers instead (a reference pin inside the
level). A model therefore needs no clock latency of its own, while the
netlist with its SPEF needs the SDC.

The models' delay arcs (clock to output) carry no on-chip variation, while
their setup and hold arcs include it. The integrator must therefore put the
level's 5% early and late cell derate on the model's delay arcs, as the
top's own constraints do for the slice. No model carries the clock
reconvergence credit between its own tree and the integrator's, so it is
pessimistic by that credit.

The model check (``make handoff-check``) times each level's routed netlist
with its SS parasitics and its func constraints, and then the func SS model
alone in a wrapper of the level's ports, with every port budget moved to the
clock port by the measured arrival at its reference pin. Setup and hold
slack must agree within 5 ps at every data port. Clock ports are compared
through the arcs of the data ports, and the top's ``rst_n`` and ``trst_n``
are left out, since their bound (one period without clock latency) cannot be
written against arcs that count from the clock port. On the views of run
r33 every port agreed: 446 checks at the slice within 0.51 ps, and 238 at
the top within 1.11 ps (r34: 0.34 and 1.00 ps; r21: 0.51 and 0.68 ps).

Outline and pins
----------------

The die of ``vaslui`` is 604.422 x 302.4 um (182,777 um2, the same outline
in runs r14 to r21), and the slice die is 141.102 x 122.58 um. The slices stand
in two rows of four beside a horizontal spine 40 um high, and the top routes
M1 to M7, with M8 and M9 for power only.

Every signal pin is on M4, at the west or east die edge, within the spine's
height. The table gives the pins of the routed top of run r21 (the same as in r14 and r18, since the abstract is unchanged), with y
measured from the south die edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Pins
     - Edge
     - y (um)
   * - ``in_valid``, ``in_type[1:0]``, ``in_data[19:0]``
     - in
     - 23
     - west
     - 153.948 to 167.196
   * - ``in_ready``
     - out
     - 1
     - west
     - 154.524
   * - ``rst_n``
     - in
     - 1
     - west
     - 152.220
   * - ``clk``
     - in
     - 1
     - west
     - 151.068
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 4
     - west
     - 147.612 to 149.916
   * - ``tdo``
     - out
     - 1
     - west
     - 148.188
   * - ``test_mode``, ``scan_en``
     - in
     - 2
     - west
     - 145.308 to 145.884
   * - ``scan_in[7:0]``
     - in
     - 8
     - west
     - 139.548 to 143.580
   * - ``scan_out[7:0]``
     - out
     - 8
     - west
     - 134.940 to 138.972
   * - ``out_ready``
     - in
     - 1
     - east
     - 133.356
   * - ``out_valid``, ``out_sof``, ``out_eol``, ``out_data[79:0]``
     - out
     - 83
     - east
     - 132.924 to 168.780
   * - ``VDD``, ``VSS``
     - supply
     - 96 straps each
     - whole width
     - M9, full height

Every signal port is registered next to its pin. Port functions are in the
Vaslui-SCL interface (Top level ports).

Clocks
------

``clk`` is the core clock at 943 ps, or 833 ps in the fast grade. ``tck`` is the test clock at 10 ns and
is asynchronous to ``clk``. Both enter on the west edge. A clock mux at the
root passes ``tck`` to the whole core when ``test_mode`` is 1, and the TAP
runs on raw ``tck``. Inside the block, a placed trunk and H-tree reach the
eight slice clock pins, and each slice grows its own tree.

The insertion delay is the arrival of ``clk`` at every flop and SRAM clock
pin, from the ``clk`` pin, with the derates taken off.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Source
   * - insertion, earliest to latest
     - 370.5 to 434.6 ps
     - 242.4 to 289.7 ps
     - flat timing of both levels, run r33
   * - skew
     - 64.1 ps
     - 47.3 ps
     - flat timing of both levels, run r33
   * - insertion, latest
     - 424.7 ps
     -
     - the flow's final timing of the top (r32's layout)
   * - skew
     - 67.5 ps
     -
     - the flow's final timing of the top (r32's layout)
   * - trunk and H-tree to the slice pins
     - 258.9 ps
     -
     - the flow's final timing of the top (r32's layout)
   * - fast grade: insertion, earliest to latest
     - 358.1 to 443.3 ps
     - 238.9 to 298.6 ps
     - flat timing of both fast levels, run r34
   * - fast grade: skew
     - 85.2 ps
     - 59.7 ps
     - flat timing of both fast levels, run r34
   * - fast grade: trunk and H-tree to the slice pins
     - 256.7 ps
     -
     - the flow's final timing of the fast top (r32's layout)

The specification allows at most 600 ps of insertion at SS and 100 ps of
skew over the whole block. The flow's figures are its estimate from the top
with the slices' timing views, and the flat figures come from both routed
netlists with their parasitics.

Port budgets
------------

Every budget is the time outside the block, in either direction, against
the mean arrival of the named clock at the block's port registers, so the
chip's registers that face the block must be balanced to the block's
insertion delay. Every minimum is 0 ps, so every clocked
port keeps a hold check.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func and bist (ps)
     - shift (ps)
   * - ``in_valid``, ``in_type``, ``in_data``, ``in_ready``
     - ``clk``; ``tck`` in shift
     - 470
     - 4,000
   * - ``out_ready``, ``out_valid``, ``out_data``, ``out_sof``, ``out_eol``
     - ``clk``; ``tck`` in shift
     - 380
     - 4,000
   * - ``scan_in``
     - ``clk``; ``tck`` in shift
     - 377 (fast grade: 333)
     - 4,000
   * - ``scan_out``
     - ``tck`` in shift
     - not timed
     - 4,000
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 4,000
     - 4,000
   * - ``rst_n``, ``trst_n``
     - none
     - at most one period (943, fast grade 833) to the first flop, no hold
     - at most one period, no hold
   * - ``test_mode``, ``scan_en``
     - none
     - static at 0
     - static at 1

``tdo`` changes on the falling edge of ``tck`` and is sampled on the rising
one. ``scan_out`` shows the last chain flop of each slice in func and bist,
which nothing samples, so it is timed in shift alone.

The budgets hold under these conditions:

- every input driven by ``BUFx4_ASAP7_75t_R``, every output loaded with
  10 fF
- 30 ps setup and 8 ps hold uncertainty on both clocks
- 5% early and late derates on cells and nets
- transitions of at most 200 ps on every net

In run r33 every port budget passed sign-off at both levels in every mode
at SS, TT and FF (the slice's in r32). In shift mode the top's sign-off
also times the spine's paths into the slices' ``scan_in`` pins through the
slice views: the worst has +9,309.4 ps of setup at SS and +72.5 ps of hold
at FF. In run r34 every port budget of the fast grade passed in the same
way, ``in_ready`` with +132.3 ps of setup at SS, and the slice ``scan_in``
paths had +9,371.4 ps and +66.0 ps.

Supplies and power
------------------

``VDD`` and ``VSS`` are the block's only supply pins, each 96 vertical M9
straps 1.6 um wide across the whole height, one pair every 6.25 um. Below
them run M8 and M9 meshes for power, M7 straps from M6 to M8, and in each
slice M5 and M6 straps over M1 and M2 rails.

The block is fed from a bump array at a 50 um pitch over the outline, 12
columns by 6 rows with 16 um pads, VDD and VSS alternating in a checkerboard
(36 each). The first bump is at (27.211, 26.200) um and the last at
(577.211, 276.200) um. ``make bumps`` writes the bump map from the outline.

Static IR drop is budgeted at 3% of the supply at 1.25 times peak power,
which is 2.4% at peak because the drop is linear in current. The block takes
1.6% in the top and 0.8% inside a slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget at peak
     - Peak, 943 ps (runs r33, r32)
     - Peak, 833 ps (runs r34, r32)
     - Whole run, release 1.2 (r21, r22)
   * - static IR drop, top
     - 1.6%
     - 0.39%
     - 0.45%
     - 0.35%, 0.41%
   * - static IR drop, inside a slice
     - 0.8%
     - 0.21%
     - 0.23%
     - 0.20%, 0.23%
   * - both added, at 1.25 times peak
     - 3% (at 1.25 times peak)
     - 0.75%
     - 0.85%
     - 0.69%, 0.79%
   * - power, whole block
     -
     - 173.38 mW
     - 201.04 mW
     - 157.9 mW, 182.8 mW
   * - power, one slice
     -
     - 20.69 mW
     - 24.02 mW
     - 18.86 mW, 21.85 mW

Peak power is taken on the top bench's workload (``test=workload``),
full-rate noise texture, over its steady rows, which the bench prints as
the bounds of the power window; the slice's own run has a window of its
own, from its first row taken to its last row done. The release runs took
the whole run, which also holds the reset, the filter load, the lines
before the first row and the idle end, so their figures lie below peak.
Of the 173.38 mW of run r33, 165.52 mW is in the eight slices, each of
which spends 11.08 mW of its 20.69 mW in its SRAMs (run r32); at 833 ps
192.17 of 201.04 mW, and 12.37 of 24.02 mW. The drops add the worse rail
of each level. The maps of each rail at peak are in ``doc/images``
(``ir_vaslui_vdd.png`` and the three beside it; the fast grade's in
``doc/images/fast``), and the IR records of runs r33 and r34
(``runs/ir_record.rst``, ``runs/fast/ir_record.rst``) give the worst
points.

Resets
------

``rst_n`` resets the core and is active low. It passes two synchronizer
flops on the core clock, so it acts only while the core clock runs, and
both of its edges reach every flop on the same edge, four or five rising
edges of the core clock after the pin changes. The core's reset flops use a
synchronous reset, because no ASAP7 scan flop has an asynchronous one.

``trst_n`` resets the TAP asynchronously and is active low. It does not
reset the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - ``rst_n`` low
     - at least 2 rising edges of the core clock (``tck`` while
       ``test_mode`` is 1), with that clock running
   * - ``trst_n`` low
     - at least one ``tck`` period (10 ns), with ``tms`` high while it is
       released
   * - order at power-up
     - both asserted, ``rst_n`` released no earlier than ``trst_n``
   * - ``test_mode`` during reset
     - 0, or ``tck`` running, since in shift mode the core clock is ``tck``

``rst_n`` must not be released before ``trst_n``, because the core's BIST
request detector samples the TAP's request bit, which is unknown until
``trst_n`` has acted. ``in_ready`` and ``out_valid`` are low while the logic
behind them is in reset, and beats accepted before the reset takes effect
are lost. The filter RAMs and line buffers keep their contents through
``rst_n``, except that a filter load cut by ``rst_n`` leaves the filter
being written undefined.

Test
----

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - Mode
     - Core clock
   * - 0
     - 0
     - func or bist
     - ``clk``
   * - 1
     - 1
     - shift
     - ``tck``

``test_mode`` is static. There are eight scan chains, chain n from
``scan_in[n]`` through a segment of the spine and then ``u_slice``\ n to
``scan_out[n]``. Each slice holds 3,333 scan flops and the spine 8,188, and
each chain inverts the data. The TAP and the synchronizers are on no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan flops (runs r21 and r33)
   * - 0 to 6
     - 4,357 each
   * - 7
     - 4,353

The chain lengths were measured by shifting 256 bits through every chain of
the routed netlists in run r21, and again on the mended spine's tops in
runs r33 and r34; spare cells hold no flops, so they are those of release
1.0.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows the IEEE 1149.1 state machine with a four-bit instruction
register, which captures 0001 and is reset to IDCODE in Test-Logic-Reset.
Every register shifts least significant bit first, and any other code
selects BYPASS.

.. list-table::
   :header-rows: 1

   * - IR
     - Register
     - Bits
     - Use
   * - 0001
     - IDCODE
     - 32
     - captures 0x15C1A001
   * - 0010
     - BIST_CTRL
     - 1
     - captures the request bit, and Update-DR loads it with the shifted
       bit; a rise from 0 to 1 starts BIST
   * - 0011
     - BIST_STATUS
     - 81
     - bit 0 done, bit 1 + 10s + m fail of macro m of slice s; read only
   * - 0100
     - ERROR_STATUS
     - 7
     - sticky error flags of the ``clk`` domain; read only
   * - other
     - BYPASS
     - 1
     - captures 0

Memory BIST
~~~~~~~~~~~

BIST runs at speed on ``clk``, with ``test_mode`` and ``scan_en`` at 0
(the bist mode of the constraints). The procedure is:

1. Shift 0010 into the instruction register.
2. Write BIST_CTRL with 1, after writing 0 if it already holds 1.
3. Shift 0011 into the instruction register and read BIST_STATUS until
   bit 0 (done) is 1.
4. Read the 80 fail bits, which are valid only with done.
5. Load the filters again before the next frame, because the March leaves
   test patterns in the filter RAMs and line buffers.

On the start the block drops ``in_ready``, lets the windows in flight leave,
abandons the frame and runs March C- on every slice's ten macros at once. In
runs r21, r33 and r34 a slice's routed netlist set done after 2,564 ``clk``
cycles. The
whole block, started through the TAP, held ``in_ready`` low for 2,632
``clk`` cycles (the drain of the spine and the March), and done could be
read 271 ``tck`` cycles after the update of BIST_CTRL. The run passed on
the routed netlists of both levels and failed on exactly the macro made
faulty. A run stopped by ``rst_n``
never sets done. A start whose Update-DR ends at least 4 cycles of ``clk``
after ``rst_n`` falls, with ``rst_n`` still low, runs once the reset has
ended; one whose Update-DR ends earlier may be taken before the reset acts
and cut by it, and then needs 0 and then 1 written again after the reset
(specification, Resets). ``tck`` may be stopped during a run.

ECOs and spare cells
--------------------

Both levels hold spare cells for metal-only changes after the hand-off: 40
groups in the slice and 45 in the top, each of two inverters, a NAND2, a
NOR2, an AOI22, an OAI22, an AO22 (a mux with one inverter), an XOR2, four
BUFx2 and a BUFx4, with their inputs on two tie-low cells and their outputs
open. The specification's Floorplan section gives the plan and where the
groups sit. The spares are named ``spare_G_N``; a spare is free while its
inputs are on its group's tie nets (``spare_G_low0``, ``spare_G_low1``)
and its output is open. There are no spare flops, so a change that needs a
register needs new cells.

An ECO is a change file in ``eco/`` that the flow's ECO stage applies to
the routed and filled base of a level (``make slice-eco``, ``make
top-eco``). The stage only rewires: it connects spares, reroutes the nets
that it touched and writes the level's final database, DEF, netlist, SPEF
and, through the usual targets, GDS and views. Sign-off's frozen check then
compares the final layout with the base and keeps:

.. list-table::
   :header-rows: 1

   * - Kept
     - Meaning
   * - ports, pins, pin order, outline
     - the abstract's outline and pin shapes, so the chip's floorplan and
       routing to the block stand
   * - clock tree
     - the tree's cells, places and sinks
   * - placement, base layers
     - every cell, fill included, in its place: only wires and vias change

A hold ECO of a slice, made before the top is laid out, changes the
slice's views, so the top is laid out again on them, and the top's own ECO
starts from that new base. A functional change after release starts from
the released slice instead (the stage's ``gate`` and ``move`` commands,
from a named start database), and the top keeps its database and is signed
off again on the changed slice's views, as for release 1.3. The flow's
notes describe both, and a change with new cells, which has not been run.

Release 1.1 carries one ECO at each level, both for hold. The slice's puts
27 spare buffers ahead of the endpoints that sign-off timed under 13 ps of
hold at FF on the base, so that its hold at FF is at least 10 ps in every
mode. The top's puts 14 ahead of those under 11 ps.

Release 1.3 adds a functional ECO in each grade's slice, the output clamp
of the Reserved output codes section above: 19 spares of seven groups
(seven NAND2, seven NOR2, two inverters and three AO22) and 12 moved pins,
with 43 nets rerouted and nothing placed, sized or removed. The spares that
remain free are the slice's 40 groups less the 27 (26 at 833 ps) hold
buffers and these 19.

Sign-off and what it did not check
----------------------------------

The released block rests on run r21: SIGNOFF PASS at both levels against
the release bars, then flat timing of both levels in every mode at SS and
FF, the model check of both levels' hand-off, the netlist checks of reset,
scan and BIST, latency and the SRAM power rule, all passing on the same
layouts. The mended spine's tops rest on runs r33 and r34, which gave
SIGNOFF PASS at every level in the development build, without the release
bars, and passed the same own checks (r33 all but one faulty-input step,
mended after the run and then passed alone).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r18 (release 1.0)
     - Run r21 (release 1.1)
     - Run r33 (mended spine)
     - Run r34 (mended spine, 833 ps)
   * - slice setup, SS (sign-off)
     - +42.4 ps
     - +43.2 ps
     - +43.2 ps (r32)
     - +34.4 ps (r32)
   * - slice hold, FF (sign-off)
     - +5.5 ps
     - +13.1 ps
     - +13.1 ps (r32)
     - +13.0 ps (r32)
   * - top setup, SS (sign-off)
     - +76.6 ps
     - +82.0 ps
     - +86.5 ps
     - +39.9 ps
   * - top hold, FF (sign-off)
     - +8.9 ps
     - +11.0 ps
     - +11.0 ps
     - +11.0 ps
   * - flat setup, SS
     - +42.0 ps
     - +43.0 ps
     - +43.0 ps
     - +28.6 ps
   * - flat hold, FF
     - +8.9 ps
     - +11.0 ps
     - +11.0 ps
     - +11.1 ps
   * - flat hold inside the slices, FF
     - +9.7 ps
     - +13.1 ps
     - +13.1 ps
     - +13.1 ps
   * - flat hold from the input ports, FF
     - +28.7 ps
     - +24.9 ps
     - +39.6 ps
     - +28.4 ps
   * - flat hold to the output ports, FF
     - +67.5 ps
     - +61.6 ps
     - +71.1 ps
     - +36.9 ps

The timing records of runs r33 and r34 (``runs/timing_record.rst``,
``runs/fast/timing_record.rst``) give every mode at SS and FF for both
levels and the three worst paths of each.

These points were not checked, and the chip team must allow for them:

- The SRAMs' Liberty is typical only. Power and IR drop are therefore
  estimates, and flat timing puts a 10% derate on the SRAMs.
- DRC at the top ran on 379 of 1,891 windows in r21 and left out 384,641
  markers in 16 rules that stock blocks break too (r33: the same windows,
  384,439 markers; r34: 384,741).
- The top's hold ECO buffered the endpoints under 11 ps of hold at FF, so
  the top keeps 1 ps over the 10 ps margin where the slice keeps 3; the
  top's hold at FF is +11.0 ps at sign-off and in flat timing.
