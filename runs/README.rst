Runs
====

One row for each run that decided something. Slack is the worst at the
slow corner (setup) and at the fast corner (hold); flow rows are the flow's
own estimates with the flow constraints, sign-off rows are the sign-off
command's extracted figures. Area is the standard-cell area (without
macros) of the stage's netlist.

.. list-table::
   :header-rows: 1

   * - run (commit)
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, two lanes (9fedb06)
     - synthesis
     - -98.7 (ideal clock)
     - not recorded
     - not timed
     - not run
     - not run
     - 16,046
     - synthesis-trial.rst
   * - trial synthesis, one lane (b406e08)
     - synthesis
     - -98.7 (ideal clock)
     - not recorded
     - not timed
     - not run
     - not run
     - 9,189
     - synthesis-trial.rst
   * - first placement (b406e08)
     - placement
     - -37.9
     - -1,943
     - not timed
     - not run
     - not run
     - 11,818 after scan
     - placement.rst
   * - placement after the long-path fixes (44196b4)
     - detailed routing
     - +6.8 (+17.3 placed)
     - 0
     - +8.7
     - 1 gcell edge over its adjusted capacity, free tracks left
     - 0
     - 12,044 after scan
     - placement.rst
   * - first whole sign-off (44196b4 layout)
     - sign-off
     - +7.5
     - 0
     - +7.9
     - as above
     - 0
     - 13,051
     - signoff-first.rst
   * - whole sign-off, frozen RTL (4c9177f)
     - sign-off, PASS
     - +13.4
     - 0
     - +6.3
     - 4 gcell edges over their adjusted capacity, free tracks left
     - 0
     - 13,177
     - signoff-pass.rst
   * - make signoff from a clean clone, ECO stage (1e828b1)
     - sign-off, PASS
     - +13.3
     - 0
     - +6.3
     - 4 gcell edges over their adjusted capacity, free tracks left
     - 0
     - 13,177
     - signoff-final.rst, eco-recovery.rst
   * - make signoff after the review fixes (9471939)
     - sign-off, FAIL (clocks, sdc)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - signoff-review-fixes.rst
   * - make signoff and --record, own memory clock buffers (cd51ba3)
     - sign-off, PASS
     - +14.1
     - 0
     - +7.5
     - 1 gcell edge over its adjusted capacity, free tracks left
     - 0
     - 12,904
     - signoff-review-fixes.rst
   * - sign-off timing checks, ``scan_en`` free in the shift mode (cd51ba3 layout)
     - sign-off ``--only slack,sdc,exceptions,constrained``, PASS
     - not recorded
     - 0
     - +7.5
     - not rerouted
     - not run
     - 12,904
     - scan-en-shift.rst
   * - sign-off power and drop, M8 at 3.6 um, feeds at each rail's worst (12aaeb3)
     - sign-off ``--only power,ir``, PASS (2.63% VDD, 2.25% VSS)
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - 12,747
     - ir-alignment.rst
   * - make signoff and --record from a clean clone (cff1c74)
     - sign-off, PASS; scripts memory-clocks and top-timing FAIL
     - +15.9
     - 0
     - +7.3
     - not recorded
     - 0
     - 12,747
     - release-1.0.rst (earlier run), memory-clocks.rst
   * - make signoff from a clean clone, memory clock fix (56f40aa)
     - sign-off, PASS; script top-timing FAIL (6.75 ps against 6)
     - +12.4
     - 0
     - +8.1
     - none reported
     - 0
     - 12,760
     - memory-clocks.rst, release-1.0.rst
   * - make signoff and --record from a clean clone, then signoff run --release, release 1.0 (a723272)
     - sign-off, PASS (release bars PASS, nothing open); every script PASS
     - +12.4
     - 0
     - +8.1
     - none reported
     - 0
     - 12,760
     - release-1.0.rst, ir-alignment.rst
   * - sign-off DRC on six more window draws, release 1.0 (a723272 layout)
     - sign-off ``--only drc --seed 1`` to ``6``, PASS each
     - not run
     - not run
     - not run
     - not rerouted
     - 0
     - 12,760
     - drc-windows.rst
   * - metal-only change, zero test after the beat registers (0d0974c, earlier stage)
     - metal-only stage
     - -335.9, then -307.9
     - not recorded
     - +8.5
     - not rerouted globally
     - 0
     - 12,760
     - metal-eco.rst
   * - metal-only change, two byte flags (0d0974c)
     - sign-off of the ECO level, FAIL (slack -57.6 ps, 54 nets rerouted)
     - -57.6
     - not recorded
     - +8.1
     - not rerouted globally
     - 0
     - 12,760
     - metal-eco.rst
   * - metal-only change, four nibble flags (36823a2)
     - sign-off of the ECO level with --record, PASS
     - +12.4
     - 0
     - +8.1
     - not rerouted globally
     - 0
     - 12,760
     - metal-eco.rst
   * - make signoff-eco and --record from a clean clone, then signoff run --release, release 1.1 (76bab3a)
     - sign-off of the ECO level, PASS (release bars PASS, nothing open); every script PASS but the equivalence tool (no answer)
     - +12.4
     - 0
     - +8.1
     - not rerouted globally
     - 0
     - 12,760
     - release-1.1.rst, metal-eco.rst
   * - make signoff of release 1.0 from a clean clone (886f63b)
     - sign-off, PASS; every script PASS; final DEF as release 1.0
     - +12.4
     - 0
     - +8.1
     - none reported
     - 0
     - 12,760
     - release-1.1.rst
   * - grade trial: release 1.1's RTL at 666.7 ps through release 1.0's flow and grid (flow of 65f2719)
     - sign-off of the grade, all but ir (feed points of another grid) and record
     - +8.2 (+5.6 in the flow)
     - 0
     - +7.6
     - 0
     - 0
     - 12,918
     - grade-trial.rst
   * - grade, own power grid, no repair margin (f34f3fa)
     - sign-off slack and electrical, and drop
     - +4.8 (+1.1 in the flow)
     - 0
     - +5.8
     - 98 gcell edges over their adjusted capacity, free tracks left
     - 0
     - not recorded
     - grade-power-grid.rst
   * - grade, repairs toward a 10 ps setup margin (build/grade_m)
     - detailed routing and the last repair
     - +4.4 in the flow
     - 0
     - +5.8
     - 94 gcell edges, as above
     - 0
     - not recorded
     - release-1.2.rst
   * - grade, repairs toward a 20 ps setup margin (7d8cac5)
     - sign-off slack, electrical, power and drop
     - +17.6 (+14.4 in the flow)
     - 0
     - +7.9
     - 12 gcell edges, as above
     - 0
     - not recorded
     - release-1.2.rst
   * - grade, scan input buffers kept at their pins (65bdae1)
     - detailed routing, views and the notch trial's top
     - +14.2 in the flow
     - 0
     - +9.5
     - 38 gcell edges, as above
     - 0
     - not recorded
     - release-1.2.rst
   * - make signoff of every level with --record from a clean clone, then signoff run --release at the grade's level, release 1.2 (94d9af0)
     - sign-off of the grade, PASS (release bars PASS, nothing open), every grade script PASS; releases 1.0 and 1.1 rebuilt and signed off, only release 1.1's equivalence tool without an answer
     - +17.7
     - 0
     - +9.5
     - 38 gcell edges over their adjusted capacity, free tracks left
     - 0
     - 13,253
     - release-1.2.rst
   * - release 1.3, the flags put on the scan chains in metal on release 1.1's database (2fff20b)
     - incremental detailed routing of 16 nets
     - +7.3 in the flow
     - 0
     - +8.5
     - not run (incremental)
     - 0
     - 12,760 (release 1.1's)
     - release-1.3.rst
   * - grade, sign-off's drop at every 15-point feed set of the released layout (971359b)
     - sign-off ir, ten alignments
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - grade-power-grid.rst
   * - make signoff of every level with --record from a clean clone, then signoff run --release at release 1.3's level (1df595a)
     - sign-off of release 1.3, PASS, every script of every level PASS but release 1.1's full scan (its listed miss); releases 1.0, 1.1 and 1.2 rebuilt byte for byte
     - +12.4
     - 0
     - +8.1
     - not run (incremental)
     - 0
     - 12,760
     - release-1.3.rst
   * - release 2.0, placed trial of the tap with the block's routed views (1c01696)
     - placement of ``sutlej_mdr_2lane``
     - +13.4 (+5.6 at global route)
     - 0
     - -18.1 (ideal clocks)
     - 1 edge on M5
     - not run
     - 12,348 (top, after scan)
     - twolane-first-pass.rst
   * - release 2.0, lane block, whole sign-off with --record (4d99566, views of d41cc94)
     - sign-off of ``mdr_lane_back``, PASS
     - +16.8
     - 0
     - +6.0
     - none reported
     - 0
     - 4,468
     - twolane-first-pass.rst
   * - release 2.0, tap, first whole sign-off (1c01696)
     - sign-off of ``sutlej_mdr_2lane``, FAIL on structure, equiv, rtl and ir
     - +14.5
     - 0
     - +10.9
     - none reported
     - 0
     - 13,659
     - twolane-first-pass.rst
   * - release 2.0, tap, whole sign-off with --record after the stitch and comparison fixes (d41cc94)
     - sign-off of ``sutlej_mdr_2lane``, FAIL on ir alone (2.66% and 2.07% against 1.9%), flat timing +4.89 and +2.22
     - +7.7
     - 0
     - +5.1
     - none reported
     - 0
     - 13,514
     - twolane-first-pass.rst
   * - release 2.0, tap, grid A (dense M9) laid on the first pass's routed tap, ``--only power,ir`` at its worst alignments
     - ir of ``sutlej_mdr_2lane``, 2.59% and 2.64% against 2.3%
     - not run
     - not run
     - not run
     - not run
     - not run
     - 13,514
     - release-2.0.rst
   * - release 2.0, lane block on grid B, whole sign-off with --record (c1ea6f6)
     - sign-off of ``mdr_lane_back``, PASS, drop 0.14% and 0.15%
     - +18.9
     - 0
     - +6.8
     - none reported
     - 0
     - 4,474
     - release-2.0.rst
   * - release 2.0, tap on grid B, whole sign-off with --record (617a0ec)
     - sign-off of ``sutlej_mdr_2lane``, PASS, drop 1.91% and 2.22%; flat timing -0.08 and added drop fail
     - +5.9
     - 0
     - +7.9
     - none reported
     - 0
     - not recorded
     - release-2.0.rst
   * - release 2.0, tap with the ECO stage's 5 ps margin, whole sign-off with --record (0d41750)
     - sign-off of ``sutlej_mdr_2lane``, PASS; flat timing +5.93 and +7.77, added drop fails on VSS (listed)
     - +11.1
     - 0
     - +8.1
     - none reported
     - 0
     - 13,564
     - release-2.0.rst
   * - release 2.0, lane block, ``signoff run --release`` (c1ea6f6)
     - release of ``mdr_lane_back``, PASS, 27 passed
     - +18.9
     - 0
     - +6.8
     - none reported
     - 0
     - 4,474
     - release-2.0.rst
   * - release 2.0, tap, ``signoff run --release`` (0d41750)
     - release of ``sutlej_mdr_2lane``, PASS, 30 passed
     - +11.1
     - 0
     - +8.1
     - none reported
     - 0
     - 13,564
     - release-2.0.rst
   * - release 2.0, tap with the M8 slivers taken out, whole sign-off with --record (9c291e9)
     - sign-off of ``sutlej_mdr_2lane``, PASS, 29 passed; drop 1.93% VDD, 2.29% VSS
     - +11.1
     - 0
     - +8.1
     - none reported
     - 0
     - 13,564
     - release-2.0.rst
   * - release 2.0, tap, ``signoff run --release`` without the block's own run in that build (layout of 9c291e9, run at 137942f)
     - SIGNOFF FAIL, 28 passed: levels (no run had judged the block's GDS) and record (163.95 mW, the blocks' power missing)
     - +11.1
     - 0
     - +8.1
     - none reported
     - 0
     - 13,564
     - release-2.0.rst
   * - release 2.0, lane block, ``signoff run --release`` (layout of c1ea6f6, run at 137942f)
     - release of ``mdr_lane_back``, PASS, 27 passed
     - +18.9
     - 0
     - +6.8
     - none reported
     - 0
     - 4,474
     - release-2.0.rst
   * - release 2.0, tap, ``signoff run --release`` (layout of 9c291e9, run at 137942f)
     - release of ``sutlej_mdr_2lane``, PASS, 30 passed
     - +11.1
     - 0
     - +8.1
     - none reported
     - 0
     - 13,564
     - release-2.0.rst

``signoff.csv`` is written by the sign-off command's ``--record`` option
and holds the figures of the release run, against which the record check
compares later runs. "None reported" in the overflow column means that
global routing, asked for a congestion report, wrote none and logged no
overflow.
