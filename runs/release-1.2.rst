Release 1.2
===========

Release 1.2 is the layout of commit 94d9af0: the 1.5 GHz grade of the tap
(level ``sutlej_mdr_1p5g``), release 1.1's RTL placed and routed anew at
666.7 ps at SS with its own grid, on release 1.0's floorplan. It was built
from a clean clone of that commit with an empty HOME, in one ``make
signoff`` that rebuilds and signs off every level, release 1.0, its ECO
level (release 1.1) and the grade, and runs the project's scripts on each
level's database::

    git clone <repository> project && cd project
    env -i PATH=$PATH HOME=<empty> make signoff SIGNOFF_FLAGS=--record

``make signoff`` started at 06:20 UTC and took 70 minutes 54 seconds on
this machine (15 cores, 48 GB). The largest process, release 1.1's
sign-off, peaked at 15.7 GB resident (sampled every 10 s from the ECO level
on), and the machine at 28.9 GB in all, with CI running beside it for its
first 29 minutes. It wrote ``runs/signoff.csv`` and exited with 2, because
one part failed. Its verdict lines, one per level and part::

    PASS sutlej_mdr signoff
    PASS sutlej_mdr vt-mix
    PASS sutlej_mdr memory-clocks
    PASS sutlej_mdr worst-paths
    PASS sutlej_mdr top-timing
    PASS sutlej_mdr equiv
    PASS sutlej_mdr reset-x
    PASS sutlej_mdr scan-shift
    PASS sutlej_mdr_eco signoff
    PASS sutlej_mdr_eco vt-mix
    PASS sutlej_mdr_eco memory-clocks
    PASS sutlej_mdr_eco worst-paths
    PASS sutlej_mdr_eco top-timing
    FAIL sutlej_mdr_eco equiv
    PASS sutlej_mdr_eco floor-cases
    PASS sutlej_mdr_eco reset-x
    PASS sutlej_mdr_eco scan-shift
    PASS sutlej_mdr_1p5g signoff
    PASS sutlej_mdr_1p5g vss-drop
    PASS sutlej_mdr_1p5g vt-mix
    PASS sutlej_mdr_1p5g memory-clocks
    PASS sutlej_mdr_1p5g worst-paths
    PASS sutlej_mdr_1p5g lef-pins
    PASS sutlej_mdr_1p5g top-timing
    PASS sutlej_mdr_1p5g equiv
    PASS sutlej_mdr_1p5g floor-cases
    PASS sutlej_mdr_1p5g reset-x
    PASS sutlej_mdr_1p5g scan-shift

The one failed part is release 1.1's equivalence check by the project's own
tool, which ended without an answer (exit 2) after its budget, as in every
run since release 1.1 (``runs/metal-eco.rst``, which also gives the second,
open attempt). Sign-off's ``equiv`` and ``rtl`` checks of that netlist
passed in this run. Releases 1.0 and 1.1 rebuilt byte for byte: their final
DEFs have the SHA-256 2648c584… and d01c311a… of their records.

The grade's sign-off part (28 checks passed)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  mutants      2 of 2 items passed, 228 s
    PASS  slack        36 of 36 items passed, 336 s
    PASS  rtl          7 of 7 items passed, 654 s
    PASS  drc          3 of 3 items passed, 733 s
    PASS  ir           2 of 2 items passed, 779 s
    figures: ... synth_cells=74098 die_area_um2=48987 cell_area_um2=13253 power_mw=181.81 period_ns=0.6667 setup_slack_ns=0.017676 hold_slack_ns=0.009525 timed_endpoints=78775
    SIGNOFF PASS sutlej_mdr_1p5g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's scripts on the grade's database and netlist::

    PASS  drop/VSS  1.6664 % (at most 2.6), 11.7 mV at clkbuf_0__016518_ (154.062, 152.28), within 2.17 %
    PASS  SLVT 11.0% (at most 32%), RVT 70.6% (at least 30%)
    memory clocks failed: 0, open: 0
    PASS  ... 220 pins with 218 shapes equal, supply pins by layer
    PASS  slow: 432 port slacks of the Liberty model within 6.0 ps of the flat timing
    PASS  fast: 432 port slacks of the Liberty model within 6.0 ps of the flat timing
    build/eco/bench/netlist_build_grade_final_config.log: BENCH PASS, as expected
    build/eco/bench/netlist_build_grade_final_floor_zero.log: BENCH PASS, as expected
    build/grade/vtools/reset/netlist.log:reset from x and under a stall: pass (48 output beats each)
    build/grade/vtools/scan/netlist.log:scan shift: pass (16 chains of 948 to 949 flops, 4761 shifts)

