Vaslui-SCL constraints
======================

Each level has one SDC file that holds the three modes of the Vaslui-SCL
specification, Modes: ``constraints/vaslui_slice.sdc`` for the slice and
``constraints/vaslui.sdc`` for the top. The environment variable ``SDC_MODE``
selects ``func``, ``shift`` or ``bist``. Synthesis and layout use ``func``,
the default, and sign-off reads each file once for every mode. Times are in
ps and loads in fF.

The period of ``clk`` is that of the speed grade, from the grade table in
``constraints/grades.tcl`` beside the SDC files: 943 ps for the standard
grade and 833 ps for the fast grade, chosen by the environment variable
``GRADE`` (``standard`` when unset). Every delay below that follows from the
period is derived from it in the SDC. The tables give the standard grade's
values, and the fast grade's where they differ.

The files are written to be read again after the clock tree with
``::clock_tree_built`` set to 1. The clocks are then propagated, and every
port budget takes the reference pin that ``at_mean_arrival`` picks, so that it
counts from the mean clock arrival at the registers rather than from the
ideal edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Level
     - Modes
     - Clock
     - Port
     - Period
     - Uncertainty, setup and hold
   * - slice
     - func, bist
     - ``clk``
     - ``clk``
     - 943 (fast: 833)
     - 30, 8
   * - slice
     - shift
     - ``tck``
     - ``clk``
     - 10,000
     - 30, 8
   * - top
     - func, bist
     - ``clk``
     - ``clk``
     - 943 (fast: 833)
     - 30, 8
   * - top
     - all
     - ``tck``
     - ``tck``
     - 10,000
     - 30, 8

The slice has a single clock port. In shift mode the top's ``clk_mux`` passes
``tck`` to it, so the slice's SDC names that clock ``tck``. At the top, ``clk``
is not created in shift mode because ``clk_mux`` passes ``tck`` to the whole
core.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk`` port (top)
     - ``u_mbist.running`` (slice)
   * - func
     - 0
     - 0
     - clock
     - free
   * - shift
     - 1
     - 1
     - held at 0
     - free
   * - bist
     - 0
     - 0
     - clock
     - 1

``u_mbist.running`` is the ``bist_sel`` input of every RAM wrapper
(``lb_ram``, ``coef_ram``). It is left free in func mode, so both sides of
each wrapper's mux are timed there at speed. In bist mode it is held at 1,
which times the March paths into the macros on their own.

Variation and limits
--------------------

Cell and net delays are derated by 5% early and late. The two SRAMs
(``fakeregfile_128x64``, ``fakeram_256x64``) have only a typical view, so
their cell delays are derated by 10% each way. At the top the slices are
timed by their own Liberty views, one for each corner, and take the 5% of
other cells.

Every net is held to a transition of 200 ps, against the libraries' 320 ps,
so that high-fanout nets such as ``scan_en`` and the reset copies are
buffered at layout. Capacitance and fanout are left to Liberty.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF, as the specification's limits give.

Port budgets
------------

Each delay is the time outside the block, in either direction, against the
named clock. Every ``-min`` delay is 0, so every clocked port keeps its hold
check.

.. list-table:: Top
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Outside
   * - ``in_valid``, ``in_type``, ``in_data``, ``in_ready``
     - func, bist
     - ``clk``
     - 470
   * - ``out_ready``, ``out_valid``, ``out_data``, ``out_sof``, ``out_eol``
     - func, bist
     - ``clk``
     - 380
   * - ``scan_in``, ``scan_out``
     - func, bist
     - ``clk``
     - 377 (fast: 333), 40% of the period in whole ps
   * - ``tms``, ``tdi``, ``tdo``
     - all
     - ``tck``
     - 4,000
   * - stream and scan ports
     - shift
     - ``tck``
     - 4,000

In the functional modes ``scan_in`` and ``scan_out`` join the slices' chains
directly, so they take the slice port budget. Their value there only keeps
the ports constrained, because ``scan_en`` is 0 and every scan flop takes D.
Paths to ``scan_out`` are false in func and bist: the port shows the last
chain flop of a slice, which no receiver samples outside shift mode, and the
lower row's chains reach the west edge over about 300 um of wire.
In shift mode every port register runs on ``tck``, so the stream ports take
the test budget. ``tdo`` leaves on the falling edge of ``tck`` and is sampled
on the rising edge, which leaves it half a period inside the block.

Every slice port but ``clk`` and ``scan_en`` is driven and captured by a flop
on both sides, so 40% of the period lies outside the slice: 377.2 ps in func
and bist (333.2 ps in the fast grade), and 4,000 ps in shift. The slice's configuration states the same
share as its own port limit.

Exceptions
----------

