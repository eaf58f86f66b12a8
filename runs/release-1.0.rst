Release 1.0
===========

Release 1.0 is the layout of commit a723272. It was rebuilt from a clean
clone of that commit with an empty HOME, from synthesis to the GDS and the
hand-off views, then signed off in full, and the project's own scripts ran
on its final netlist and database::

    git clone <repository> project && cd project
    env -i PATH=$PATH HOME=<empty> FLOW_HOME=$FLOW_HOME make signoff SIGNOFF_FLAGS=--record

``make signoff`` started at 17:25 UTC and took 22 minutes 17 seconds on
this machine (15 cores, 48 GB). Its largest process peaked at 10.7 GB
resident. It wrote ``runs/signoff.csv`` and exited with 0.

::

    SIGNOFF PASS sutlej_mdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  SLVT 5.9% (at most 32%), RVT 74.6% (at least 30%)
    memory clocks failed: 0, open: 0
    PASS  slow: 432 port slacks of the Liberty model within 6.0 ps of the flat timing
    PASS  fast: 432 port slacks of the Liberty model within 6.0 ps of the flat timing
    build/vtools/reset/netlist.log:reset from x and under a stall: pass (48 output beats each)
    build/vtools/scan/netlist.log:scan shift: pass (16 chains of 948 to 949 flops, 4761 shifts)

The equivalence check in the same run found the final netlist equivalent to
the RTL with ``scan_en`` held at 0 and exited with 0.

``signoff run signoff/sutlej_mdr.toml --release`` then ran on the same
database and the recorded figures. It started at 17:56 UTC, took 13 minutes
17 seconds and peaked at 13.8 GB resident::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sutlej_mdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is open. The release bars add the ``record`` check, which the
ordinary run only writes: it compares the 15 figures of this run with those
in ``runs/signoff.csv`` (setup and hold slack within 14.8 ps, power within
3.2 mW, cell area, die and core area, cells, endpoints, exceptions, wire
length, and the bench's cycles, latency and throughput, each within 2% of
its value or of the period) and finds none missing or unmeasured. Every
other check and its result is the same as in the ordinary run. Its DRC deck
ran on 101 of the die's 504 windows, as in every sign-off run, and its
187,703 markers in the 13 rules that stock blocks also break are not
judged.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - required
     - measured
   * - setup slack, func, SS, 5% OCV
     - >= 0
     - +12.4 ps (TT +127.8 ps, FF +184.2 ps)
   * - hold slack, func and shift
     - >= 0
     - +8.1 ps at FF, +26.5 ps at SS
   * - setup slack, shift, SS and FF
     - >= 0
     - +4.354 ns and +5.164 ns, ``scan_en`` to an SE pin
   * - positions per lane per cycle, latency
     - >= 0.999, <= 48 cycles
     - 1.0000, 42 cycles
   * - static drop at each rail's least favourable feed alignment
     - <= 3%
     - 2.64% VDD, 2.25% VSS (centred rerun 0.94%, 1.23%)
   * - SLVT and RVT share of cells
     - <= 32%, >= 30%
     - 5.9%, 74.6%
   * - memory clock lead on the register mean, SS
     - 45 to 75 ps
     - 50.9 to 70.1 ps, slew 21.5 to 37.0 ps
   * - Liberty views against flat port slack at a top
     - within 6 ps
     - -4.22 ps (SS setup), +3.65 ps (SS hold), -3.00 and +2.88 ps (FF)
   * - signal pins routed from outside at a top
     - all
     - 218 of 218, 0 router violations
   * - die area
     - <= 48,987.1 µm²
     - 48,987.05 µm²
   * - router violations, DRC
     - 0
     - 0, 0 (DRC deck on 101 of 504 windows)
   * - clock slew at the registers, port skew
     - 60 ps, 37 ps
     - 27.4 ps (TT), 12.9 ps (SS)
   * - mutants caught, all and control
     - >= 85%, >= 70%
     - 93.3% (28 of 30), 90% (18 of 20)

Other figures: 73,655 synthesized and 83,012 placed cells, 12,759.9 µm² of
standard cells, 56.2% utilization, 159.1 mW at TT at the bench's workload
(87.7 mW in the memories), clock arrival 307 ps at SS and 183 ps at FF with
32.5 ps of skew, 78,755 timed endpoints and 2 exceptions, 28 spare-cell
groups of 10 cells (31.0 µm²).

Worst paths
-----------

``make worst-paths`` reads the sign-off timing reports of the run.

.. list-table:: func mode, setup at SS
   :header-rows: 1

   * - slack (ps)
     - unit
     - start
     - end
   * - 12.4
     - lane 0, reciprocal
     - ``lane[0].back.g_weight[0].weight_unit.recip.offset_1[3]$_DFF_P_``
     - ``lane[0].back.g_weight[0].weight_unit.recip.seed_2[12]$_DFF_P_``
   * - 14.1
     - die 2, box window
     - ``die[2].estimator.box_window.box[0].tap[m2].edge_select.choice[1][1]$_DFF_P_``
     - ``die[2].estimator.box_window.box_bv_sum[24]$_DFF_P_``
   * - 14.2
     - die 1, box window to die 1, noise calculation
     - ``die[1].estimator.box_window.box_b1_cross[1]$_DFF_P_``
     - ``die[1].estimator.noise_calc.cross_low[13]$_DFF_P_``
   * - 14.3
     - die 2, column sums
     - ``die[2].estimator.column_sums.distance_copy[12]$_DFF_P_``
     - ``die[2].estimator.column_sums.distance_cross[16]$_DFF_P_``
   * - 14.4
     - die 3, box window to die 3, noise calculation
     - ``die[3].estimator.box_window.box_b1_cross[16]$_DFF_P_``
     - ``die[3].estimator.noise_calc.cross_high[12]$_DFF_P_``

