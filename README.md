# Vaslui-SCL

Vaslui-SCL is a learned-filter, edge-aware 2x upscaler for 10-bit luma, built
on ASAP7 for 1.06 GHz (943 ps) and, as a second speed grade of the same RTL
in the same outline and pins, for 1.2 GHz (833 ps). Release 1.2 sends output
pixels of 0 to 1023; release 1.3 clamps them to 4 to 1019 for serial video
links, as a spare-cell ECO on release 1.2's layouts of both grades. The
present commit mends four rules that the spine's RTL broke, and both tops
are laid out again from it on release 1.2's slices. Development runs r33
(943 ps) and r34 (833 ps) gave SIGNOFF PASS at all eight levels of both
grades on those tops, without the release bars; no release holds them yet
(The mended spine, below).

![The routed top level: eight slices in two rows of four beside the routed spine](doc/images/vaslui_routed.png)

Each input pixel is classified by the
structure tensor of its 5x5 neighbourhood into one of 128 buckets, and each
of its four output pixels is made by a 21-tap filter chosen by bucket and
output phase. The design is hierarchical: one slice, `vaslui_slice`, is
hardened once and placed eight times beside a spine of top logic, `vaslui`,
with 80 SRAMs in all. The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`.

The design is signed off and released as 1.2 (`doc/releases.rst`), commit
cb393dd, in two speed grades, and release 1.3, its reserved-codes ECO, is
commit f43f2b7 (see Release 1.3 below). Release 1.2:  runs r25 (`SIGNOFF_RELEASE=1 make signoff`,
943 ps) and r26 (`SIGNOFF_RELEASE=1 make GRADE=fast signoff`, 833 ps), each
from a clean checkout of that commit, gave SIGNOFF PASS at all four levels
against the release bars, and every step of the project's own checks
passed (`runs/r25_r26_release.rst`). The 943 ps grade's layouts are those of
release 1.1 (commit 26b288d, run r21), which added spare cells and a
scripted ECO stage with one metal-only hold ECO at each level to release
1.0 (commit e922d69, run r18). The 1.2 GHz grade (`vaslui_slice_fast`,
`vaslui_fast`, built with `make GRADE=fast`) was first built and signed off
by run r22, and r26 rebuilt its layouts byte for byte. Power and IR drop
rest on the SRAMs' typical-only Liberty and are estimates. The integration
notes for the chip team are in `doc/integration.rst`.

The figures of this README come from the runs that each row names. Runs
r33 and r34 are `make signoff` and `make GRADE=fast signoff` at commit
cf14171 in the development build, on the mended spine's tops; r32 is the
development work on the mended spine at commits f6360a9 to 06b612a. Rows
that name r21 and r22 hold the released slices' figures, which runs r23
and r25 (943 ps) and r24 and r26 (833 ps) found again on the same layouts.

## Release 1.3: reserved output codes

Release 1.3 clamps every output pixel to 4 to 1019, because 10-bit serial
video links keep codes 0 to 3 and 1020 to 1023 for their timing reference
words (specification, Reserved output codes). It is an ECO on release 1.2.
Up to commit f43f2b7 the tree kept release 1.2's RTL, model, cases,
testbenches and levels, and make rebuilt them byte-equal to release 1.2's.
From the mended spine on, `make release-match` compares only the slices
with release 1.2's, and the ECO tops take the grade's new top. The
change is one patch (`eco/codes.patch`) that make applies to a copy of the
sources, and a change file of each grade (`eco/codes/`) that wires 19 spare
gates of seven groups into the released slice and moves 12 pins of
`u_quad_out` onto them, with nothing placed, sized or removed. The tops
keep their released databases and take the changed slices. A chip takes
either release, and either grade, from the views that the integration
notes name (`doc/integration.rst`, Reserved output codes).

The four ECO levels gave SIGNOFF PASS in development run r27 at commit
cd5031d, each with its base's limits, a frozen table against the released
layout and goals of no cell added, removed, resized or moved
(`runs/r27_codes.rst`, `runs/codes_record.rst`, `runs/fast/codes_record.rst`).
Run r27 was not held to the release bars. The release runs r28 and r29, a
clean `SIGNOFF_RELEASE=1 make signoff` of each grade at commit e28b205,
gave SIGNOFF PASS at all eight levels against the release bars and found
r27's figures again, but each failed one step of the project's own
checks, `codes_top_match`, on an ECO top netlist copy that no step of a
clean build made (fixed by 80e9cb0; `runs/r28_r29_release.rst`). The
release runs r30 and r31 at commit f43f2b7, which holds the fix, gave
SIGNOFF PASS at all eight levels against the release bars, found r27's
figures again and passed every step of the project's own checks (47 of 47 and
49 of 49), so release 1.3 is commit f43f2b7 (`runs/r30_r31_release.rst`).
r30's first top sign-off was ended by the machine's out-of-memory killer
while development work ran beside it, and the same command then finished
the run in the same clone.

Figures of r27, with release 1.2's (runs r21 and r22, equal to r25 and r26)
in parentheses. The tops' first whole runs failed their frozen check on a
start that sign-off refuses (a DEF equal to the final one); their frozen
table now starts from the released netlist, and the figures are those of
the whole runs that followed.

| Level | Grade | Sign-off, r27 | Setup, SS (1.2) | Hold, FF (1.2) | Power, whole workload run (1.2) | Static IR drop, whole run (1.2) | Added/removed/resized/moved, rerouted |
|---|---|---|---|---|---|---|---|
| `vaslui_slice_codes` | 943 ps | PASS, 30 checks passed | +43.2 ps (+43.2) | +13.1 ps (+13.1) | 18.86 mW (18.86) | 0.20% (0.20%) | 0/0/0/0 cells, 43 nets rerouted |
| `vaslui_codes` | 943 ps | PASS, 30 checks passed | +82.0 ps (+82.0) | +11.0 ps (+11.0) | 157.99 mW (157.94) | 0.35% (0.35%) | 0/0/0 cells against the released netlist; DEF byte-equal |
| `vaslui_slice_fast_codes` | 833 ps | PASS, 30 checks passed | +34.4 ps (+34.4) | +11.7 ps (+13.0) | 21.86 mW (21.85) | 0.23% (0.23%) | 0/0/0/0 cells, 43 nets rerouted |
| `vaslui_fast_codes` | 833 ps | PASS, 30 checks passed | +42.4 ps (+42.4) | +10.9 ps (+10.9) | 182.82 mW (182.76) | 0.41% (0.41%) | 0/0/0 cells against the released netlist; DEF byte-equal |

Runs r33 and r34 signed off the four ECO levels again on the mended
spine's tops (The mended spine, below).

Every other target holds on the ECO levels as on their bases in r27: flat
timing (+43.0 / +11.0 ps and +22.6 / +10.9 ps), insertion and skew (449.6
and 71.6 ps, 448.8 and 75.9 ps), SLVT shares, utilization, channels,
routing layers, die area goals, latency 24, the throughput goals (8462.2 and
9579.6 Mpixel/s as then measured, with the frame's last two rows), BIST
through the TAP on the final netlists, and the hand-off models against the
netlists.

The patched cases fail on the released RTL (`make codes-unpatched`,
`runs/codes_unpatched.rst`), and the mutants of `out_pix`'s own clamp
bounds are proved equal at the slice's ports (`runs/codes_mutants.rst`).

## The mended spine

Tests at the top's ports found four rules that the spine broke, and commit
f6360a9 mends them (`runs/r32_spine.rst`, `runs/r33_r34_spine.rst`):

- a frame of one line straight after a busy frame, or a frame cut in its
  first line, took the next frame's thresholds, because its one row could
  wait in a slice behind the last row of the frame before while the next
  frame's threshold writes went out. A frame now ends once every slice has
  taken its last row;
- BIST done was lost when `tck` was stopped through the end of a run. The
  `clk` side now holds done only while the request is 1, and the TAP takes
  it as a level;
- a BIST start written while `rst_n` was low was lost, and done read 0 for
  ever. The request's edge detector now keeps a 0 that it sees in reset;
- a filter load header of no words inside a frame set error bit 1 but not
  bit 4.

The top bench's `test=packets` (parts 13 to 15) and `test=bist_requests`
failed on the RTL before the mends and pass after them, and the whole bench
passes at both periods (run r32). The throughput figure now leaves out the
frame's last two rows, which wait for no input line: 1,926 cycles a row,
8457.1 Mpixel/s at 943 ps and 9573.9 Mpixel/s at 833 ps, both above their
goals. Power is now taken over the workload's steady rows at every level
and grade, as the requirements define peak power. On release 1.2's slices
that gives 20.69 mW (943 ps) and 24.02 mW (833 ps), where the whole run
gave 18.86 and 21.85 mW, with static drops of 0.21% and 0.23%, and the SRAM
power rule holds over the same window (r32, sign-off's power check alone).
Both slices' whole sign-off with the window passed (r32, SIGNOFF PASS, 30
checks each).

The mends change the top's netlist, and the top has no spare flops, so
both tops were laid out again from the mended RTL on release 1.2's slices,
each with its own hold ECO of spare buffers (9 at 943 ps, 7 at 833 ps).
Both routed with no router violation. Runs r33 (943 ps) and r34 (833 ps),
`make signoff` and `make GRADE=fast signoff` at commit cf14171 in the
development build, signed off both new tops and release 1.3's ECO levels
on them, with the power window at every level, and ran the project's own
checks on them (`runs/r33_r34_spine.rst`). Each level was run with
`--record`, not against the release bars:

| Level | Grade | Sign-off | Setup, SS | Hold, FF | Power at peak | Static IR drop at peak |
|---|---|---|---|---|---|---|
| `vaslui_slice` | 943 ps | PASS, 30 checks passed (r32, same inputs) | +43.2 ps | +13.1 ps | 20.69 mW | 0.21% |
| `vaslui` | 943 ps | PASS, 31 checks passed (r33) | +86.5 ps | +11.0 ps | 173.38 mW | 0.39% |
| `vaslui_slice_codes` | 943 ps | PASS, 30 checks passed (r33) | +43.2 ps | +13.1 ps | 20.70 mW | 0.21% |
| `vaslui_codes` | 943 ps | PASS, 30 checks passed (r33) | +86.5 ps | +11.0 ps | 173.44 mW | 0.39% |
| `vaslui_slice_fast` | 833 ps | PASS, 30 checks passed (r32, same inputs) | +34.4 ps | +13.0 ps | 24.02 mW | 0.23% |
| `vaslui_fast` | 833 ps | PASS, 31 checks passed (r34) | +39.9 ps | +11.0 ps | 201.04 mW | 0.45% |
| `vaslui_slice_fast_codes` | 833 ps | PASS, 30 checks passed (r34) | +34.4 ps | +11.7 ps | 24.03 mW | 0.23% |
| `vaslui_fast_codes` | 833 ps | PASS, 30 checks passed (r34) | +39.9 ps | +11.0 ps | 201.10 mW | 0.45% |

The top's power is the block's: sign-off counts each slice with the
power of its own run. Added, the worst rail of each level and scaled to
1.25 x peak, the static drop is 0.75% at 943 ps and 0.85% at 833 ps,
against 3%. The slices' rows are the whole sign-off runs of r32, which
`make signoff` did not repeat in r33 and r34 because their inputs were
unchanged. The ECO levels' frozen checks and their goals of no cell added,
removed, resized or moved passed. r34 passed all 49 steps of
`make GRADE=fast signoff`. r33 passed 46 of its 47: `handoff_bad_inputs`
stopped before its faulty input ran, because the port with the least setup
slack of the new top is an output (`out_valid`), whose arc the step could
not scale. Commit b0756cd makes the step scale an output's clock-to-output
arc; run again alone on r33's hand-off, it passed, and its faulty inputs
failed as they should.

## Targets and results

The slices are release 1.2's: their figures marked r21 are from run r21 at
commit 26b288d (record in `runs/r21_release.rst`) and those marked r22 from
run r22 (`runs/r22_fast.rst`), and r32's whole sign-off of each slice with
the power window found the same timing. The tops' and the block's figures
are from runs r33 (943 ps) and r34 (833 ps) at commit cf14171
(`runs/r33_r34_spine.rst`, with the timing, IR, BIST and ECO records that
those runs wrote in `runs/` and `runs/fast/`), the flat figures from the
project's flat timing of both levels in the same runs (`tests/flat`). The
sign-off excerpts in `signoff/reports` are those of the release runs r25
and r26 for release 1.2's levels and r30 and r31 for release 1.3's, and
`signoff/reports/r33_r34/` holds those of r33 and r34. Timing
is at SS, 0.63 V, 100 C with 5% OCV and the SDC's uncertainty, with hold
also at FF. Sign-off times the top with the slice's Liberty views. SRAM
power rests on the macros' typical-only Liberty, so power and IR drop are
estimates.

| Target | Specification | Measured, 943 ps | Run | Measured, 833 ps | Run |
|---|---|---|---|---|---|
| Clock `clk` | 943 ps | slice setup +43.2 ps, hold +13.1 ps; top setup +86.5 ps, hold +11.0 ps (sign-off); flat setup +43.0 ps, hold +11.0 ps | r21 slice, r33 | 833 ps: slice setup +34.4 ps, hold +13.0 ps; top setup +39.9 ps, hold +11.0 ps (sign-off); flat setup +28.6 ps, hold +11.1 ps | r22 slice, r34 |
| Filter RAM clock slew | within 60 ps | 13.1 to 22.0 ps at SS, TT and FF in every mode (`make slice-lanes`) | r19, same slice in r21 | 13.1 to 21.3 ps at SS, TT and FF in every mode (`make GRADE=fast slice-lanes`) | r22's slice |
| Die area goals | slice at most 17,300 um2, top at most 182,800 um2 | 17,296.3 um2 and 182,777 um2, goals passed | r32 slice, r33 | 17,296.3 um2 and 182,777 um2, goals passed | r32 slice, r34 |
| Modes | func, shift, bist | all three pass sign-off's slack at SS, TT and FF at both levels, and flat timing at SS and FF | r32 slice, r33 | all three pass sign-off's slack at SS, TT and FF at both levels, and flat timing at SS and FF | r32 slice, r34 |
| Port budgets | 470 ps in, 380 ps out, 4 ns test | pass sign-off at both levels | r32 slice, r33 | pass sign-off at both levels, 333 ps inside for `in_` ports and 423 ps for `out_` ports | r32 slice, r34 |
| Slice scan pins in shift mode | timed at the top | `scan_in` setup +9,309.4 ps at SS, hold +72.5 ps at FF | r33 | `scan_in` setup +9,371.4 ps at SS, hold +66.0 ps at FF | r34 |
| Insertion delay | at most 600 ps | 434.6 ps, flat | r33 | 443.3 ps, flat | r34 |
| Skew | within 100 ps | 64.1 ps, flat | r33 | 85.2 ps, flat | r34 |
| Top trunk and H-tree | 300 ps (plan) | 258.9 ps, placed trunk, the flow's final timing | r32 layout | 256.7 ps, placed trunk, the flow's final timing | r32 layout |
| SLVT share | at most 28% | 0% slice, 0% top, 0% block | r33 | 14.44% slice, 8.94% top, 13.75% block | r34 |
| Slice utilization | 52% routed | 52.22% routed, spares counted | r21, r33 | 52.29% routed, spares counted | r22, r34 |
| Channels between slices | at most 12 um | 9.99 um | r33 | 9.99 um | r34 |
| Routing layers | slices M1 to M6, top M1 to M7 | as specified, nothing above | r33 | as specified, nothing above | r34 |
| Static IR drop | 3% at 1.25 x peak (0.8% slice, 1.6% top) | at peak, fed from the bump map: slice 0.21%, top 0.39%; the two added and scaled by 1.25, 0.75% | r32 slice, r33 | slice 0.23%, top 0.45%; the two added and scaled by 1.25, 0.85% | r32 slice, r34 |
| Peak power | no limit; the base of the IR budget | slice 20.69 mW, block 173.38 mW | r32 slice, r33 | slice 24.02 mW, block 201.04 mW | r32 slice, r34 |
| SRAM power rule | 2.5 mW at one access a cycle | every macro's reported power at or above its rule over the steady rows | r32, r33 | 2.83 mW at one access a 833 ps cycle: every macro's reported power at or above its rule over the steady rows | r32, r34 |
| Latency | at most 36 cycles | 24 cycles on every window | r33 | 24 cycles on every window | r34 |
| Throughput | at least 8450 Mpixel/s | 8457.1 Mpixel/s over the steady rows, 1,926 cycles a row, goal passed | r33 | at least 9565 Mpixel/s: 9573.9 Mpixel/s, goal passed | r34 |
| Cells | estimates 26,000 a slice, 12,000 top | 21,488 and 19,046 at synthesis, `TAPS` = 21; 226,409 placed in all, spares included | r21 slice, r33 | 22,045 and 18,995 at synthesis, `TAPS` = 21; 230,861 placed in all, spares included | r22 slice, r34 |
| SRAMs | 80 | 80 (10 a slice) | | 80 (10 a slice) |  |
| BIST on the final netlist | passes | 2,632 `clk` cycles through the TAP on the routed netlists, passes, and fails on exactly the macro made faulty | r33 | 2,632 `clk` cycles through the TAP at 833 ps on the routed netlists, passes, and fails on exactly the macro made faulty | r34 |
| Hand-off models | agree with the netlist | every port within 0.51 ps (slice) and 1.11 ps (top) | r33 | every port within 0.34 ps (slice) and 1.00 ps (top) | r34 |

`TAPS` is 21, its largest accepted value; the slice still lands below its
estimate because `grad_tensor` shares nine multipliers over the three rows of
a window. The top is above its estimate because the eight 16-quad output
FIFOs in `out_pack`, which the latency bound needs, take about 9,700 cells.

Static IR drop at peak, over the workload's steady rows, each rail at each
level (`make ir-maps`; the top from run r33, the slice from r32's sign-off
of it; the fast grade's maps, from r34 and r32, in `doc/images/fast/`):

![Static IR drop of the top's VDD at peak](doc/images/ir_vaslui_vdd.png)

The other three maps are `doc/images/ir_vaslui_vss.png`,
`ir_vaslui_slice_vdd.png` and `ir_vaslui_slice_vss.png`.

## Status

The RTL is frozen at commit 57003ae. From then on a change to `rtl/` needs
a reason from a report, a review or a failing test, named in its commit.

Closed:

- specification, interface manual, design review table with a test or run
  for every serious finding (`doc/design_review.rst`)
- bit-exact reference model and generated test cases (`model/`, `tests/cases/`)
- full-size RTL of both levels (`rtl/`), with latency assertions
- self-checking testbenches of both levels, passing every run, with mutants
  and coverage at both levels in CI (`tb/`, `runs/r06_mutants.rst`)
- constraints of both levels for func, shift and bist (`constraints/`)
- both levels from RTL to routed GDS, views and hand-off files, with SIGNOFF
  PASS at each from `make signoff` in a clean checkout (runs r11 and r14),
  against the release bars for release 1.0's layouts (run r18) and for the
  present layouts with spares and ECOs (run r21), with the die area goals
  of both levels in
- the top's placed clock trunk and H-tree within the plan's 300 ps (r12)
- the slice outline for 52% utilization (r14)
- the project's own checks, which `make signoff` runs: flat timing
  (`tests/flat`), netlist checks of four-state reset, scan shift through
  every chain and BIST through the TAP (`tests/netlist`), latency
  (`tests/latency`), the SRAM power rule (`tests/power`) and the level
  metrics (`tests/metrics`), each seen to fail on a faulty input
- the lane mux and each filter RAM's clock gate and last clock buffer in
  the lane channels, as the specification places them: clock slew at the
  filter RAM pins 14 to 21 ps, was 51 to 56 ps (run r16,
  `runs/r16_lanes.rst`)
- the spine's plan in the specification's Floorplan section, with the
  filter-load broadcast's path and stages; the placer's result follows it,
  and the guide boxes tried cost more than they gained (runs r15 and r17)
- the slice's timing views keep the setup and hold arcs of `scan_in` and
  `scan_en` (written without case analysis on `scan_en`), with every func
  arc unchanged
- BIST on the RTL with an odd count in every `out_pack` FIFO, in a bench
  of its own outside sign-off's (`make bist-odd`, `tests/bist`). One run
  starts with odd counts, another flushes odd counts (7 or 9), and a third
  does both, with the input held before the last pair of the line that the
  case's BIST event cuts
- hand-off (`make handoff`): each level's GDS, LEF, Liberty of func,
  shift and bist at SS, TT and FF, SPEF, netlist, SDC and a manifest. The
  LEF and the func and shift Liberty of both levels are committed in
  `views/`, and sign-off's rebuilt check finds them equal to the ones each
  build writes. The model check (`tests/handoff`) times each level's
  netlist against its own model, port by port
- the timing, IR, BIST and ECO records, written by run r33 and, for the
  fast grade in `runs/fast/`, by run r34, on the mended spine's tops and
  release 1.2's slices (`runs/timing_record.rst`, `runs/ir_record.rst`,
  `runs/bist_record.rst`, `runs/eco_record.rst`, `make records`,
  `make eco-record`); release 1.2's were those of runs r25 and r26, at
  commit cb393dd
- release 1.0 (commit e922d69, run r18), release 1.1 (commit 26b288d,
  run r21: SIGNOFF PASS at both levels against the release bars from a
  clean checkout, all 26 steps of `make signoff` passed in 117 minutes,
  `runs/r21_release.rst`) and release 1.2 (commit cb393dd, runs r25 and
  r26: SIGNOFF PASS at all four levels of both grades against the release
  bars from clean checkouts, all 26 and 28 steps passed,
  `runs/r25_r26_release.rst`); `doc/releases.rst`
- spare cells at both levels, placed by query after global placement as
  the specification's Floorplan section plans them (40 groups in the slice,
  45 in the top; `doc/images/vaslui_slice_spares.png`,
  `doc/images/vaslui_spares.png`)
- a scripted ECO stage at both levels (`make slice-eco`, `make top-eco`,
  `eco/`), which `make signoff` and `make handoff` run, with sign-off's
  frozen check against the routed base; the flow's notes (`flow/README.rst`)
  say how a change with new cells and a functional change go through it
- the slice's hold at FF restored to at least 10 ps in every mode by a
  metal-only ECO of 27 spare buffers (+6.2 ps on the base, +13.1 ps after,
  sign-off, runs r19 to r21), and the top's by one of 14, from +7.8 to
  +11.0 ps (`runs/r19_eco.rst`, `runs/eco_record.rst`)
- top mutant 10 proved equivalent (`make mutant10-proof`)
- records name their folders inside the run's build folder
- the 1.2 GHz grade (`make GRADE=fast`): the same RTL, `TAPS` and
  testbench in the same outlines and pins, its period set once in the
  constraints' grade table (`constraints/grades.tcl`) and its design
  descriptions written from it (`scripts/grades.py`), the threshold plan in
  the specification, and both fast levels signed off at 833 ps by run r22
  with every own check passed (`runs/r22_fast.rst`)
- the fast grade's views in `views/fast/`, whose LEFs equal the standard
  ones in outline, pins and pin order (`make lef-match`, seen to fail on a
  moved pin)
- the design review's rows G1 to G6 of the fast grade's budget review
  (`doc/design_review.rst`), each covered by the check or run it names
- the standard grade under the grade table: run r23, a clean
  `SIGNOFF_RELEASE=1 make signoff` of commit 26419b5, gave SIGNOFF PASS at
  both levels and passed all 26 steps, with layouts equal to r21's, byte
  for byte (`runs/r23_standard.rst`)
- the cause of the slice's IR drop falling from 0.30% (r18) to 0.20% (r21),
  in the IR record: one clock leaf buffer of r18 on a rail end fed from one
  side
- the cause of the slice's 64-sink clock leaf clusters from r18 to r21, in
  the timing record: no limit on the leaf size is given to the tree
  builder, and on the placement that the spares led to it gave up its slew
  aim (insertion 4 to 8 ps shorter, skew within 2 ps, register clock slew
  about 10 ps higher)
- functional ECOs from spare cells in the ECO stage (`gate`, `move`, a named
  start database), with a faulty change file in `tests/cases` for each stop
  (`make eco-bad-inputs`)
- release 1.3's change: the patch, the change files of both grades, the
  four ECO levels and their development sign-off (run r27), the patched
  cases' failing run on the released RTL, the clamp mutants' proofs, the
  ECO levels' views (`views/codes`, `views/fast/codes`), records and
  pictures (`doc/images/vaslui_slice_codes_spares.png`), and the design
  review's rows E1 to E3
- release 1.3, commit f43f2b7: runs r30 and r31, clean release runs of both
  grades, gave SIGNOFF PASS at all eight levels against the release bars,
  with the lock compared at each, and passed all 47 and 49 steps of
  the project's own checks (`runs/r30_r31_release.rst`, `doc/releases.rst`)
- the four spine mends (f6360a9): a frame ends once every slice has taken
  its last row, BIST done is a level of the present request, a BIST start
  written in reset runs after it, and a filter load header of no words in a
  frame sets bit 4, each with a bench run that failed before the mend and
  passes after it at both periods (`runs/r32_spine.rst`)
- the throughput figure over the steady rows, and power taken over the
  workload's steady rows in every level's configuration, with the SRAM
  power rule over the same window (`tests/power`)
- the mended spine's tops of both grades, laid out again on release 1.2's
  slices (06b612a), and release 1.3's ECO levels on them: SIGNOFF PASS at
  all eight levels in development runs r33 and r34 (commit cf14171,
  `--record`, without the release bars), with the project's own checks on
  them, and the block's power and static drop at peak
  (`runs/r33_r34_spine.rst`). Release 1.2's top hold ECO files belong to
  layouts that the present RTL no longer builds; they stay in
  `eco/release_1_2/`, outside the build and CI, and run at commit f43f2b7

Open (`signoff/pending` is empty):

- no release holds the mended spine: r33 and r34 ran in the development
  build and not against the release bars, so a chip takes release 1.2's or
  1.3's views from that release's commit, while `views/` and `views/fast/`
  hold the present tops' Liberty
- the released tops' block power and drop at peak were not measured: their
  configurations (release 1.2 and 1.3) take the whole workload run, 157.9
  and 182.8 mW with top drops of 0.35% and 0.41%, below peak
  (`doc/releases.rst`, Known defects)

- top mutant survivor 109 stays: it moves `in_ready` by a cycle, a timing
  that the specification does not fix (`runs/r06_mutants.rst`). Survivor 10
  is equivalent: a k-induction proof shows that the router state it needs
  is never reached from reset (`make mutant10-proof`), under the written
  assumptions of the mutants record

Weaknesses that no check fails:

- CI (`.ci/run` in a fresh clone with an empty `HOME`) passed all 19 steps
  at 51cb5db in 13 minutes (769 s) and at 1dbd681 in 14 minutes (828 s),
  each on an otherwise idle machine, at
  906291c in 15 minutes (877 s) beside one slice sign-off, and at
  b8037c1, with the mended spine and the ten top bench runs, in 19
  minutes (1,139 s) while two release runs of 7 threads each shared the
  machine, and at fc3d8d8 in 19 minutes (1,131 s) on an otherwise idle machine, with the
  testbenches of the fast and ECO levels in the background, and at 8d67739
  in 22 minutes while two sign-off runs of 6 threads each shared the
  machine. At 490c65a, with
  those steps run in turn, it passed in 28 minutes under the same
  load. Before release 1.3's steps it took 16 to 21 minutes (cb393dd,
  b248ccf, 199d87c, 26419b5), around the 20 minutes it is meant to keep
- power and IR drop rest on the SRAMs' typical-only Liberty, and DRC runs on
  a sample of windows (379 of 1,891 at the top); 384,439 markers at the top
  (384,741 at 833 ps) in 16 rules that stock blocks break too are not
  judged (r33, r34)
- the hand-off models' clock-to-output arcs carry no on-chip variation, so
  the integrator must derate them as the top does (`doc/integration.rst`)
- the odd-count BIST run with odd counts both at the start and at the flush
  holds for two start cycles only, and it holds the input by a force inside
  the design
- each top's hold ECO (9 spare buffers at 943 ps, 7 at 833 ps) buffered
  the endpoints under 11 ps, 1 ps over the margin, where the slice's took
  3 ps; both tops end at +11.0 ps at FF in sign-off (r33, r34). At 833 ps
  one of those buffers sits on `in_valid`'s path into the input skid
  buffer, whose setup slack then sets the top's +39.9 ps
- the ECO stage takes metal-only changes alone. A change with new cells is
  described in the flow's notes but has not been run
- the ECO tops' frozen table starts from their top's netlist, because
  sign-off refuses a start DEF equal to the final one; their placement and
  base layers are held by the match of their DEF with the grade's top
  (release 1.2's up to f43f2b7; `make release-match`), instead
- the clamp mutants of release 1.3 are proved with the open equivalence
  commands (induction over two cycles), since the equivalence checker gave
  no answer on them (`tools/README.rst`); the proofs strip the units'
  assertions and argue, rather than check, that both designs start alike
  (`runs/codes_mutants.rst`)
- the case generator's checks of release 1.3's clamp values run after it
  writes the files
- in runs r27 and r34 the fast ECO slice's hold at FF is +11.7 ps, 1.3 ps
  under its base's, where rerouted clamp nets changed a neighbouring input
  net's capacitance (`runs/r27_codes.rst`)
- the mutant 10 proof reads the RTL without the units' own assertions,
  covers func mode only, and only its main task was seen to fail on a bad
  input

## Building and testing

The project needs the `signoff` command (the project's sign-off), and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. Nothing else
is downloaded.

    make slice-place     # slice: synthesis, floorplan, power grid, scan, placement
    make top-place       # top, with the slice's abstract
    make slice-gds top-gds slice-views   # both levels to GDS, and the slice's views
    make handoff         # each level's GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC and manifest
    make signoff         # every level to GDS, sign-off at each, and the own checks
    SIGNOFF_RELEASE=1 make signoff   # the same against the release bars, as in run r21
    make GRADE=fast signoff   # the same for the 1.2 GHz grade, built in build/fast
    make GRADE=fast handoff-commit   # the fast levels' LEF and Liberty into views/fast
    make lef-match       # outline and pins of views/fast against the standard abstracts
    make records RUN=name   # timing, IR and BIST records of a run in runs/
    make codes-src       # release 1.3: eco/codes.patch applied to a copy of the sources in build/codes/src
    make codes-layout codes-handoff   # release 1.3's ECO levels of the grade, on its released layouts
    make release-match   # the grade's slice against release 1.2's digests, and the ECO top against the grade's top
    make ci              # the test command that CI runs

`make signoff` runs outside CI. It took 117 minutes in run r21 on this
machine (14 threads), most of it in the top's DRC; with the ECO levels, r33
and r34 side by side on 7 threads each took about four hours each, with
the slices' sign-off not repeated. It repeats a level's sign-off only when
its sources or layout change. `make ci` runs
`signoff run --only lock,design,bench,mutants,coverage` at both levels,
`scripts/grades.py --check` and its faulty inputs, the faulty inputs of
`make lef-match`, `make codes-src` with its faulty patches,
`signoff run --only lock,design,bench` at both fast levels and the four ECO
levels (in the background, beside the flow steps), the slice's flow through placement with its equivalence
and floorplan checks, and `signoff run --early` on the placed slice and the
synthesized top, and ends with a line of passed and failed steps. Build
results go to `build/`.

`make signoff` then builds the grade's ECO levels of release 1.3 on the
released layouts (`make codes-layout codes-handoff`), signs them off
(`signoff/*_codes.toml`) and runs the same own checks on them, with the
release match, the ECO record (`runs/codes_record.rst`), the patched cases'
run on the released RTL and the clamp mutants' proofs.

With `GRADE=fast`, `make signoff` signs off `vaslui_slice_fast` and
`vaslui_fast` (`signoff/*_fast.toml`) and runs every own check on the fast
layouts and at the fast period, with its logs in `build/fast/signoff_logs`,
its records in `runs/fast/` and its IR maps in `doc/images/fast/`, where
`make GRADE=fast images` also draws its pictures. It also
runs `make lef-match` on the fast hand-off and its faulty inputs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, design review, constraints notes, integration notes, releases, pictures |
| `rtl/` | SystemVerilog: `slice/`, `top/` and shared wrappers in `common/` |
| `tb/` | testbenches and macro models |
| `model/` | reference model and its self-check |
| `tests/` | generated cases, unit benches, and the project's own checks: latency, netlist simulations, flat timing, SRAM power, level metrics, BIST with odd FIFO counts, hand-off models, records, mutant probes |
| `constraints/` | SDC of each level |
| `flow/`, `floorplan/` | layout scripts, settings and the bump map |
| `tools/` | everything that names the team's tools |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `runs/` | run table, run records, and the timing, IR and BIST records |
| `views/` | committed LEF and Liberty abstracts of both levels, written by `make handoff` |
| `scripts/` | CI and `make signoff` drivers, and the floorplan check |
