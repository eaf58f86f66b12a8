Whole sign-off on the frozen RTL
================================

The layout was rebuilt in a clean checkout of commit 4c9177f (the frozen
RTL of fbe98d8 and the centred feed points), from synthesis to the merged
GDS, in 2 minutes 28 seconds with four threads, and the command's whole run
was made on it with six cores and --record. It took 27 minutes.

::

    SIGNOFF PASS sutlej_mdr: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run (44196b4 layout)
     - this run (4c9177f)
   * - setup slack, func, SS / TT / FF
     - +7.5 / +113.4 / +169.9 ps
     - +13.4 / +129.4 / +183.0 ps
   * - hold slack, worst (func and shift, FF)
     - +7.9 ps
     - +6.3 ps
   * - setup slack, shift, SS
     - +5.64 ns
     - +5.66 ns
   * - clock latency, skew, slew at the pins
     - 331 ps, 65 ps, 52.7 ps
     - 337 ps, 120 ps, 27.3 ps
   * - port skew
     - 22.8 ps
     - 27.9 ps
   * - static drop, worst rail
     - 3.23% (VSS)
     - 1.65%
   * - power at the workload, TT (memories)
     - 160.0 mW (87.7)
     - 160.9 mW (87.7)
   * - leakage, TT
     - 1.64 mW
     - 1.65 mW
   * - synthesized, placed cells
     - 74,158, 85,776
     - 74,756, 86,462
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - mutants caught, all / control
     - 90% / 90%
     - 90% / 90%
   * - lines and branches covered
     - 100% / 100%
     - 100% / 100%

Notes that the command printed, and what they leave out:

- The memories have typical-only timing views, so every path that touches
  them is an estimate, derated by 10%. Their power is the Liberty power
  plus 4 mW for each 256x128 and 2.5 mW for each 256x64, so power and drop
  are estimates too.
- The rtl check rests 1,054 of its 47,724 compare points on 20,000 random
  cycles rather than a proof (the box sums of the estimators, among
  them); equiv, on the same netlist, proved all its points.
- DRC ran the deck on 101 of the die's 504 windows, and 178,339 markers
  in 13 rules that stock blocks also break were not judged. LVS traced the
  metal and vias to the cells' pins; the kit has no LVS deck and no device
  was extracted. The memories have no layout and were taken as their LEF
  pins.
- The mutation draw left three survivors in the general draw and two in
  the control draw, within the bars: a bit of the N25 tie detection whose
  change can never alter the rounding (checked over every 7-bit
  combination), sticky bit 7 of the weight scaling, and the write-pending
  register of the column sums, whose mutant only delays a write by one
  cycle where no read can follow at one lane.

This layout has no ECO stage and no threshold recovery yet. Its Vt mix
(SLVT 9.2%, RVT 60.2% of 86,462 cells, by scripts/vt_mix.py on the routed
DEF, with 162 µW of typical cell leakage, 65% of it in SLVT) already lies
inside the targets.