.. list-table:: func mode, hold at FF
   :header-rows: 1

   * - slack (ps)
     - unit
     - start
     - end
   * - 8.1
     - die 3, box window
     - ``die[3].estimator.box_window.history_state[2][82]$_DFFE_PP_``
     - ``die[3].estimator.box_window.history_state[3][82]$_DFFE_PP_``
   * - 8.4
     - die 0, box window
     - ``die[0].estimator.box_window.history_state[2][77]$_DFFE_PP_``
     - ``die[0].estimator.box_window.history_state[3][83]$_DFFE_PP_``
   * - 8.6
     - die 1, box window
     - ``die[1].estimator.box_window.history_state[1][14]$_DFFE_PP_``
     - ``die[1].estimator.box_window.box[0].tap[m1].edge_select.choice[0][1]$_DFF_P_``
   * - 8.6
     - die 2, box window
     - ``die[2].estimator.box_window.history_state[2][29]$_DFFE_PP_``
     - ``die[2].estimator.box_window.history_state[3][36]$_DFFE_PP_``
   * - 8.6
     - die 0, box window
     - ``die[0].estimator.box_window.history_state[3][75]$_DFFE_PP_``
     - ``die[0].estimator.box_window.history_state[3][74]$_DFFE_PP_``

.. list-table:: shift mode, setup at SS
   :header-rows: 1

   * - slack (ps)
     - unit
     - start
     - end
   * - 4353.8
     - port to lane 0, combiner
     - ``scan_en``
     - ``lane[0].back.combiner.weight_2[2][15]$_DFF_P_``
   * - 4365.1
     - port to lane 0, combiner
     - ``scan_en``
     - ``lane[0].back.combiner.product_words_3[2][48]$_DFF_P_``
   * - 4365.3
     - port to lane 0, combiner
     - ``scan_en``
     - ``lane[0].back.combiner.product_words_3[2][47]$_DFF_P_``
   * - 4374.6
     - port to lane 0, combiner
     - ``scan_en``
     - ``lane[0].back.combiner.weight_2[0][0]$_DFF_P_``
   * - 4374.7
     - port to lane 0, combiner
     - ``scan_en``
     - ``lane[0].back.combiner.weight_2[0][1]$_DFF_P_``

.. list-table:: shift mode, hold at FF
   :header-rows: 1

   * - slack (ps)
     - unit
     - start
     - end
   * - 8.1
     - die 3, box window
     - ``die[3].estimator.box_window.history_state[2][82]$_DFFE_PP_``
     - ``die[3].estimator.box_window.history_state[3][82]$_DFFE_PP_``
   * - 8.4
     - die 0, box window
     - ``die[0].estimator.box_window.history_state[2][77]$_DFFE_PP_``
     - ``die[0].estimator.box_window.history_state[3][83]$_DFFE_PP_``
   * - 8.6
     - die 1, box window
     - ``die[1].estimator.box_window.history_state[1][14]$_DFFE_PP_``
     - ``die[1].estimator.box_window.box[0].tap[m1].edge_select.choice[0][1]$_DFF_P_``
   * - 8.6
     - die 2, box window
     - ``die[2].estimator.box_window.history_state[2][29]$_DFFE_PP_``
     - ``die[2].estimator.box_window.history_state[3][36]$_DFFE_PP_``
   * - 8.6
     - die 0, box window
     - ``die[0].estimator.box_window.history_state[3][75]$_DFFE_PP_``
     - ``die[0].estimator.box_window.history_state[3][74]$_DFFE_PP_``

The five worst setup paths at SS lie within 2 ps of each other in four
units (the reciprocal's seed stage, the box window, the box window into the
noise calculation and the column sums), so repair brought the slowest
stages to a common margin and no single path sets the clock. The worst is
21 cells from ``offset_1`` to ``seed_2`` in the reciprocal of lane 0's first
weight unit, with two full-adder carries and 0.59 ns of logic at SS, and its
launch clock comes about 12 ps after its capture clock (after the credit
for the common path), because the two registers sit behind different clock
gates of the reciprocal. The worst hold paths at FF are direct shifts
between history registers of the box window, with no logic between them;
the flow repairs hold with a 5 ps margin, and they end 8.1 ps clear. The
shift mode's setup margin is the ``scan_en`` tree of about 1.5 ns against
its 6 ns window.

Earlier runs of the release
---------------------------

The clean-clone run of commit cff1c74 (14:18 UTC, 21 minutes) also gave
SIGNOFF PASS, but two of its scripts failed: five memory clocks led the
register mean by only 37 to 44 ps (``runs/memory-clocks.rst``), and the
top timing found 6.32 ps between the flat and Liberty hold slack at
``m_axis_tready``. The clean-clone run of commit 56f40aa, with the memory
clock fix, passed sign-off and every script but the top timing (6.75 ps
at the same port, 24 minutes 35 seconds). The cause was the timer of the
flat run, not the views: the standalone OpenSTA times AO32x1 below its
first load index 5.5 ps slower than the layout tool's timer that wrote the
views. Commit b93c491 times both sides of the comparison in the layout
tool. Its layout is the one released here, with the same sign-off figures.

Changes since the first signed-off layout (cd51ba3)
---------------------------------------------------

- The locked limits carry the frozen outline as a goal, and the project's
  own copy is gone (e8dfb9f).
- The shift mode times ``scan_en`` as a tester input, and the shift Liberty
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
- New tests: a reset of the reciprocal with ``advance`` low, the bench with
  bound checks of the FIFO, the column-state writes and the line gain, and
  mutated copies that each test must pass or fail (a47b13d, 23f82f2,
  0a946e1, 74bf3cb).
