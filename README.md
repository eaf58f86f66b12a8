# Sutlej-MDR

Sutlej-MDR builds the noise-weighted reference of one camera tap of a wafer
inspection image processor. For every pixel position it takes the aligned
12-bit samples of four neighbouring dies from an AXI4-Stream, estimates the
local noise of each die from its gradient and from leaky per-column sums
held in SRAM, weights each die by the reciprocal of that noise, and returns
the weighted mean (12.4) and the weighted residual variance (20.4,
saturating) on a second stream. It is a flat ASAP7 hard block clocked at
1.35 GHz at the slow corner (SS, 0.63 V, 100 C), with 12 single-port SRAM
macros and about 75,000 standard cells, built with `LANES = 1`. The
specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![Routed layout of sutlej_mdr](doc/images/sutlej_mdr_routed.png)

The picture is the routed block (`make picture`): the column-sum memories
stand in four mirrored pairs on the bottom edge, the line memories in two
pairs on the top edge, and the notch at the top right is left to the
aligner's frame-store macros.

**Status: release 1.1, commit 76bab3a.** Release 1.1 ignores a FLOOR
write of 0, which release 1.0 stores as 1 (1/16 DN²). It is a metal-only
change of the release 1.0 layout on that layout's spare cells: 39 spare
cells in 5 groups, no cell added, removed, moved or resized, and only the 66
nets of the change rerouted ([runs/metal-eco.rst](runs/metal-eco.rst)). It is
built by `make signoff-eco`, which rebuilds release 1.0, applies the patches
in `eco/` to a copy of its sources and runs the metal-only stage, sign-off of
the ECO level and the project's checks of the new netlist. From a clean
clone, `make signoff-eco SIGNOFF_FLAGS=--record` gives
`SIGNOFF PASS sutlej_mdr_eco: 29 passed` and `signoff run --release` at the
ECO level `SIGNOFF PASS sutlej_mdr_eco: 30 passed` with nothing open. Every
project script of that run passes (Vt mix, memory clocks, worst paths, views
at a top, FLOOR cases, reset from X, scan shift) except the project's own
equivalence check, which ends without an answer on the ECO netlist (see Open
items); sign-off's `equiv` and `rtl` checks prove it. The record is
[runs/release-1.1.rst](runs/release-1.1.rst).

