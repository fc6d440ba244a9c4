r33 and r34: sign-off of the mended spine's tops
================================================

r33 and r34 sign off the tops that r32 laid out from the mended spine RTL
on release 1.2's slices, and release 1.3's ECO levels on them. Both ran in
the development build at commit cf14171, side by side on 7 threads each:

- r33: ``SIGNOFF_THREADS=7 SIGNOFF_RUN=r33 make signoff`` (``vaslui_slice``,
  ``vaslui``, ``vaslui_slice_codes`` and ``vaslui_codes``);
- r34: ``SIGNOFF_THREADS=7 SIGNOFF_RUN=r34 make GRADE=fast signoff``
  (``vaslui_slice_fast``, ``vaslui_fast``, ``vaslui_slice_fast_codes`` and
  ``vaslui_fast_codes``).

Every level ran with ``--record``, so sign-off wrote its figures to
``runs/signoff.csv`` and did not compare them; neither run was held to the
release bars, and no release is named from them. make found every layout
and hand-off target of r32 up to date. The slices' sign-off was not
repeated (``inputs unchanged since the last whole run``): the whole runs of
``vaslui_slice`` and ``vaslui_slice_fast`` with the power window in r32
(``runs/r32_spine.rst``) had the same inputs and passed.

Commit b0756cd, which changes only ``tests/handoff/bad_inputs.sh`` (below),
was made while both runs were going, so the records that the runs' last
steps wrote (``runs/timing_record.rst``, ``runs/ir_record.rst``,
``runs/bist_record.rst``, ``runs/eco_record.rst``,
``runs/codes_record.rst`` and those in ``runs/fast/``) name commit b0756cd.
No layout, constraint or sign-off input differs between the two commits.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup, SS
     - Hold, FF
     - Power at peak
     - Static drop, worse rail
   * - r32
     - ``vaslui_slice``
     - SIGNOFF PASS, 30 passed (not repeated in r33)
     - +43.2 ps
     - +13.1 ps
     - 20.69 mW
     - 0.21%
   * - r33
     - ``vaslui``
     - SIGNOFF PASS, 31 passed; not applicable: antenna, faults, record
     - +86.5 ps
     - +11.0 ps
     - 173.38 mW
     - 0.39%
   * - r33
     - ``vaslui_slice_codes``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, levels, faults,
       record
     - +43.2 ps
     - +13.1 ps
     - 20.70 mW
     - 0.21%
   * - r33
     - ``vaslui_codes``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults,
       record
     - +86.5 ps
     - +11.0 ps
     - 173.44 mW
     - 0.39%
   * - r32
     - ``vaslui_slice_fast``
     - SIGNOFF PASS, 30 passed (not repeated in r34)
     - +34.4 ps
     - +13.0 ps
     - 24.02 mW
     - 0.23%
   * - r34
     - ``vaslui_fast``
     - SIGNOFF PASS, 31 passed; not applicable: antenna, faults, record
     - +39.9 ps
     - +11.0 ps
     - 201.04 mW
     - 0.45%
   * - r34
     - ``vaslui_slice_fast_codes``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, levels, faults,
       record
     - +34.4 ps
     - +11.7 ps
     - 24.03 mW
     - 0.23%
   * - r34
     - ``vaslui_fast_codes``
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults,
       record
     - +39.9 ps
     - +11.0 ps
     - 201.10 mW
     - 0.45%

The tops' power checks took the activity over the steady rows (``activity
is counted from 16080 to 25161.1 ns of the run's 29634.7`` at 943 ps, 14211
to 22232.8 ns of 26210.3 at 833 ps) and counted each slice with the power
of its own windowed run (``each vaslui_slice counts with the 20.69 mW of
its own run``). Of the block's 173.38 mW, 165.52 mW is in the slices (at
833 ps 192.17 of 201.04 mW). The top's drops are 0.376% on VDD and 0.387%
on VSS at 943 ps, 0.437% and 0.449% at 833 ps; the slice's 0.210% and
0.202%, and 0.226% and 0.231%. The worse rail of each level added and
scaled to 1.25 times peak gives (0.387% + 0.210%) x 1.25 = 0.75% at 943 ps
and (0.449% + 0.231%) x 1.25 = 0.85% at 833 ps, against the 3% budget.

