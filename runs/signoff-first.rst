First whole sign-off run
========================

The command's whole run was made on the layout built from commit 44196b4
(synthesis to routed GDS, no ECO stage yet), with the RTL of commit
fbe98d8 as the reference. It took 27 minutes with six cores.

::

    SIGNOFF FAIL sutlej_mdr (not signed off): 26 passed; failed: rtl, ir, record
    FAIL  rtl    fail outputs: 1 of 83 outputs differ from the RTL: m_axis_tvalid
    FAIL  ir     fail drop/VSS: 3.2264 % (at most 3), 22.6 mV at
                 die[1].estimator.gradient.line_memory.macro (81.914, 152.688)
    ERROR record error run: runs/signoff.csv has no row for sutlej_mdr

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +7.5 / +113.4 / +169.9 ps
   * - hold slack, func and shift, FF / TT / SS
     - +7.9 / +12.3 / +20.4 ps
   * - setup slack, shift, SS
     - +5.64 ns
   * - clock latency, skew, slew (SS)
     - 331 ps, 65 ps, 52.7 ps
   * - router violations, DRC
     - 0, 0
   * - power at the workload (TT)
     - 160.0 mW (87.7 mW of it the memories)
   * - static drop, VDD / VSS
     - 1.95% / 3.23%
   * - mutants, all / control
     - 90% / 90%
   * - lines and branches covered
     - 100% / 100%
   * - synthesized cells, placed cells
     - 74,158, 85,776

The rtl check failed because the layout was older than the RTL. Commit
fbe98d8 moved m_axis_tvalid into a flop and took m_axis_tready off the
head register's clock gate after the flow had run, so the netlist still
had the old output stage. The flow is rerun on the frozen RTL.

The drop on VSS was highest at the line memories on the top edge. The
feed points stood in rows at y = 25, 75 and 125 um, which left the top
50 um of the long part of the L without a feed row, and the memories
there draw 2.5 mW each on top of their Liberty power. VDD, whose columns
fall nearer that corner, read 1.95%. The bump array is now centred on the
block's height (rows at 12.5, 62.5, 112.5 and, over the long part,
162.5 um), which is where a bump array of that pitch stands over a block
of this height; the grid itself is unchanged.

The record check needs a committed runs/signoff.csv, which a run with
--record writes.
