Trial of the 1.5 GHz grade
==========================

The grade's first layout took release 1.1's RTL, unchanged, through release
1.0's flow with the grade's constraints (666.7 ps, 22 / 8 ps uncertainty,
budgets derived from the period) on release 1.0's floorplan and grid, scan
flops, clock gates, OCV derates and spare-cell groups included. The flow
scripts were those of commit 65f2719, run by hand in build/grade with
FLOW_SDC and SYNTH_SDC set to the grade's constraints; the paths below
come from ``scripts/stage_paths.tcl`` on its placed and final databases
with the stage list ``grade/trial_stages.txt``.

Stage by stage
--------------

Slack is the flow's own at SS: ideal clock at placement, the placement
estimate after the tree, the global-route estimate after its repair, and
extracted wires from routing on. Threshold shares count cells, taps and
fill aside.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - SLVT
     - setup WNS (ps)
     - setup TNS (ps)
     - hold at FF (ps)
   * - synthesis
     - 74,110 (15,182 registers), 24,627 um2
     - not counted
     - -184 (synthesis estimate, ideal clock)
     - -94,305
     - not timed
   * - placement
     - 79,714
     - 12.7%
     - -37.9
     - -856
     - not timed
   * - clock tree and its repair
     - not counted
     - not counted
     - -51.5
     - -13,388
     - +0.8
   * - global route and its repair
     - not counted
     - not counted
     - met
     - 0
     - +8.2
   * - detailed route, extracted
     - 84,785
     - 16.1%
     - +5.4
     - 0
     - +8.2
   * - threshold recovery
     - 84,785
     - 11.4%
     - +5.6
     - 0
     - +8.0

The global-route repair did most of the work: it resized 12,196 cells
(8,755 of them to a faster threshold on the same footprint, 2,066 up in
size), rebuilt 99 cones of logic, removed 242 buffers, added 122, and
swapped pins on 154 cells. Sign-off's slack and electrical checks of this
trial (``signoff run signoff/sutlej_mdr_1p5g.toml --only
slack,electrical``) passed with +8.2 ps setup at SS and +7.6 ps hold at
FF, all 13 electrical items clean.

The 20 worst paths after placement
----------------------------------

"Cells" and "wires" split each path's delay into the cell arcs and the
wire delay at the load pins; at placement the wires are the flow's
estimate, so most of their effect sits in the driving cells' delay.
"Stage before" is the worst slack at the start register's data pin and
"stage after" the worst slack from the end register's output, which is
the room that retiming across either register would take.