The worst setup path of each top starts at ``in_valid`` and ends in the
input skid buffer (``u_in_stage.u_skid.skid_data[15]`` at 943 ps,
``skid_data[20]`` at 833 ps, where one of the hold ECO's buffers sits on
it). The worst hold at FF is a scan path inside ``u_out_pack`` at both
grades. The top's DRC ran, as before, on 379 of the die's 1,891 windows and
left out 384,439 markers (384,741 at 833 ps) in 16 rules that stock blocks
break too.

The ECO levels' frozen checks passed (7 of 7 items at the slices, against
the released slice DEF; 3 of 3 at the tops, against the top's netlist),
and so did their goals of no cell added, removed, resized or moved.

The project's own checks
------------------------

r34 passed all 49 of its steps in 240 minutes (the sum of the step times).
r33 passed 46 of its 47 in 234 minutes. Its ``handoff_bad_inputs`` step
failed::

   PASS sound passes on the sound input
   pin out_valid has no setup_rising arc

The step scales the setup arc of the port with the least setup slack in
the sound model check, and on the new standard top that port is an output,
``out_valid``, which has a clock-to-output arc and no setup arc, so the
faulty input was never built. Commit b0756cd reads the port's direction
from the model and scales an input's setup arc or an output's clock-to-output
arc from ``clk``. ``make handoff-bad-inputs`` at b0756cd, run alone on r33's
hand-off after both runs had ended, passed in 18 s: the sound input passed,
the scaled ``out_valid`` arc failed (``FAIL setup slack of out_valid:
netlist 102.70 ps, model -9.08 ps``) and the hand-off without its SPEF
failed. r34's step ran within seconds of that change; its port was
``in_valid``, an input, for which both versions of the step do the same.
The whole of r33 was not run again.

