Placed timing at the slow corner
================================

The placement stage times the design with the flow's constraints
(``constraints/flow.sdc``: 740.7 ps, 22 ps setup uncertainty, 5% derates
on cells and nets, 10% on the memories, scan flops swapped in and stitched,
clock gates in place, ideal clock). The target before the first full pass
is a worst slack no lower than -37 ps, 5% of the period.

.. list-table::
   :header-rows: 1

   * - netlist (commit)
     - cells
     - outline (um)
     - WNS (ps)
     - TNS (ps)
     - SLVT / RVT
   * - b406e08, one lane, before the long-path fixes
     - 67,571
     - 278.262 x 173.880
     - -37.9
     - -1,943
     - not recorded
   * - 44196b4, after the estimator and back-end fixes
     - 74,170
     - 279.990 x 174.960
     - +17.3 (worst path)
     - 0
     - 8.3% / 61.2%

The first placement missed by exactly the 5% figure. Its worst paths were
the ones that synthesis had already shown (``runs/synthesis-trial.rst``):
the column-sum leak update, whose shift select fanned out from one
register to about 120 loads, the five-column box sums with their final
adder in one stage, and the combiner's wide products. Settings were not
changed. The RTL was changed at the cause (commits d2f930a and 44196b4):
the leak is decoded into one-hot selects registered beside their users,
the wide sums leave the window as carry-save pairs, and every wide product
is split into a partial-product stage and a final-adder stage. The
estimator gained one stage and the back end four, for a latency of 42
cycles at one lane.

After the fixes the closest placed paths had +17 to +18 ps:

::

    lane[0].back.g_weight[2].weight_unit.recip.offset_1[6] -> seed_2[6]
    die[2].estimator.column_sums.mean_copy[14] -> mean_cross[15]
    die[0].estimator.line_floor[1] -> scaled_floor[18]

Two flow settings were found along the way. Layout repair first restricted
to RVT flops left the placed slack at -52 ps, so repair may now take flops
to LVT (never SLVT). The default synthesis effort left -668 ps of TNS
after placement on the same RTL, and the high effort cleared it in 18 s.
