# Vaslui-SCL

Vaslui-SCL is a learned-filter, edge-aware 2x upscaler for 10-bit luma, built
on ASAP7 for 1.06 GHz (943 ps). Each input pixel is classified by the
structure tensor of its 5x5 neighbourhood into one of 128 buckets, and each
of its four output pixels is made by a 21-tap filter chosen by bucket and
output phase. The design is hierarchical: one slice, `vaslui_slice`, is
hardened once and placed eight times beside a spine of top logic, `vaslui`,
with 80 SRAMs in all. The specification is `doc/spec.rst`, the ports and
registers are in `doc/interface.rst`.

![The top level after placement: eight slices in two rows of four, the lower row mirrored, beside the spine](doc/images/vaslui_placed.png)

The design is **not signed off**. It is placed at both levels; clock trees,
routing, GDS and a whole sign-off run are still to come.

## Targets and results

Figures are from commit cfe2bf2 and the runs named (table in `runs/index.rst`).
Timing is at SS, 0.63 V, 100 C with 5% OCV and the SDC's uncertainty, after
placement with ideal clocks, so it is not sign-off timing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 943 ps | slice setup WNS +43.8 ps, top +53.6 ps (placed, not routed) | r02, r05 |
| Hold at FF | met | not measured (no clock tree yet) | |
| Modes | func, shift, bist | constraints for all three; only func timed after placement | |
| Port budgets | 470 ps in, 380 ps out, 4 ns test | in the SDC; not yet judged on a routed layout | |
| Insertion delay, skew | at most 600 ps, within 100 ps | not measured (no clock tree yet) | |
| SLVT share | at most 28% | 0% at both levels | r02, r05 |
| Slice utilization | 52% routed | 50.07% placed (aimed at 52% once routed) | r02 |
| Channels between slices | at most 12 um | 10 um | r05 |
| Routing layers | slices M1 to M6, top M1 to M7 | set in the flow; not routed yet | |
| Static IR drop | at most 3% at 1.25 x peak | not measured at the workload's power | |
| Latency | at most 36 cycles | 24 cycles on every window | latency script |
| Throughput | at least 8450 Mpixel/s | 8462.2 Mpixel/s | top bench, `test=workload` |
| Cells | estimates 26,000 a slice, 12,000 top | 21,459 and 19,035 at synthesis, `TAPS` = 21 | r01, r04 |
| SRAMs | 80 | 80 (10 a slice) | |
| BIST on the final netlist | passes | not run (no final netlist yet) | |

`TAPS` is 21, its largest accepted value; the slice still lands below its
estimate because `grad_tensor` shares nine multipliers over the three rows of
a window. The top is above its estimate because the eight 16-quad output
FIFOs in `out_pack`, which the latency bound needs, take about 9,700 cells.

## Status

Closed:

- specification, interface manual, design review table with a test or run
  for every serious finding (`doc/design_review.rst`)
- bit-exact reference model and generated test cases (`model/`, `tests/cases/`)
- full-size RTL of both levels (`rtl/`), with latency assertions
- self-checking testbenches of both levels, passing every run (`tb/`)
- constraints of both levels for func, shift and bist (`constraints/`)
- flow through placement at both levels, with scan swap and stitching,
  equivalence of the placed slice netlist with the RTL, and the floorplan check

Open:

- clock trees, routing, GDS and the slice's views for the top
- a whole `signoff` run at both levels, flat timing, IR drop at the
  workload's power, the scan shift simulation, the four-state reset
  simulation, and BIST on the final netlist
- RTL freeze and coverage in CI

## Building and testing

The project needs the `signoff` command (the project's sign-off), and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. Nothing else
is downloaded.

    make slice-place     # slice: synthesis, floorplan, power grid, scan, placement
    make top-place       # top, with the slice's abstract
    make ci              # the test command that CI runs

`make ci` runs `signoff run --only lock,design,bench,mutants` at both levels,
the slice's flow through placement with its equivalence and floorplan
checks, and `signoff run --early` on the placed slice and the synthesized
top, and ends with a line of passed and failed steps. Build results go to
`build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, design review, constraints notes, pictures |
| `rtl/` | SystemVerilog: `slice/`, `top/` and shared wrappers in `common/` |
| `tb/` | testbenches and macro models |
| `model/` | reference model and its self-check |
| `tests/` | generated cases, unit benches, the latency measurement |
| `constraints/` | SDC of each level |
| `flow/`, `floorplan/` | layout scripts, settings and the bump map |
| `tools/` | everything that names the team's tools |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `runs/` | run table and run records |
| `scripts/` | CI driver and the floorplan check |