The SDC files hold no multicycle path, no disabled arc and no clock group,
and one false path inside one clock, the last row below. Every exception has
its reason in a comment right above it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level, modes
     - Reason
     - Proof or check
   * - ``scan_en`` at 0, or at 1 in shift
     - both, all
     - the mode definition
     - Vaslui-SCL specification, Modes. Sign-off's constrained check fails
       an inserted enable that keeps one value in every mode.
   * - ``test_mode`` at 0, or at 1 in shift
     - top, all
     - selects the core clock in ``clk_mux``
     - Vaslui-SCL specification, Clocks
   * - ``clk`` at 0
     - top, shift
     - ``clk_mux`` ignores ``clk`` while ``test_mode`` is 1, and the port
       drives nothing else
     - ``clk_rst`` and ``clk_mux`` RTL
   * - ``u_mbist.running`` at 1 (its QN at 0)
     - slice, bist
     - the BIST select of every RAM wrapper
     - ``mbist`` drives ``bist_sel`` from ``running`` alone; func mode times
       both sides of the muxes; the slice testbench's bist run
   * - ``rst_n``: at most one period, 943 (fast: 833) from the port, no hold
     - top, all
     - asynchronous pin into the first stage of ``u_clk_rst.u_sync_reset``
     - sign-off's crossings check, scheme ``reset``; the top testbench's
       reset_mid and reset_cdc runs
   * - ``trst_n``: at most one period, 943 (fast: 833) from the port, no hold
     - top, all
     - asynchronous clear of the TAP flops; ``tms`` is high while it is
       released, so Test-Logic-Reset holds whichever ``tck`` edge sees the
       release first, and the request, done and fail flops stay at 0
     - Vaslui-SCL specification, Resets; the top testbench's reset_mid run,
       which plays the trst_mid case. Sign-off takes the crossing on its
       reason alone.
   * - ``tck`` to ``clk``: at most one period, 943 (fast: 833), no hold
     - top, func and bist
     - the BIST request, through the two stages of
       ``u_row_seq.u_request_sync``
     - sign-off's crossings check, scheme ``synchroniser``; the top
       testbench's bist_mid and tap runs
   * - ``clk`` to ``tck``: at most one period, 943 (fast: 833), no hold
     - top, func and bist
     - done through ``u_tap.u_done_sync``; each error flag through its own
       pair of stages in ``u_tap.g_error_sync``, and every flag is sticky
       until ``rst_n``, so the bits need no common edge; the fail bits, held
       from the cycle done rises until the next start and loaded into
       ``u_tap.fail_tck`` once, while the synchronized done is 1 and the
       TAP's own done is 0
     - sign-off's crossings check, schemes ``synchroniser`` and
       ``qualified``; the top testbench's bist_mid and tap runs
   * - no hold check into the first stage of ``u_row_seq.u_request_sync``
     - top, shift
     - the synchronizer's stages are on no chain, and its only readers are
       scan flops of ``u_row_seq``, which take their scan inputs while
       ``scan_en`` is 1, so nothing that the stage captures during shift is
       used
     - the netlist scan shift check runs the top's chains a second time
       with that stage loading an unknown value at every edge, and every
       chain must still shift exactly; with one chain flop fed from the
       stage on purpose, that run fails (``tests/netlist``)

Every bound is one ``clk`` period, measured without clock latency. The
crossing bounds are set between the two clocks rather than between named
registers, because a crossing path's names differ between synthesis, which
keeps the module levels, and the flat netlists of layout and sign-off. In
shift mode only ``tck`` exists and the TAP's paths into the core are timed as
ordinary ``tck`` paths, hold included except into the first stage of the
request synchronizer.

Sign-off configuration
----------------------

``signoff/vaslui_slice.toml`` and ``signoff/vaslui.toml`` include the locked
limits of their level and name the design description in ``designs/``, the
three modes above, the two SRAMs with the project's own models in
``tb/models/``, and at the top the hardened slice.

.. list-table:: Crossings (top)
   :header-rows: 1

   * - From
     - Scheme
     - Modes
   * - ``rst_n``
     - reset
     - func and bist, and an entry of its own for shift
   * - ``trst_n``
     - other
     - all
   * - ``u_tap.bist_request``
     - synchroniser
     - all
   * - ``u_row_seq.bist_done_clk``
     - synchroniser
     - all
   * - ``u_row_seq.bist_fail_clk``
     - qualified
     - all
   * - ``u_pkt_decode.errors``
     - synchroniser
     - all

The slice has no asynchronous input and no crossing. Scan flops and chains
are put in at layout, so both levels list ``scan_in``, ``scan_out`` and
``scan_en`` under ``[[inserted]]``, with ``scan_en`` held at 0 where the
layout is compared with the RTL.

Power comes from the testbench's workload run. No ``macro_mw`` is added,
because the macros' Liberty already charges more than the rule of the
Vaslui-SCL specification, Power grid and power. Liberty charges 2.69 pJ for
every cycle of a clock pin, and every SRAM clock pin is gated by its access
enable, so at 943 ps:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock cycles a cycle
     - Rule (mW)
     - Liberty, without leakage (mW)
   * - filter RAM
     - 1/2
     - 1.25
     - 1.43
   * - line-buffer bank
     - 1/16 on each of two clock pins
     - 0.3
     - 0.36

Each macro also leaks 0.13 mW in its Liberty view.

The flow writes these files, which the configurations name:

.. list-table::
   :header-rows: 1

   * - Level
     - Files
   * - slice
     - ``build/vaslui_slice/synth.v``, ``final.def``, ``final.gds``
   * - slice views for the top
     - ``build/vaslui_slice/views/vaslui_slice.lef``, ``vaslui_slice.gds``,
       ``vaslui_slice_ss.lib``, ``vaslui_slice_tt.lib``,
       ``vaslui_slice_ff.lib``
   * - top
     - ``build/vaslui/synth.v``, ``final.def``, ``final.gds``

The views folder is the variable ``slice_views`` of the top's configuration,
so an early run of the top can take views of a slice netlist with
``-D slice_views=FOLDER``.

In shift mode the BIST request synchronizer, ``u_row_seq.u_request_sync``,
runs on ``tck`` like the TAP, so the path into its first stage is a path
within one clock. Its hold check there is removed. The proof is by
structure: the synchronizer's stages are on no scan chain, and its output is
read only by scan flops of ``u_row_seq`` (the edge detector, the BIST
state and done), which take their scan inputs while ``scan_en`` is 1, so nothing the
synchronizer captures during shift is used. The routed top missed that hold
check by 20.8 ps at FF before the exception.