Release 1.0 (commit a723272) stays the block's signed-off base and is built
by `make signoff`, which still gives its unchanged layout. From a clean
clone, `make signoff SIGNOFF_FLAGS=--record` through the ECO stage gives
`SIGNOFF PASS sutlej_mdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
and every project script of that run passes (vt-mix, memory-clocks,
worst-paths, top-timing, equiv, reset-x, scan-shift). The run took
22 minutes and is recorded in [runs/release-1.0.rst](runs/release-1.0.rst)
and `runs/signoff.csv`. `signoff run --release` on the same database gives
`SIGNOFF PASS sutlej_mdr: 29 passed` with nothing open (the
release bars add the comparison with the recorded figures). The RTL and the outline are frozen at commit fbe98d8,
with two later RTL changes whose reasons are review findings: f190fd8 (C3)
and ed6f7e5 (C7). Release 1.1 changes no file of release 1.0's RTL or
scripts.

## Targets and results

All figures are from the release run of commit a723272 on the release 1.0
final database, unless the row says otherwise. Release 1.1 gives the same
figures (setup +12.4 ps, hold +8.1 ps, drop 2.64% and 2.25%, power
159.1 mW) except where the table at the end of this section says.

| target | required | measured | source |
|---|---|---|---|
| setup slack, func, SS with 5% OCV | >= 0 | +12.4 ps | sign-off slack |
| hold slack, func and shift | >= 0 | +8.1 ps (FF), +26.5 ps (SS) | sign-off slack |
| setup slack, shift (10 ns, `scan_en` free), SS | >= 0 | +4.354 ns, `scan_en` to an SE pin | sign-off slack |
| input stream budget, 300 ps in and out | met | met | sign-off sdc and slack |
| output stream budget, 370 ps in and out | met | met | sign-off sdc and slack |
| positions per lane per cycle | >= 0.999 | 1.0000 | bench workload (sign-off goals) |
| latency, input beat to output beat | <= 48 cycles | 42 cycles | bench (sign-off goals) |
| SLVT share of cells | <= 32% | 5.9% | `make vt-mix` on the final DEF |
| RVT share of cells | >= 30% | 74.6% | `make vt-mix` on the final DEF |
| static IR drop, each rail, least favourable feed alignment | <= 3% | 2.64% VDD, 2.25% VSS | sign-off ir |
| static IR drop, centred feed rows | <= 3% | 0.94% VDD, 1.23% VSS | sign-off ir, run of its own (runs/ir-alignment.rst) |
| memory clock lead on the register mean, SS | 45 to 75 ps | 50.9 to 70.1 ps, 12 of 12 | `make memory-clocks` |
| Liberty views against flat timing at a top, port slack | within 6 ps | 4.22 ps (SS setup, `scan_in[0]`); hold at most 3.65 ps optimistic | `make top-timing` |
| signal pins routed from outside at a top | all | 218 of 218, 0 router violations | `make abstract-check` |
| die area (bounding rectangle of the L) | <= 48,987.1 µm² | 48,987.05 µm² | sign-off size |
| starting utilization over the L | 64% | 63.4% | floorplan report (`build/flow/floorplan.rpt`) |
| router violations, DRC | 0 | 0, 0 | sign-off routing and drc |
| clock slew at the registers (TT), port skew | 60 ps, 37 ps | 27.4 ps, 12.9 ps (SS) | sign-off clocks |
| scan chains | 16, balanced within one flop | 16 of 948 to 949 flops | `make check-floorplan`, scan shift simulation |
| spare cells | groups within 40 µm of every cell | 28 groups of 10 cells, 31.0 µm², farthest cell 36.2 µm | `make check-floorplan` |
| standard cells | about 45,000 at one lane, 80,000 at two (estimates) | 73,655 synthesized, 83,012 placed | sign-off size and placement |
| mutants caught, all and control | >= 85%, >= 70% | 93.3%, 90% | sign-off mutants |

Release 1.1, from sign-off of the ECO level on its database and from the
metal-only stage's own timing (`build/eco/metal_eco.rpt`):

| target | required | measured | source |
|---|---|---|---|
| setup slack, func, SS / TT / FF | >= 0 | +12.4 / +127.6 / +184.1 ps | sign-off slack |
| hold slack, func, FF / SS | >= 0 | +8.1 / +26.5 ps | sign-off slack |
| setup and hold of the new paths (flags, floor registers), SS / FF | >= 0 | flags +21.95 / +35.26 ps, floor registers +23.76 / +27.40 ps (release 1.0: +29.18 / +27.36 ps) | metal-only stage |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | sign-off frozen |
| nets rerouted | <= 66 (specification) | 66 | sign-off frozen |
| spare cells used, left | | 39 in 5 groups; 241 left | metal-only stage |
| FLOOR of 0 cases on release 1.0 RTL and netlist / patched RTL and ECO netlist | fail / pass | fail / pass | `make eco-bench eco-cases-netlist` |
| LEF abstract | unchanged | byte for byte release 1.0's | `make eco-views` |
| static IR drop, least favourable alignment | <= 3% | 2.64% VDD | sign-off ir |
| mutants caught, all and control (patched RTL) | >= 85%, >= 70% | 93.3%, 90% | sign-off mutants |

Power at the bench's workload is 159.1 mW at TT, 87.7 mW of it in the
memories (their Liberty power plus 4 mW per 256x128 and 2.5 mW per 256x64).
The clock reaches the registers after 307 ps at SS and 183 ps at FF (mean
arrival), with 32.5 ps of skew.

Cells and leakage at TT by threshold class, from the final database
(`make vt-mix`):

| class | cells | share | leakage at TT |
|---|---|---|---|
| SLVT | 4,910 | 5.9% | 59.1 µW |
| LVT | 16,140 | 19.4% | 32.2 µW |
| RVT | 61,962 | 74.6% | 9.5 µW |
| all | 83,012 | | 100.9 µW |

The five worst setup paths at SS lie within 2 ps of each other (+12.4 to
+14.4 ps) in four units: the reciprocal's seed stage, the box window, the
box window into the noise calculation, and the column sums. No single
path limits the clock, and the worst, 21 cells with two full-adder
carries from `offset_1` to `seed_2` in the reciprocal of lane 0's first
weight unit, is launched from a gated branch of the tree. The worst hold
paths at FF (+8.1 ps) are short shifts between history registers of the
box window. The tables are in [runs/release-1.0.rst](runs/release-1.0.rst).

Timing and power of paths through the memories rest on their
typical-only views and are estimates.

The block is built with one lane (`LANES = 1`): the first full-size
synthesis gave 118,358 cells at two lanes and 67,571 at one, and one lane
is the nearer to the planned 80,000 and fits what sign-off can run on one
level ([runs/synthesis-trial.rst](runs/synthesis-trial.rst)). An input beat
is taken every other cycle, and each lane carries one position per cycle.
The one-lane block is 1.64 times the architects' estimate of about 45,000
cells: the estimates were area-mapped, while the block is mapped for
740.7 ps at SS with 15,178 flops, many of them in the stages that split the
wide products and sums.
Two lanes still build and pass every bench run in the project's own
simulation (`tests/bench/run_bench.py --lanes 2`).

## Changes in release 1.1

- A FLOOR write of 0 is ignored, as any other out-of-range write
  ([doc/interface.rst](doc/interface.rst), Registers). The RTL, model and
  bench changes are patches in `eco/`, applied to a copy of the sources,
  with directed cases in the `config` run (b54879e, 45b0e91, fd09d05).
- The metal-only stage `flow/metal_eco.tcl` builds four zero-test flags of
  the value field from spare cells and feeds them into the floor write
  decode ([doc/plan.rst](doc/plan.rst), Metal-only change of release 1.1;
  36823a2).
- Sign-off of the ECO level, `signoff/sutlej_mdr_eco.toml`, freezes the base
  layers, placement, pins, outline and clock tree of release 1.0 and bounds
  the change (227a99a, e97ad00, 36823a2).
- The views are rebuilt from the ECO database: the LEF is release 1.0's,
  and the Liberty views differ only at the pins listed in
  [doc/integration.rst](doc/integration.rst) (0fc9a03).
- CI runs the release 1.1 sources, FLOOR cases, metal-only stage, its gate
  and sign-off's equivalence checks of its netlist, and a check that no
  file outside `tools/` names a tool of the flow or a shared folder.
- Review findings of release 1.0: the release record names no shared folder
  and quotes no tool's message, and the interface document gives the skid
  FIFO's depth by lane count (50fc0bb, 6ef1fcd, e7328c5).

## Changes since the first signed-off layout (cd51ba3)

- The locked limits carry the frozen outline as a goal, and the project's
  own copy is gone (e8dfb9f).
- The shift mode times `scan_en` as a tester input, and the shift Liberty
  views carry its arcs (c7afe5e, 79ecb8a).
- The M8 straps are 0.8 µm wide at a 3.6 µm pitch, and sign-off feeds each
  rail at its least favourable alignment of the bump array, found by a
  search over one period in both directions (11fe3ff, 12aaeb3, 05b69cc).
- Every memory clock has a target lead on the register mean, and the tree
  stage builds to it and a script checks it (dec8c5e, 63c6248, 56f40aa).
- The abstract opens M4 at the input pins, and the notch trial routes a net
  of a top to every signal pin (99d2258).
- The skid FIFO depth follows the lane count (ed6f7e5).
- 28 spare-cell groups for metal-only ECOs (ddb1bc6).
- The views are timed at a top, from Liberty and flat (b4b10b2, b93c491).
- The release record lists the worst paths of each mode (7287e87).
- New tests: a reset of the reciprocal with `advance` low, the bench with
  bound checks of the FIFO, the column-state writes and the line gain, and
  mutated copies that each test must pass or fail (a47b13d, 23f82f2,
  0a946e1, 74bf3cb).

## Open items and known limits

- The project's own equivalence check (`make eco-equiv`) finds neither a
  proof nor a difference for the release 1.1 netlist within its 900 s
  budget, in six job variants; its guide comes from the patched RTL's own
  synthesis, whose structure differs from release 1.0's across the block
  ([runs/metal-eco.rst](runs/metal-eco.rst)). Sign-off's `equiv` and `rtl`
  checks pass on that netlist, and CI runs them (`make eco-proof`).
- The four zero-test flags of release 1.1 are spare flops outside the scan
  chains, so four registers are not scanned.

- Four mutants survive sign-off's draw, within its bars. Each has a test
  or an argument of the project ([doc/design_review.rst](doc/design_review.rst),
  rows M1 to M5): the N25 tie bit is equivalent by an exhaustive unit test,
  the column sums' write-pending term is equivalent at one lane under a
  bench assertion, the reciprocal's clock-gate enable in reset is killed by
  a unit test that sign-off's bench does not run, and the inverted line
  gain load is equivalent under a bench assertion that the bench's cases
  exercise in 10 of 24 runs.
- The rtl check rests 1,054 of its 47,724 compare points on random cycles
  rather than a proof; the equivalence check proves them all.
- At one lane, a stall from the output port can never fall in the cycle
  right after a column-sum read, so the bench cannot make that case; the
  estimator's unit test and the two-lane simulation cover it.
- A die whose column state sits in a rounding dead band keeps a small
  stuck variance: in the case of the second review, weights of two equally
  quiet dies end 1.0 to 1.4 apart depending on the leak, against 25 apart
  before the central-variance state (doc/plan.rst).
- The block takes up to 2.64% of the 3% static drop at the least
  favourable alignment of the bump array, which leaves 0.36% to the chip's
  grid and bumps ([doc/integration.rst](doc/integration.rst)). The
  alignment was searched with the flow's own drop analysis, which reads
  within 0.3 points of sign-off; sign-off ran at its worst alignment and at
  the centred one only.
- The kit has no LVS deck and no layout for the memories: LVS traced the
  metal to the cells' pins, and the GDS has the memories as empty cells.
  Sign-off's DRC runs its deck on 101 of the die's 504 windows; six more
  draws on the release layout also passed, but the die is not checked on
  every window ([runs/drc-windows.rst](runs/drc-windows.rst)).

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the name check (no file outside `tools/` names a tool of the flow
or a shared folder); the model's own tests; the unit tests of the reciprocal (its
reset with `advance` low included), the lane back end and the estimator;
the bench with its bound checks on the RTL and on the mutated copies that
each check must pass or fail; the tests of the project's checks; the
sign-off command's lock, design, bench, mutation and coverage checks; the
flow at full size through detailed routing and the ECO stage; the memory
clock check; the notch trial that routes a net of a top to every pin; the
flow gate (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies, unrouted nets, router DRC and negative slack, each
unless `signoff/pending` lists it); the floorplan, scan and spare-cell
check; `signoff run --early` on the placed design; the equivalence of
the last netlist with the RTL; and for release 1.1 the patched sources and
their model tests, the FLOOR cases on the release 1.0 and patched RTL, the
metal-only stage with its gate, sign-off's `equiv` and `rtl` checks of its
netlist, and the FLOOR cases on that netlist. `make signoff` rebuilds everything from
synthesis to the GDS and the hand-off views, runs the whole sign-off, and
then the project's own scripts: the Vt mix, the memory clocks, the worst
paths, the views timed at a top, equivalence, the four-state reset
simulation and the scan shift simulation. `make signoff
SIGNOFF_FLAGS=--record` also writes `runs/signoff.csv`. `make signoff-eco`
builds release 1.1 on top of that: the patched sources, the metal-only
stage, sign-off of the ECO level (`signoff/sutlej_mdr_eco.toml`), then the
equivalence, FLOOR cases, reset, scan shift and Vt mix of the ECO netlist;
`make eco-views` writes its hand-off views. Every stage keeps a database and a DEF in
`build/flow/` and reruns only when the content of its inputs changes.
CI (`.ci/run` on a clean clone with an empty HOME) took 22 minutes for
commit 0a85377, `make signoff` of release 1.0 22 to 26 minutes, `make
signoff-eco` 37 minutes (15 of them in the equivalence tool's budget), and
`signoff run --release` 13 minutes for release 1.0 and 16 for release 1.1
on this machine.

The project needs the installed tools for synthesis, place and route,
simulation and equivalence (their command lines and versions are in
[tools/](tools/README.rst)), OpenROAD and KLayout, Verilator, Python 3,
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the
sign-off command `signoff`, which is the project's sign-off: only
`SIGNOFF PASS` counts as signed off.

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| tb/ | the top-level testbench and the project's models of the memories and the clock gate |
| model/ | the bit-exact reference model and the column-state study |
| tests/ | case files and their generator, unit tests, reset and scan tests, tests of the checks |
| constraints/ | SDC of each mode and of the flow |
| flow/ | the layout stages (OpenROAD Tcl) and the GDS merge |
| scripts/ | the floorplan check, utilization, Vt mix, flow gate, memory clocks, worst paths, port slack comparison, feed points, the ECO derivation and the Liberty comparison |
| eco/ | the release 1.1 patches of RTL, model and bench, and the patched copy's design description |
| signoff/ | the sign-off configuration and the locked limits |
| runs/ | the table of runs and their records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
