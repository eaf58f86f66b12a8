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

**Status.** A whole sign-off run passed on the layout of commit 4c9177f
(`SIGNOFF PASS sutlej_mdr: 28 passed`, [runs/signoff-pass.rst](runs/signoff-pass.rst)).
The RTL and the outline are frozen at commit fbe98d8.

## Targets and results

| target | required | measured | run, commit |
|---|---|---|---|
| setup slack, func, SS with 5% OCV | >= 0 | +13.4 ps | sign-off, 4c9177f |
| hold slack, func and shift, SS and FF | >= 0 | +6.3 ps (FF), +23.8 ps (SS) | sign-off, 4c9177f |
| setup slack, shift (10 ns), SS | >= 0 | +5.66 ns | sign-off, 4c9177f |
| input stream budget, 300 ps in and out | met | met (sdc, slack) | sign-off, 4c9177f |
| output stream budget, 370 ps in and out | met | met (sdc, slack) | sign-off, 4c9177f |
| positions per lane per cycle | >= 0.999 | 1.0001 | bench workload, fbe98d8 |
| latency, input beat to output beat | <= 48 cycles | 42 cycles | bench, fbe98d8 |
| SLVT share of cells | <= 32% | 9.2% | scripts/vt_mix.py on the routed DEF, 4c9177f |
| RVT share of cells | >= 30% | 60.2% | scripts/vt_mix.py on the routed DEF, 4c9177f |
| static IR drop, each rail | <= 3% | 1.65% (worst rail) | sign-off, 4c9177f |
| starting utilization over the L | 64% | 63.8% | floorplan, fbe98d8 |
| router violations, DRC | 0 | 0, 0 | sign-off, 4c9177f |
| scan chains | 16, balanced within one flop | 16 of 958 to 959 flops | scripts/check_floorplan.py, make scan-shift |
| standard cells | about 80,000 (estimate) | 74,756 synthesized, 86,462 placed | sign-off, 4c9177f |

Power at the bench's workload is 160.9 mW at TT, 87.7 mW of it in the
memories (their Liberty power plus 4 mW per 256x128 and 2.5 mW per 256x64).
Timing and power of paths through the memories rest on their typical-only
views and are estimates.

## What is open

- The ECO stage with the threshold recovery, the LEF abstract with the L
  outline and its trial placement in the notch, and the Liberty views at SS
  and FF are scripted in `flow/` but have not been signed off; the passing
  run is on the routed database before the ECO stage.
- The rtl check rests 1,054 of its 47,724 compare points on random cycles
  rather than a proof; the equivalence check proves them all.
- At one lane, a stall from the output port can never fall in the cycle
  right after a column-sum read, so the bench cannot make that case; the
  estimator's unit test and the two-lane simulation cover it.
- The outline is frozen in the project's sign-off configuration as a bound
  on the die area; the locked limits do not carry it yet.

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the model's and the checks' own tests, the sign-off command's lock,
design, bench and mutation checks, the flow at full size through detailed
routing, the flow gate (unconstrained endpoints, unmatched constraints,
illegal macros, unconnected supplies, unrouted nets, router DRC and
negative slack, each unless `signoff/pending` lists it), the floorplan
check, `signoff run --early` on the placed design, and the equivalence of
the last netlist with the RTL. `make signoff` rebuilds everything from
synthesis to the GDS and the hand-off views and runs the whole sign-off and
the project's own scripts (four-state reset simulation, scan shift
simulation, equivalence). Every stage keeps a database and a DEF in
`build/flow/` and reruns only when the content of its inputs changes.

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
