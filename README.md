# Sutlej-MDR

Sutlej-MDR builds the noise-weighted reference of one camera tap of a wafer
inspection image processor. For every pixel position it takes the aligned
12-bit samples of four neighbouring dies from an AXI4-Stream, estimates the
local noise of each die from its gradient and from leaky per-column sums
held in SRAM, weights each die by the reciprocal of that noise, and returns
the weighted mean (12.4) and the weighted residual variance (20.4,
saturating) on a second stream. It is a flat ASAP7 hard block with 12
single-port SRAM macros and about 75,000 standard cells, built with
`LANES = 1`. The specification is [doc/plan.rst](doc/plan.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst), the chip-level
notes in [doc/integration.rst](doc/integration.rst), and the reviews in
[doc/design_review.rst](doc/design_review.rst).

![Routed layout of the 1.5 GHz grade](doc/images/sutlej_mdr_1p5g_routed.png)

The picture is the routed 1.5 GHz grade (`make grade-picture`): the
column-sum memories stand in four mirrored pairs on the bottom edge, the
line memories in two pairs on the top edge, and the notch at the top right
is left to the aligner's frame-store macros.

**Status.** Two grades of the tap are released side by side:

- Release 1.2, the 1.5 GHz grade (level `sutlej_mdr_1p5g`, commit
  94d9af0): release 1.1's function, ports, outline and latency, placed and
  routed anew and closed at 666.7 ps at SS. From a clean clone,
  `make signoff SIGNOFF_FLAGS=--record` gives
  `SIGNOFF PASS sutlej_mdr_1p5g: 28 passed` with every project script of
  the grade passing, and `signoff run --release` at its level
  `SIGNOFF PASS sutlej_mdr_1p5g: 29 passed` with nothing open
  ([runs/release-1.2.rst](runs/release-1.2.rst)).
- Release 1.1, 1.35 GHz (level `sutlej_mdr_eco`, commit 76bab3a): release
  1.0 with a FLOOR write of 0 ignored, made in metal on release 1.0's spare
  cells. The same run rebuilt it byte for byte and gives
  `SIGNOFF PASS sutlej_mdr_eco: 29 passed`; of its project scripts only the
  project's own equivalence check has no answer (see Open items)
  ([runs/release-1.1.rst](runs/release-1.1.rst)). Release 1.0 (level
  `sutlej_mdr`, commit a723272) stays its signed-off base, rebuilt byte for
  byte with `SIGNOFF PASS sutlej_mdr: 28 passed` and every script passing
  ([runs/release-1.0.rst](runs/release-1.0.rst)).

## Targets and results

Sign-off figures of each level from the release run of commit 94d9af0
(`make signoff SIGNOFF_FLAGS=--record` from a clean clone), unless the
source column says otherwise.

| target | required (1.0 and 1.1 / 1.2) | 1.0 `sutlej_mdr` | 1.1 `sutlej_mdr_eco` | 1.2 `sutlej_mdr_1p5g` | source |
|---|---|---|---|---|---|
| clock at SS | 740.7 / 666.7 ps | 740.7 ps | 740.7 ps | 666.7 ps | constraints |
| setup slack, func, SS with 5% OCV | >= 0 | +12.4 ps | +12.4 ps | +17.7 ps | sign-off slack |
| hold slack, func, FF | >= 0 | +8.1 ps | +8.1 ps | +9.5 ps | sign-off slack |
| port budgets, input stream and reset / output stream | 300 / 370, 267 / 333 ps | met | met | met | sign-off sdc and slack |
| positions per lane per cycle, latency | >= 0.999, <= 48 cycles | 1.0, 42 | 1.0, 42 | 1.0, 42 | bench (sign-off goals) |
| SLVT, RVT share of cells | <= 32%, >= 30% | 5.9%, 74.6% | 5.9%, 74.6% | 11.0%, 70.6% | `make vt-mix`, `make grade-vt-mix` |
| static drop, least favourable alignment, VDD / VSS | 3% / 2.60%, 2.17% | 2.64%, 2.25% | 2.64%, 2.25% | 2.39%, 1.67% | sign-off ir, `scripts/rail_drop.py` |
| memory clock lead on the register mean, SS | 45 to 75 ps | 50.9 to 70.1 ps | 50.9 to 70.1 ps (tree of 1.0) | 55.9 to 64.9 ps | `make memory-clocks` and the level's own |
| Liberty views against flat timing at a top | within 6 ps | 4.22 ps | 4.22 ps | 3.51 ps | `make top-timing` and the level's own |
| abstract | release 1.0's | | byte for byte | signal pins and outline equal, own M9 straps | `make eco-views`, `make grade-lef-check` |
| die area (bounding rectangle of the L) | <= 48,987.1 µm² | 48,987.05 µm² | same | same | sign-off size |
| router violations, DRC | 0 | 0, 0 | 0, 0 | 0, 0 | sign-off routing and drc |
| scan chains | 16, within one flop | 16 of 948 to 949 | as 1.0 (flags outside) | 16 of 948 to 949, every flop | scan shift simulation |
| cells: synthesized, final | about 80,000 (estimate) | 73,655, 83,012 | 74,005 (patched RTL), 83,012 | 74,098, 86,881 | sign-off size, Vt mix |
| power at the workload, TT | | 159.1 mW | 159.1 mW | 181.8 mW | sign-off power |
| mutants caught, all and control | >= 85%, >= 70% | 93.3%, 90% | 93.3%, 90% | 93.3%, 90% | sign-off mutants |
| equivalence of the final netlist, project check | proven | proven | no answer | proven | `make equiv`, `make eco-equiv`, `make grade-equiv` |

