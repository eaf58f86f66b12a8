# Sutlej-MDR

Sutlej-MDR builds the noise-weighted reference of one camera tap of a wafer
inspection image processor. For every pixel position it takes the aligned
12-bit samples of four neighbouring dies from an AXI4-Stream, estimates the
local noise of each die from its gradient and from leaky per-column sums
held in SRAM, weights each die by the reciprocal of that noise, and returns
the weighted mean (12.4) and the weighted residual variance (20.4,
saturating) on a second stream. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the chip-level notes and hand-off
views in [doc/integration.rst](doc/integration.rst), and the reviews in
[doc/design_review.rst](doc/design_review.rst).

Release 2.0 is the two-lane tap at the planned rate: two positions in every
cycle at 1.35 GHz at SS, with the ports, clock and function of release 1.3.
The lane back end is hardened as a block of its own (level
`mdr_lane_back`), and the tap (level `sutlej_mdr_2lane`) places it twice in
the short leg of the L, with the 12 SRAMs and about 73,000 cells of its
own.

<img src="doc/images/sutlej_mdr_2lane_routed.png" alt="Routed two-lane tap" width="480">

The picture is the routed tap (`make tap-picture`): the column-sum memories
on the bottom edge, the line memories on the top edge of the long leg, the
two lane blocks in the short leg under the notch, which is left to the
aligner's frame-store macros.

**Status.** Release 2.0 is not signed off. Sign-off reads SIGNOFF PASS at
both new levels, recorded (`runs/signoff.csv`) and under `--release`, each
on the layout that is handed off: the block's of commit c1ea6f6 and the
tap's of commit 9c291e9. But the project's own drop
check fails on VSS: the top reads 2.29% at `lane[0].back` at the least favourable
alignment of the bump array, over its 1.9%, and 2.44% added with the
block's own drop, over the tap's 2.23%. M8 and M9 are already at the deck's
densest at both levels, and a third grid that gave VSS more of M9 stayed
over 1.9% ([runs/release-2.0.rst](runs/release-2.0.rst)). The miss is listed
in `tb/pending`. The released levels (below) are unchanged.