The equivalence tool proved the grade's final netlist equal to its RTL
with ``scan_en`` held at 0. Sign-off's ``rtl`` check rests 1,061 of its
47,241 compare points on 20,000 random cycles rather than a proof, as at
the other levels. The four surviving mutants are those of releases 1.0 and
1.1 (#6, #24, #100 and #108), each with its test or argument in the review
table (rows M1 to M5). The grade's final DEF has the SHA-256 97dcdcd3…,
the same as CI's run of the same commit and the working checkout's
``build/grade_kb``.

``signoff run signoff/sutlej_mdr_1p5g.toml --release`` then ran on the same
database and the recorded figures. It started at 07:38 UTC, took 12 minutes
12 seconds and peaked at 13.2 GB resident::

    PASS  mutants      2 of 2 items passed, 243 s
    PASS  slack        36 of 36 items passed, 348 s
    PASS  ir           2 of 2 items passed, 720 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sutlej_mdr_1p5g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open. The drop items read 2.3907% on VDD (limit 2.6%) at
``memory_clock_buffer_11`` and 1.6664% on VSS. The mutants caught are
93.3% of all (28 of 30) and 90% of control (18 of 20).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - clock at SS, uncertainty
     - 740.7 ps, 22 / 8 ps
     - 666.7 ps, 22 / 8 ps
   * - setup slack, func, SS / TT / FF
     - +12.4 / +127.6 / +184.1 ps
     - +17.7 / +115.2 / +162.4 ps
   * - hold slack, func, FF / SS
     - +8.1 / +26.5 ps
     - +9.5 / +28.1 ps
   * - ``rst_n`` to ``m_axis_tvalid``, flow's extracted timing at SS
     - +12.4 ps (sign-off)
     - +28.3 ps, every path at sign-off +17.7 ps or more
   * - static drop, each rail at its least favourable alignment, VDD / VSS
     - 2.64% / 2.25% (limit 3%)
     - 2.39% / 1.67% (limits 2.60% and 2.17%)
   * - power at the workload, TT
     - 159.1 mW
     - 181.8 mW
   * - SLVT / LVT / RVT share of cells
     - 5.9% / 19.4% / 74.6%
     - 11.0% / 18.4% / 70.6%
   * - cells: synthesized / final
     - 74,005 / 83,012
     - 74,098 / 86,881
   * - memory clock leads on the register mean, SS
     - 50.9 to 70.1 ps
     - 55.9 to 64.9 ps
   * - Liberty views against flat timing at the notch trial's top
     - 4.22 ps
     - 3.51 ps (FF setup at ``scan_in[2]``)
   * - scan chains
     - 16 of 948 to 949 flops, four flags outside
     - 16 of 948 to 949 flops, all 15,182 flops
   * - mutants caught, all and control
     - 93.3%, 90%
     - 93.3%, 90% (survivors 6, 24, 100 and 108, as in release 1.1)

The closure of the grade is in these steps. The trial
(``runs/grade-trial.rst``) closed with release 1.0's flow alone, but
release 1.0's grid left the grade over its drop limit (finding G2), and the
grade's own grid (``runs/grade-power-grid.rst``) took signal tracks on M5
to M7, which cost 4.5 ps of setup in the flow. The repairs after the tree
and at global route then aimed at 20 ps of setup margin, which put a
quarter more cells on SLVT (15,272 against 12,021) before the recovery
took most of them back. Two memories fed over long taps came out up to 18 ps early once the
wires were extracted, and the last repair stage now sets each lead again,
one buffer size at a time. Keeping the scan input buffers at their pins
brought the Liberty view of ``scan_in[2]`` back within 3.5 ps of flat
timing.

Closure steps
-------------

Each step was judged on the flow's figures after the last repair and, where
the row says so, on sign-off's. Slack is setup at SS and hold at FF; the
drop is sign-off's at each rail's least favourable alignment for that
grid.

.. list-table::
   :header-rows: 1

   * - step (commit or build folder)
     - setup, flow / sign-off (ps)
     - hold, flow / sign-off (ps)
     - drop VDD / VSS
     - SLVT / RVT
     - other
   * - trial: release 1.0's flow and grid at 666.7 ps (65f2719, build/grade)
     - +5.6 / +8.2
     - +8.0 / +7.6
     - 3.04% / 2.59% (build/grade_ir0)
     - 11.4% / 64.5%
     - two memory clock leads at 75.7 and 77.8 ps (band 45 to 75)
   * - memory clock trim on the extracted wires (7551818)
     - +5.6 / not run
     - +8.0 / not run
     - as above
     - 11.4% / 64.5%
     - leads 56 to 64 ps on the trial layout
   * - the grade's own grid (f34f3fa)
     - +1.1 / +4.8
     - +5.8 / +5.8
     - 2.35% / 1.66%
     - 11.1% / 63.4%
     - 98 gcell edges over their adjusted capacity
   * - repairs toward a 10 ps setup margin (build/grade_m)
     - +4.4 / not run
     - +5.8 / not run
     - not run
     - 11.1% / 64.4%
     - 94 gcell edges
   * - repairs toward a 20 ps setup margin (7d8cac5)
     - +14.4 / +17.6
     - +8.0 / +7.9
     - 2.36% / 1.66%
     - 11.0% / 67.6%
     - 12 gcell edges; ``scan_in[2]`` 9.3 ps apart between the Liberty view and flat timing (limit 6 ps)
   * - scan input buffers kept at their pins (65bdae1, build/grade_kb)
     - +14.2 / +17.7
     - +9.5 / +9.5
     - 2.39% / 1.67%
     - 11.0% / 70.6%
     - 38 gcell edges; largest Liberty against flat difference 3.5 ps

No unit was retimed and the RTL was not changed, so the grade needs no unit
proof (finding G6): its sources are release 1.1's, and its netlist is
proven against them as a whole.

Worst paths
-----------

The worst paths of the functional mode in the release run
(``make grade-worst-paths``). The five worst setup paths lie within 0.5 ps
of each other in the noise calculation, the combiner's reciprocal and the
box window; ``rst_n`` to ``m_axis_tvalid`` (finding G1) has +28.3 ps in the
flow's extracted timing, through the port buffer (BUFx6f), an AND3, two
INVx6 (SLVT and LVT), a BUFx4f and an SLVT OA211 at the register.

.. list-table:: func mode, setup at SS
   :header-rows: 1

   * - slack (ps)
     - unit
     - start
     - end
   * - 17.7
     - die 1, noise calculation
     - ``die[1].estimator.noise_calc.square_parts[16]$_DFF_P_``
     - ``die[1].estimator.noise_calc.spread[38]$_DFF_P_``
   * - 17.7
     - lane 0, reciprocal to lane 0, combiner
     - ``lane[0].back.combiner.recip.result[3]$_DFF_P_``
     - ``lane[0].back.combiner.mean_words_11[10]$_DFF_P_``
   * - 17.7
     - lane 0, reciprocal
     - ``lane[0].back.combiner.recip.g_newton.error_words_3[0]$_DFF_P_``
     - ``lane[0].back.combiner.recip.g_newton.step_4[13]$_DFF_P_``
   * - 17.9
     - lane 0, reciprocal to lane 0, combiner
     - ``lane[0].back.combiner.recip.result[9]$_DFF_P_``
     - ``lane[0].back.combiner.mean_words_11[17]$_DFF_P_``
   * - 18.2
     - die 2, box window to die 2, noise calculation
     - ``die[2].estimator.box_window.box_b1_cross[1]$_DFF_P_``
     - ``die[2].estimator.noise_calc.cross_low[11]$_DFF_P_``

.. list-table:: func mode, hold at FF
   :header-rows: 1

   * - slack (ps)
     - unit
     - start
     - end
   * - 9.5
     - die 1, box window
     - ``die[1].estimator.box_window.history_state[2][55]$_DFFE_PP_``
     - ``die[1].estimator.box_window.history_state[3][54]$_DFFE_PP_``
   * - 9.5
     - die 1, box window
     - ``die[1].estimator.box_window.history_state[2][49]$_DFFE_PP_``
     - ``die[1].estimator.box_window.history_state[3][57]$_DFFE_PP_``
   * - 9.6
     - die 3, box window
     - ``die[3].estimator.box_window.history_state[2][41]$_DFFE_PP_``
     - ``die[3].estimator.box_window.history_state[3][5]$_DFFE_PP_``
   * - 9.7
     - die 0, box window
     - ``die[0].estimator.box_window.history_state[0][45]$_DFFE_PP_``
     - ``die[0].estimator.box_window.history_state[0][39]$_DFFE_PP_``
   * - 9.7
     - die 1, box window
     - ``die[1].estimator.box_window.box_bg[18]$_DFF_P_``
     - ``die[1].estimator.box_window.box_bv_sum[2]$_DFF_P_``

CI
--

CI (``.ci/run``) on a clean clone of 94d9af0 with an empty HOME passed in
29 minutes 8 seconds, beside the release run's first half hour. It ran
release 1.0's flow and the grade's side by side (``make -j2 eco
grade-eco``), then every check listed in the README, the grade's gate,
``signoff run --early`` on its placed DEF and the equivalence of its final
netlist (proven). The grade's DEF in CI is the release run's (SHA-256
97dcdcd3…). CI of c8409b2, which adds only documents, the record and
the picture to 94d9af0, passed in 23 minutes 34 seconds with nothing
beside it. CI of the previous layout (7dbc3fd) took 24 minutes 34
seconds, and a run of 4f06183 stopped when the disk filled with old build
folders, which were then removed.

Not checked or open
-------------------

- Release 1.1's netlist has no proof by the project's own tools: the
  equivalence tool gave no answer in its budget in this run too, and the
  open check proves 184 of 189 units (``runs/metal-eco.rst``).
- The grade's VSS alignment was judged at two sign-off points (22.5 um,
  which is kept, and 11.7 um, which the flow ranks worst but sign-off reads
  lower), and the finer search around each rail's worst was not run on the
  grade's grid.
- Sign-off's DRC deck ran on 101 of the die's 504 windows, as in every
  run; the kit has no LVS deck and no layout for the memories.
- The grade's supply pins are its own M9 straps, so a chip that placed
  vias on release 1.0's straps must place them again.
- No extra bench of the top was added for the surviving mutants; #100 is
  caught by a unit test only.
