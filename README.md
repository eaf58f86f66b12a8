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

**Status.** Signed off: the layout of commit cd51ba3, rebuilt from a clean
clone by `make signoff` through the ECO stage, gave
`SIGNOFF PASS sutlej_mdr: 28 passed` in the run that recorded
`runs/signoff.csv`, and the project's own checks of its final netlist
passed ([runs/signoff-review-fixes.rst](runs/signoff-review-fixes.rst)).
The RTL and the outline are frozen at commit fbe98d8, with one later RTL
change, f190fd8, whose reason is a review finding.

## Targets and results

All figures are from that release run of commit cd51ba3 on the final
database, unless the row says otherwise.

| target | required | measured | source |
|---|---|---|---|
| setup slack, func, SS with 5% OCV | >= 0 | +14.1 ps | sign-off slack |
| hold slack, func and shift, SS and FF | >= 0 | +7.5 ps (FF), +22.8 ps (SS) | sign-off slack |
| setup slack, shift (10 ns), SS | >= 0 | +5.59 ns | sign-off slack |
| input stream budget, 300 ps in and out | met | met | sign-off sdc and slack |
| output stream budget, 370 ps in and out | met | met | sign-off sdc and slack |
| positions per lane per cycle | >= 0.999 | 1.0000 | bench workload (sign-off goals) |
| latency, input beat to output beat | <= 48 cycles | 42 cycles | bench (sign-off goals) |
| SLVT share of cells | <= 32% | 5.7% | scripts/vt_mix.py on the final DEF |
| RVT share of cells | >= 30% | 74.9% | scripts/vt_mix.py on the final DEF |
| static IR drop, each rail | <= 3% | 1.62% VDD, 1.27% VSS | sign-off ir |
| starting utilization over the L | 64% | 63.6% | floorplan report |
| router violations, DRC | 0 | 0, 0 | sign-off routing and drc |
| clock skew, clock slew at the registers (TT) | 60 ps slew | 30 ps skew, 33.5 ps slew | sign-off clocks |
| scan chains | 16, balanced within one flop | 16 of 958 to 959 flops | scripts/check_floorplan.py, scan shift simulation |
| standard cells | about 45,000 at one lane, 80,000 at two (estimates) | 73,823 synthesized, 85,117 placed | sign-off size and placement |

Power at the bench's workload is 158.4 mW at TT, 87.7 mW of it in the
memories (their Liberty power plus 4 mW per 256x128 and 2.5 mW per 256x64).

Cells and leakage at TT by threshold class, from the final database
(`make vt-mix`; 121.7 µW of cell leakage on the routed database before the
ECO stage's recovery):

| class | cells | share | leakage at TT |
|---|---|---|---|
| SLVT | 4,863 | 5.7% | 56.2 µW |
| LVT | 16,536 | 19.4% | 31.6 µW |
| RVT | 63,718 | 74.9% | 9.8 µW |
| all | 85,117 | | 97.6 µW |

Timing and power of paths through the memories rest on their
typical-only views and are estimates.

The block is built with one lane (`LANES = 1`): the first full-size
synthesis gave 118,358 cells at two lanes and 67,571 at one, and one lane
is the nearer to the planned 80,000 and fits what sign-off can run on one
level ([runs/synthesis-trial.rst](runs/synthesis-trial.rst)). An input beat
is taken every other cycle, and each lane carries one position per cycle.
The one-lane block is 1.64 times the architects' estimate of about 45,000
cells: the estimates were area-mapped, while the block is mapped for
740.7 ps at SS with 15,343 flops, many of them in the stages that split the
wide products and sums.
Two lanes still build and pass every bench run in the project's own
simulation (`tests/bench/run_bench.py --lanes 2`).

## Known limits

- The rtl check rests 1,054 of its 47,724 compare points on random cycles
  rather than a proof; the equivalence check proves them all.
- At one lane, a stall from the output port can never fall in the cycle
  right after a column-sum read, so the bench cannot make that case; the
  estimator's unit test and the two-lane simulation cover it.
- Three mutants survive within the bars: a bit of the N25 tie detection
  that can never change the rounding, sticky bit 7 of the weight scaling,
  and the write-pending register of the column sums, whose mutant only
  delays a write where at one lane no read can follow.
- A die whose column state sits in a rounding dead band keeps a small
  stuck variance: in the case of the second review, weights of two equally
  quiet dies end 1.0 to 1.4 apart depending on the leak, against 25 apart
  before the central-variance state (doc/plan.rst).
- The static drop rests on a feed row within 25 µm of every point of the
  block; with the bump rows shifted so that the top 50 µm of the long part
  has none, VSS read 3.26% in a review rerun. The chip keeps 1.38% of the
  3% for its own grid ([doc/integration.rst](doc/integration.rst)).
- Each memory clock has a buffer of its own beside the nearest ungated tree
  buffer, but no target arrival: at TT the line memories are clocked about
  60 ps after the register mean, and their inputs take hold buffers for it.
- No signed-off mode times a transition of `scan_en` (about 1.5 ns through
  its tree at SS); the flow times it with a 13-cycle multicycle.
- At one lane two of the four skid FIFO entries serve no case.
- The outline is bounded in the project's sign-off configuration; the
  locked limits do not carry it.
- The kit has no LVS deck and no layout for the memories: LVS traced the
  metal to the cells' pins, and the GDS has the memories as empty cells.

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the model's own tests, the unit tests of the reciprocal, the lane
back end and the estimator, the tests of the checks, the sign-off command's lock,
design, bench, mutation and coverage checks, the flow at full size through
detailed routing and the ECO stage, the flow gate (unconstrained endpoints, unmatched constraints,
illegal macros, unconnected supplies, unrouted nets, router DRC and
negative slack, each unless `signoff/pending` lists it), the floorplan
check, `signoff run --early` on the placed design, and the equivalence of
the last netlist with the RTL. `make signoff` rebuilds everything from
synthesis to the GDS and the hand-off views and runs the whole sign-off and
the project's own scripts (four-state reset simulation, scan shift
simulation, equivalence). Every stage keeps a database and a DEF in
`build/flow/` and reruns only when the content of its inputs changes.
CI took 9 minutes and the release run 17 minutes on this machine.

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
| scripts/ | the floorplan check, utilization, Vt mix and flow gate |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs and their records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