| target | required | `mdr_lane_back` | `sutlej_mdr_2lane` | source |
|---|---|---|---|---|
| sign-off, recorded and `--release` | SIGNOFF PASS | PASS, 26 and 27 passed, both on the layout of commit c1ea6f6 | PASS, 29 and 30 passed, both on the layout of commit 9c291e9 | sign-off (`runs/signoff.csv`, `runs/release-2.0.rst`) |
| router violations; DRC, judged rules | 0; 0 | 0; 0 on 36 of the die's 72 windows | 0; 0 on 139 of the die's 693 windows | the flow gate (router's count of the final layout), sign-off routing and drc |
| utilization measured from the DEF, at the floorplan and placed | block 67.1% and 66.6 to 75%, tap 63 to 65% and 63 to 75% | 67.1%, 68.6% | 64.1%, 65.1% | `make lane-check-floorplan tap-check-floorplan` |
| clock at SS | 740.7 ps | 740.7 ps | 740.7 ps | constraints |
| setup at SS with 5% OCV, hold at FF | >= 0 | +18.9 ps, +6.8 ps | +11.1 ps, +8.1 ps | sign-off slack |
| flat timing of the tap, setup and hold; Liberty against flat | >= 0; within 6 ps | | +5.93 ps, +7.77 ps; within 2.81 ps | `make tap-flat-timing` |
| positions per lane and cycle, latency | 1.0 per lane, <= 48 cycles | | 1.0, 41 cycles | bench (sign-off goals) |
| static drop VDD / VSS at the least favourable alignment | block 0.3%, top 2.3% / 1.9% | 0.14%, 0.15% | 1.93%, 2.29% (VSS over) | sign-off ir, `make tap-added-drop` |
| added drop at the blocks VDD / VSS | 2.63% / 2.23% | | 2.07%, 2.44% (VSS over) | `make tap-added-drop` |
| SLVT, RVT share over the tap | <= 32%, >= 30% | | SLVT 7.9%, RVT 72.7% | `make tap-vt-mix` |
| die area (bounding rectangle of the L) | <= 64,944.7 µm² | 6,550.5 µm² | 64,944.7 µm² | sign-off size and goals |
| scan | 16 chains within one flop, every flop | 8 segments of 563 or 564 | 16 chains of 1,626 or 1,627, 26,024 flops | `make tap-scan-chains tap-full-scan` |
| cells: synthesized, placed | about 75,000 + 2 x 26,000 (estimate) | 27,180, 29,773 | 72,837 (sign-off's count of the synthesized top), 87,220 placed; 146,766 over both levels | sign-off size |
| power at the workload, TT | | 26.27 mW | 216.5 mW | sign-off power |
| mutants caught, all and control | >= 85%, >= 70% | 100%, 95% | 100%, 85% | sign-off mutants |

## Released levels

Four levels of the tap at one lane are released and keep building byte for
byte. It is a flat ASAP7 hard block with 12 single-port SRAM macros and
about 75,000 standard cells, built with `LANES = 1`.

- Release 1.3, 1.35 GHz (level `sutlej_mdr_eco2`, commit 1df595a): release
  1.1 with its four FLOOR flags put on the scan chains in metal and vias
  alone, on release 1.1's final database, so every one of its 15,182 flops
  is scanned (16 chains, 14 of 949 and 2 of 948). It is the 1.35 GHz part
  that a chip takes ([runs/release-1.3.rst](runs/release-1.3.rst)).
- Release 1.2, the 1.5 GHz grade (level `sutlej_mdr_1p5g`, layout of
  commit 94d9af0, unchanged): release 1.1's function, ports, outline and
  latency, placed and routed anew and closed at 666.7 ps at SS
  ([runs/release-1.2.rst](runs/release-1.2.rst)).
- Release 1.1 (level `sutlej_mdr_eco`, commit 76bab3a) and release 1.0
  (level `sutlej_mdr`, commit a723272) are the bases of release 1.3.
  Release 1.1 keeps one listed miss, its four unscanned flags. The verdicts
  of every level are in the release record of release 1.3.

### Targets and results of the released levels

Sign-off figures of each level from the release run of commit 1df595a
(`make signoff SIGNOFF_FLAGS=--record` from a clean clone), unless the
source column says otherwise.

| target | required (1.0, 1.1 and 1.3 / 1.2) | 1.0 `sutlej_mdr` | 1.1 `sutlej_mdr_eco` | 1.3 `sutlej_mdr_eco2` | 1.2 `sutlej_mdr_1p5g` | source |
|---|---|---|---|---|---|---|
| clock at SS | 740.7 / 666.7 ps | 740.7 ps | 740.7 ps | 740.7 ps | 666.7 ps | constraints |
| setup slack, func, SS with 5% OCV | >= 0 | +12.4 ps | +12.4 ps | +12.4 ps | +17.7 ps | sign-off slack |
| hold slack, func, FF | >= 0 | +8.1 ps | +8.1 ps | +8.1 ps | +9.5 ps | sign-off slack |
| port budgets, input stream and reset / output stream | 300 / 370, 267 / 333 ps | met | met | met | met | sign-off sdc and slack |
| positions per lane per cycle, latency | >= 0.999, <= 48 cycles | 1.0, 42 | 1.0, 42 | 1.0, 42 | 1.0, 42 | bench (sign-off goals) |
| SLVT, RVT share of cells | <= 32%, >= 30% | 5.9%, 74.6% | 5.9%, 74.6% | 5.9%, 74.6% | 11.0%, 70.6% | `scripts/vt_mix.py` at each level |
| static drop, least favourable alignment, VDD / VSS | 3% / 2.60%, 2.17% | 2.64%, 2.25% | 2.64%, 2.25% | 2.64%, 2.25% | 2.43%, 1.71% | sign-off ir, `scripts/rail_drop.py` |
| memory clock lead on the register mean, SS | 45 to 75 ps | 50.9 to 70.1 ps | 50.9 to 70.1 ps | 51.0 to 70.2 ps | 55.9 to 64.9 ps | the level's memory clock check |
| Liberty views against flat timing at a top | within 6 ps | 4.22 ps | 4.22 ps | 4.22 ps | 3.51 ps | the level's top timing |
| abstract | release 1.0's | | byte for byte | byte for byte | signal pins and outline equal, own M9 straps | the level's views |
| die area (bounding rectangle of the L) | <= 48,987.1 µm² | 48,987.05 µm² | same | same | same | sign-off size |
| router violations, DRC | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | sign-off routing and drc |
| cells changed, nets rerouted (metal-only levels) | 0, bound | | 0, 66 of 66 | 0, 16 of 16 | | sign-off frozen and goals |
| scan chains, flops scanned | 16 within one flop, every flop | 16 of 948 to 949, 15,178 of 15,178 | as 1.0, 15,178 of 15,182 (listed miss) | 16 of 948 to 949, 15,182 of 15,182 | 16 of 948 to 949, 15,182 of 15,182 | `make full-scan` and scan shift |
| cells: synthesized, final | about 80,000 (estimate) | 73,655, 83,012 | 74,005 (patched RTL), 83,012 | 74,005, 83,012 | 74,098, 86,881 | sign-off size, Vt mix |
| power at the workload, TT | | 159.1 mW | 159.1 mW | 159.1 mW | 181.8 mW | sign-off power |
| mutants caught, all and control | >= 85%, >= 70% | 93.3%, 90% | 93.3%, 90% | 93.3%, 90% | 93.3%, 90% | sign-off mutants |
| equivalence of the final netlist, project check | proven | proven | proven (composed) | proven (composed) | proven | `make equiv`, `make eco-compose`, `make grade-equiv` |

Timing and power of paths through the memories rest on their typical-only
views and are estimates.

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the name check, the model's and units' own tests, the tests of the
project's checks, sign-off's lock, design, bench, mutation and coverage
checks, the flows of release 1.0 and of the grade side by side through
detailed routing and the last repair, the memory clock check, the notch
trial, the flow gate of each level, the floorplan and scan check of release
1.0 and of the grade on their placed designs, `signoff run --early` on the
placed designs, the equivalence of both final netlists, release 1.1's
patched sources, FLOOR cases, metal-only stage, its gate and sign-off's
equivalence checks of its netlist, and beside those checks release 1.3's
metal-only stage, its gate, `signoff run --early` and sign-off's
equivalence checks of its netlist. Releases 1.1 and 1.3 keep release 1.0's
placement, so their floorplan check holds only the layers of their new
wires. For release 2.0 it builds the lane block first and the tap after it,
with the released flows, the proofs and the tests in parallel streams of
their own, and runs the early look, gate and floorplan check of each level
(`make lane-check-floorplan`, `make tap-check-floorplan`), the scan chains
and full scan across both, and the proofs of both final netlists. Every
floorplan check measures utilization from the DEF and holds the signal
wires of the routed DEF and the layout scripts' routing layers to M7 and
below.

`make signoff` rebuilds every level from synthesis to the hand-off views,
runs the whole sign-off of each and then the project's own scripts on its
database, and prints one verdict line per level and part; it fails if any
fails, so it fails on release 1.1's full-scan line, which is that level's
listed miss. `make signoff-1.0`, `make signoff-eco`, `make signoff-grade`
and `make signoff-eco2` run one level, `make signoff-2lane` runs the lane block and the
two-lane tap, and `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`. Every
stage keeps a database and a DEF in its level's build folder (`build/flow`,
`build/eco`, `build/grade`, `build/eco2`, `build/lane`, `build/twolane/flow`) and reruns only when the content of its inputs
changes. On this machine CI took 29.3 minutes alone for commit 9c291e9,
from a clean clone with an empty HOME and a peak of 16.7 GB
(`runs/release-2.0.rst`), and `make signoff` 94 minutes for commit 1df595a
(`runs/release-1.3.rst`). `make signoff` now also fails on an OPEN line.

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
| twolane/ | release 2.0's patches, design descriptions and make rules of the block, the tap and the checks of the hierarchy |
| eco/, grade/ | release 1.1's patches, the make rules of releases 1.1 and 1.3 and the composed proof, and the grade's design description and make rules |
| signoff/ | the sign-off configuration of each level and the locked limits |
| runs/ | the table of runs and their records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Open items and known limits

- Release 2.0: the top's static drop on VSS at the least favourable
  alignment (2.29%) is over its 1.9%, and the added drop at the blocks
  (2.44%) over the tap's 2.23%, with M8 and M9 at the deck's densest; the
  release is not signed off ([runs/release-2.0.rst](runs/release-2.0.rst)).
- Release 2.0: the alignment search ranks by the flow's own drop analysis,
  which reads the blocks' terminals up to a tenth apart from sign-off, and
  sign-off was run at the worst alignment of each rail that it found. The
  worst alignments for the top's cells alone were not signed off.
- Release 2.0: the clean-clone run of `make signoff` over all six levels
  has not been made; the new levels were signed off in the working build.
- Release 2.0: the reset-from-X check sees a block that misses the reset
  from X, not one that misses only a later reset.

- Release 1.1's four zero-test flags are spare flops outside the scan
  chains, so its full-scan check fails as a listed miss; release 1.3 scans
  them.
- The composed proof of both ECO levels takes release 1.0's proof, which
  matches registers by function, as standing for each reciprocal unit with
  its registers paired by name; that correspondence is not shown unit by
  unit ([runs/metal-eco.rst](runs/metal-eco.rst)). The equivalence tool alone
  gives no answer on those netlists.
- The grade's supply straps on M9 differ from release 1.0's (46 against
  26 a rail); its signal pins and outline are equal
  ([doc/integration.rst](doc/integration.rst)).
- The grade's drop was searched with sign-off at every 15-point feed set,
  but not at the sets of 16 or 18 points nor at other row offsets
  ([runs/grade-power-grid.rst](runs/grade-power-grid.rst)).
- Four mutants survive sign-off's draw within its bars, each with a test or
  argument of the project (review rows M1 to M5); #100 changes no port, so
  only a unit test catches it.
- The rtl check rests some compare points on random cycles rather than a
  proof; the equivalence checks prove releases 1.0 and 1.2 in full.
- At one lane the bench cannot stall the output right after a column-sum
  read; the estimator's unit test and the two-lane simulation cover it.
- A die in a rounding dead band keeps a small stuck variance
  ([doc/plan.rst](doc/plan.rst)).
- The kit has no LVS deck and no memory layout, and sign-off's DRC runs on
  a draw of windows: 101 of the die's 504 at the released levels
  ([runs/drc-windows.rst](runs/drc-windows.rst)), 36 of 72 at the lane block
  and 139 of 693 at the tap. Outside the draw, spacing rests on the router's
  own count, 0 violations on every handed-off layout (the flow gate in CI).
- Timing and power through the memories rest on typical-only views.
- The specification's spare-cell wire estimate was low by about a factor of
  two against release 1.1's routed change.