.. list-table::
   :header-rows: 1

   * - Step
     - r33 (943 ps)
     - Time (s)
     - r34 (833 ps)
     - Time (s)
   * - ``slice_layout``
     - pass
     - 9
     - pass
     - 9
   * - ``slice_handoff``
     - pass
     - 10
     - pass
     - 10
   * - ``slice_signoff``
     - pass
     - 0
     - pass
     - 1
   * - ``top_layout``
     - pass
     - 11
     - pass
     - 11
   * - ``top_handoff``
     - pass
     - 14
     - pass
     - 13
   * - ``top_signoff``
     - pass
     - 6,029
     - pass
     - 6,121
   * - ``handoff_check``
     - pass
     - 17
     - pass
     - 18
   * - ``handoff_bad_inputs``
     - fail
     - 13
     - pass
     - 20
   * - ``slice_base_slack``
     - pass
     - 204
     - pass
     - 202
   * - ``top_base_slack``
     - pass
     - 586
     - pass
     - 602
   * - ``eco_bad_inputs``
     - pass
     - 39
     - pass
     - 46
   * - ``flat_timing``
     - pass
     - 84
     - pass
     - 94
   * - ``netlist_checks``
     - pass
     - 30
     - pass
     - 31
   * - ``netlist_bad_inputs``
     - pass
     - 60
     - pass
     - 61
   * - ``flat_bad_inputs``
     - pass
     - 79
     - pass
     - 86
   * - ``latency``
     - pass
     - 1
     - pass
     - 16
   * - ``level_metrics``
     - pass
     - 9
     - pass
     - 10
   * - ``metrics_bad_inputs``
     - pass
     - 17
     - pass
     - 16
   * - ``sram_power``
     - pass
     - 2
     - pass
     - 3
   * - ``ir_maps``
     - pass
     - 12
     - pass
     - 10
   * - ``bist_odd``
     - pass
     - 12
     - pass
     - 10
   * - ``bist_odd_bad_inputs``
     - pass
     - 14
     - pass
     - 13
   * - ``release_match``
     - pass
     - 1
     - pass
     - 1
   * - ``release_match_bad_input``
     - pass
     - 6
     - pass
     - 6
   * - ``codes_layout``
     - pass
     - 10
     - pass
     - 9
   * - ``codes_slice_handoff``
     - pass
     - 8
     - pass
     - 8
   * - ``codes_slice_signoff``
     - pass
     - 657
     - pass
     - 742
   * - ``codes_top_handoff``
     - pass
     - 10
     - pass
     - 11
   * - ``codes_top_match``
     - pass
     - 1
     - pass
     - 0
   * - ``codes_top_signoff``
     - pass
     - 5,180
     - pass
     - 5,307
   * - ``codes_handoff_check``
     - pass
     - 19
     - pass
     - 16
   * - ``codes_lef_match``
     - pass
     - 7
     - pass
     - 6
   * - ``codes_src_bad_inputs``
     - pass
     - 7
     - pass
     - 7
   * - ``codes_unpatched``
     - pass
     - 53
     - pass
     - 42
   * - ``codes_unpatched_bad_input``
     - pass
     - 45
     - pass
     - 42
   * - ``codes_mutant_proofs``
     - pass
     - 467
     - pass
     - 444
   * - ``codes_mutant_proofs_bad_input``
     - pass
     - 67
     - pass
     - 66
   * - ``codes_flat_timing``
     - pass
     - 90
     - pass
     - 98
   * - ``codes_netlist_checks``
     - pass
     - 32
     - pass
     - 30
   * - ``codes_latency``
     - pass
     - 22
     - pass
     - 21
   * - ``codes_metrics``
     - pass
     - 11
     - pass
     - 9
   * - ``records``
     - pass
     - 22
     - pass
     - 21
   * - ``records_bad_inputs``
     - pass
     - 33
     - pass
     - 31
   * - ``eco_record``
     - pass
     - 10
     - pass
     - 8
   * - ``eco_record_bad_inputs``
     - pass
     - 11
     - pass
     - 10
   * - ``codes_record``
     - pass
     - 20
     - pass
     - 21
   * - ``codes_record_bad_inputs``
     - pass
     - 10
     - pass
     - 9
   * - ``lef_match``
     -
     -
     - pass
     - 8
   * - ``lef_match_bad_inputs``
     -
     -
     - pass
     - 9

Figures of the own checks:

- flat timing, func: setup +43.0 ps at SS and hold +11.0 ps at FF at
  943 ps, +28.6 ps and +11.1 ps at 833 ps; insertion 434.6 ps and skew
  64.1 ps at SS (443.3 and 85.2 ps at 833 ps). Every mode at SS and FF
  passed, and the ECO levels' flat timing passed too;
- BIST through the TAP on the routed netlists: 2,632 ``clk`` cycles with
  ``in_ready`` low and done 271 ``tck`` cycles after the update of
  BIST_CTRL at both grades, passing, and failing on exactly the macro made
  faulty; every chain of 4,357 (chain 7: 4,353) flops shifted 256 bits;
- hand-off models: 446 port checks at the slice within 0.51 ps (0.34 ps at
  833 ps), 238 at the top within 1.11 ps (1.00 ps);
- level metrics: SLVT 0% at every level at 943 ps; 14.44% slice, 8.94% top
  and 13.75% of the block's 230,861 cells at 833 ps; 226,409 cells in the
  block at 943 ps; channels 9.99 um; highest signal layers M6 and M7;
- latency 24 cycles on every window; the SRAM power rule over the steady
  rows held at every macro.

Not run
-------

The release bars, a clean checkout, and a second whole run of r33 with the
mended ``handoff_bad_inputs`` step. The released tops of release 1.2 and
1.3 were not measured over the steady rows.