Timing and power of paths through the memories rest on their typical-only
views and are estimates.

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the name check, the model's and units' own tests, the tests of the
project's checks, sign-off's lock, design, bench, mutation and coverage
checks, the flows of release 1.0 and of the grade side by side through
detailed routing and the last repair, the memory clock check, the notch
trial, the flow gate of each level, the floorplan and scan check,
`signoff run --early` on the placed designs, the equivalence of both final
netlists, and release 1.1's patched sources, FLOOR cases, metal-only stage,
its gate and sign-off's equivalence checks of its netlist.

`make signoff` rebuilds every level from synthesis to the hand-off views,
runs the whole sign-off of each and then the project's own scripts on its
database, and prints one verdict line per level and part; it fails if any
fails. `make signoff-1.0`, `make signoff-eco` and `make signoff-grade` run
one level, and `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. Every
stage keeps a database and a DEF in its level's build folder (`build/flow`,
`build/eco`, `build/grade`) and reruns only when the content of its inputs
changes. On this machine CI took 29 minutes and `make signoff` 71 minutes
for commit 94d9af0 (`runs/release-1.2.rst`).

The project needs the installed tools for synthesis, place and route,
simulation and equivalence (their command lines and versions are in
[tools/](tools/README.rst)), OpenROAD and KLayout, Verilator, Python 3, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and the sign-off
command `signoff`, which is the project's sign-off: only `SIGNOFF PASS`
counts as signed off.

| folder | contents |
|---|---|
| rtl/, tb/, model/, tests/ | RTL, testbench and memory models, reference model, cases and tests |
| constraints/ | SDC of each mode and of the flow; `grade/` holds the grade's |
| flow/ | the layout stages (OpenROAD Tcl), the grids and the GDS merge |
| scripts/ | the project's checks and reports |
| eco/, grade/ | release 1.1's patches and the grade's design description and make rules |
| signoff/ | the sign-off configuration of each level and the locked limits |
| runs/ | the table of runs and their records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Open items and known limits

- Release 1.1's netlist has no proof by the project's own tools: the
  equivalence tool gives no answer in its budget, and the open check
  (`make eco-cec`) proves 184 of 189 units but not the five reciprocal
  units. Sign-off's `equiv` and `rtl` prove it ([runs/metal-eco.rst](runs/metal-eco.rst)).
- Release 1.1's four zero-test flags are spare flops outside the scan
  chains; the grade scans every flop.
- The grade's supply straps on M9 differ from release 1.0's (46 against
  26 a rail); its signal pins and outline are equal
  ([doc/integration.rst](doc/integration.rst)).
- The grade's VSS alignment rests on two sign-off points, since the flow's
  drop analysis reads up to 0.5 points off sign-off on the grade's grid;
  the finer alignment search was not run ([runs/grade-power-grid.rst](runs/grade-power-grid.rst)).
- Four mutants survive sign-off's draw within its bars, each with a test or
  argument of the project (review rows M1 to M5); #100 is caught by a unit
  test, not by a bench of the top.
- The rtl check rests some compare points on random cycles rather than a
  proof; the equivalence checks prove releases 1.0 and 1.2 in full.
- At one lane the bench cannot stall the output right after a column-sum
  read; the estimator's unit test and the two-lane simulation cover it.
- A die in a rounding dead band keeps a small stuck variance
  ([doc/plan.rst](doc/plan.rst)).
- The kit has no LVS deck and no memory layout, and sign-off's DRC runs on
  101 of the die's 504 windows ([runs/drc-windows.rst](runs/drc-windows.rst)).
- Timing and power through the memories rest on typical-only views.
- The specification's spare-cell wire estimate was low by about a factor of
  two against release 1.1's routed change.