.. list-table:: the 20 worst endpoints after placement, SS, ideal clock
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - cells (ps)
     - wires (ps)
     - cells SLVT / LVT / RVT
     - stage before (ps)
     - stage after (ps)
   * - -37.9
     - ``lane[0].back.residual.total_4[16]``
     - ``lane[0].back.residual.scaled_words_5[33]``
     - 573.2
     - 4.7
     - 3 / 2 / 8
     - 232.3
     - 122.5
   * - -35.8
     - ``lane[0].back.combiner.recip.result[9]``
     - ``lane[0].back.combiner.mean_words_11[23]``
     - 579.9
     - 3.0
     - 4 / 7 / 4
     - 57.4
     - 61.5
   * - -32.8
     - ``lane[0].back.g_weight[2].weight_unit.recip.offset_1[1]``
     - ``lane[0].back.g_weight[2].weight_unit.recip.seed_2[3]``
     - 585.4
     - 1.5
     - 9 / 7 / 3
     - 434.6
     - 27.3
   * - -31.9
     - ``lane[0].back.combiner.mean_12[13]``
     - ``lane[0].back.residual.linear_words_1[20]``
     - 570.7
     - 3.2
     - 4 / 9 / 3
     - 67.4
     - 104.5
   * - -31.0
     - ``lane[0].back.residual.linear_2[6]``
     - ``lane[0].back.residual.total_words_3[13]``
     - 579.3
     - 1.5
     - 2 / 6 / 4
     - 313.3
     - 22.7
   * - -28.5
     - ``lane[0].back.combiner.recip.operand_2[9]``
     - ``lane[0].back.combiner.recip.g_newton.error_words_3[10]``
     - 574.0
     - 2.1
     - 1 / 5 / 6
     - 480.6
     - 155.3
   * - -26.7
     - ``die[1].estimator.column_sums.mean_copy[10]``
     - ``die[1].estimator.column_sums.mean_cross[14]``
     - 529.1
     - 1.2
     - 3 / 5 / 5
     - 57.2
     - 344.5
   * - -25.4
     - ``lane[0].back.residual.linear_2[10]``
     - ``lane[0].back.residual.total_words_3[14]``
     - 567.2
     - 1.8
     - 2 / 7 / 5
     - 173.0
     - 14.2
   * - -23.8
     - ``lane[0].back.residual.total_4[22]``
     - ``lane[0].back.residual.scaled_words_5[35]``
     - 568.8
     - 4.4
     - 4 / 3 / 9
     - 52.0
     - 49.9
   * - -21.3
     - ``lane[0].back.g_weight[2].weight_unit.recip.offset_1[1]``
     - ``lane[0].back.g_weight[2].weight_unit.recip.seed_2[1]``
     - 579.8
     - 1.5
     - 9 / 7 / 3
     - 434.6
     - 24.9
   * - -19.6
     - ``lane[0].back.combiner.recip.g_newton.estimate_6[5]``
     - ``lane[0].back.combiner.recip.check_words_check[14]``
     - 557.9
     - 2.3
     - 8 / 11 / 0
     - 155.8
     - 144.1
   * - -17.4
     - ``die[1].estimator.column_sums.mean_copy[10]``
     - ``die[1].estimator.column_sums.mean_cross[16]``
     - 535.1
     - 1.2
     - 3 / 7 / 3
     - 57.2
     - 322.0
   * - -17.0
     - ``lane[0].back.residual.total_4[16]``
     - ``lane[0].back.residual.scaled_words_5[87]``
     - 552.0
     - 4.7
     - 3 / 2 / 8
     - 232.3
     - 64.1
   * - -16.7
     - ``lane[0].back.combiner.recip.result[9]``
     - ``lane[0].back.combiner.mean_words_11[36]``
     - 558.8
     - 5.0
     - 4 / 9 / 1
     - 57.4
     - 74.8
   * - -15.3
     - ``lane[0].back.g_weight[2].weight_unit.recip.offset_1[1]``
     - ``lane[0].back.g_weight[2].weight_unit.recip.seed_2[4]``
     - 574.2
     - 1.6
     - 9 / 8 / 1
     - 434.6
     - 47.8
   * - -14.8
     - ``lane[0].back.combiner.recip.g_newton.estimate_6[5]``
     - ``lane[0].back.combiner.recip.check_words_check[8]``
     - 561.8
     - 2.0
     - 3 / 9 / 6
     - 155.8
     - 98.8
   * - -14.8
     - ``die[1].estimator.column_sums.mean_copy[10]``
     - ``die[1].estimator.column_sums.mean_cross[13]``
     - 540.5
     - 1.1
     - 4 / 4 / 5
     - 57.2
     - 324.5
   * - -14.0
     - ``die[1].estimator.column_sums.mean_copy[10]``
     - ``die[1].estimator.column_sums.mean_cross[12]``
     - 523.0
     - 1.1
     - 4 / 4 / 5
     - 57.2
     - 260.1
   * - -13.7
     - ``lane[0].back.combiner.recip.result[9]``
     - ``lane[0].back.combiner.mean_words_11[76]``
     - 557.5
     - 3.1
     - 4 / 6 / 3
     - 57.4
     - 99.2
   * - -13.6
     - ``lane[0].back.residual.linear_2[6]``
     - ``lane[0].back.residual.total_words_3[66]``
     - 558.5
     - 1.5
     - 2 / 6 / 4
     - 313.3
     - 43.9

