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

The design is **not signed off**: the slice gives SIGNOFF PASS on its own
(run r09); the top is routed to GDS, and its first whole sign-off run fails
gate simulation (see `signoff/pending`).

## Targets and results

Figures are from commit 673a040 and the runs named (table in
`runs/index.rst`). Timing is at SS, 0.63 V, 100 C with 5% OCV and the SDC's
uncertainty, with hold also at FF. Slice figures are sign-off's own; top
figures come from the flow's extracted timing, not from sign-off. SRAM power
rests on the macros' typical-only Liberty, so power and IR drop are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 943 ps | slice setup +55.4 ps, hold +7.8 ps at FF (sign-off); top setup +43.5 ps, hold +7.7 ps at FF (flow) | r09, r10 |
| Modes | func, shift, bist | all three pass sign-off's slack at SS, TT and FF at both levels | r09, r10 |
| Port budgets | 470 ps in, 380 ps out, 4 ns test | pass sign-off at both levels | r09, r10 |
| Insertion delay | at most 600 ps | 505.5 ps, flat estimate (slice pin arrival plus the slice view's latency) | r10 |
| Skew | within 100 ps | 92.0 ps, flat estimate | r10 |
| Top trunk and tree | 300 ps (plan) | 315.6 ps, missed | r10 |
| SLVT share | at most 28% | 0% at both levels | r09, r10 |
| Slice utilization | 52% routed | 50.58% routed | r09 |
| Channels between slices | at most 12 um | 10 um | r05 |
| Routing layers | slices M1 to M6, top M1 to M7 | as specified, nothing above | r09, r10 |
| Static IR drop | 3% at 1.25 x peak (0.8% slice, 1.6% top) | each level within its share, top fed from the bump map | r09, r10 |
| Latency | at most 36 cycles | 24 cycles on every window | latency script |
| Throughput | at least 8450 Mpixel/s | 8462.2 Mpixel/s | top bench, `test=workload` |
| Cells | estimates 26,000 a slice, 12,000 top | 21,488 and 19,035 at synthesis, `TAPS` = 21 | r09, r04 |
| SRAMs | 80 | 80 (10 a slice) | |
| BIST on the final netlist | passes | passes through the TAP on the routed netlists of both levels, and fails on exactly the macro made faulty | netlist checks, r10 |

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
- self-checking testbenches of both levels, passing every run, with mutants
  at both levels in CI (`tb/`, `runs/r06_mutants.rst`)
- constraints of both levels for func, shift and bist (`constraints/`)
- the slice from RTL to routed GDS and views, with SIGNOFF PASS
- the top through clock tree, routing and GDS
- the project's own netlist checks: four-state reset, scan shift through
  every chain, and BIST through the TAP (`tests/netlist/`)

Open (each also in `signoff/pending`):

- the top's gate simulation: the slice RTL's own assertions fire on the
  random start state before the reset reaches the slices
- `make signoff` rebuilding every level from a clean checkout
- the top trunk's 300 ps budget (315.6 ps) and flat timing across both levels
- RTL freeze and coverage in CI
- the lane mux is not in the channels between the filter RAM pairs, which
  the floorplan keeps empty; the filter RAMs' last clock buffers stand about
  42 um from their pins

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