Every one of them is cell delay: 523 to 585 ps of cells against at most
5 ps of wire, in 12 to 19 cells. They fall in eight stages of lane 0's back
end and of the column sums. The table gives each stage's worst slack over
all its end registers, at placement and on the final trial database.

.. list-table:: near-critical stages
   :header-rows: 1

   * - stage (end registers)
     - need at placement (ps)
     - threshold of the worst path at placement (SLVT / LVT / RVT)
     - stage before / after (ps)
     - final trial (ps)
   * - residual, ``scaled_words_5`` (106)
     - 37.9
     - 3 / 2 / 8
     - 232.3 / 122.5
     - +6.8
   * - combiner, ``mean_words_11`` (100)
     - 35.8
     - 4 / 7 / 4
     - 57.4 / 61.5
     - +12.9
   * - weight units, reciprocal seed ``seed_2`` (52)
     - 32.8
     - 9 / 7 / 3
     - 434.6 / 27.3
     - +5.6
   * - residual, ``linear_words_1`` (76)
     - 31.9
     - 4 / 9 / 3
     - 67.4 / 104.5
     - +11.2
   * - residual, ``total_words_3`` (104)
     - 31.0
     - 2 / 6 / 4
     - 313.3 / 22.7
     - +11.8
   * - combiner reciprocal, ``error_words_3`` (44)
     - 28.5
     - 1 / 5 / 6
     - 480.6 / 155.3
     - +13.0
   * - column sums, ``mean_cross`` (68, four dies)
     - 26.7
     - 3 / 5 / 5
     - 57.2 / 344.5
     - +8.3
   * - combiner reciprocal, ``check_words_check`` (40)
     - 19.6
     - 8 / 11 / 0
     - 155.8 / 144.1
     - +10.6
   * - ``rst_n`` to ``m_axis_tvalid`` (1)
     - met, +37.9
     - not listed
     - port / output
     - +16.3

Every stage needed at most 38 ps, and each worst path still held 8 to 13
LVT or RVT cells after placement, where a move to SLVT saves 15 to 20% of
a cell's delay, so the threshold alone could close each of them. The
reciprocal's seed stage, the plan's hardest case, had the least room to
retime into (27 ps after it) but also held 10 cells above SLVT; the
combiner's ``mean_words_11`` stage had about 60 ps on both sides. No stage
needed more than its own cells' thresholds and sizes.

``rst_n`` to ``m_axis_tvalid`` (finding G1) met its budget at every stage of
the trial: +37.9 ps at placement, +16.3 ps in the flow on the final
database, and +10.2 ps at sign-off (the fifth worst setup path). The
flow's repair buffered it from the left edge to the output corner; it
needed no register and no change of the output stage.

Levers decided
--------------

The plan's order holds, and the trial stops before retiming:

* mapping at 666.7 ps with every threshold and the register policy of
  release 1.0 (``SYNTH_SDC`` names the grade's constraints);
* placement on release 1.0's floorplan, macro rows and pin sides kept;
* the tree built to the same memory-clock leads (60 ps at each memory
  kind, within 15 ps), which the memory read paths keep at any period;
* repair after the tree and at global route, and the threshold recovery
  with release 1.0's margins. The recovery's 15 ps setup margin stays in
  picoseconds, because it covers the difference between the flow's
  extraction and sign-off's, which does not scale with the period; the
  trial ended at 11.4% SLVT, well inside the 28% aim.

No unit is retimed and the RTL is not changed: the grade's sources are
release 1.1's, with no patch of their own. The grade's power grid is
redesigned for its static drop (finding G2) in runs/grade-power-grid.rst;
the closure of the whole grade is in runs/release-1.2.rst.
