Release runs after the review of the frozen design
==================================================

The review fixes of commit 9471939 added a 10% derate to the memories'
setup and hold checks. ``make signoff`` from a clean clone of that commit
rebuilt the whole layout, since the constraints feed synthesis, and failed
two checks:

::

    FAIL  clocks  fail slew/func/TT: 84.487 ps (at most 60),
                  die[0].estimator.gradient.line_memory.hold_data[38]$_DFF_P_/CLK;
                  48 of 15343 pins over
    FAIL  sdc     fail derate/func: fakeram_256x128 -early -cell_check,
                  fakeram_256x64 -early -cell_check: the derate helps, by 10%

The derate failure was in the constraints themselves: an early derate of
0.90 on a check lowers the hold time, which helps hold. Both check derates
are now 1.10.

The slew failure is the memory clock fault that the review had found
(design review C9) showing on the register pins. Each memory clock pin hung
on the nearest ungated tree buffer, and the line memories of dies 0 and 1
shared one leaf buffer with the hold registers of their wrappers, 31 um
away, so the long wire to the memory pins slowed the edge at those
registers. The new synthesis run moved the tree enough to push 48 of them
over 60 ps; the earlier layouts had passed by a small margin. Commit
cd51ba3 gives each memory a BUFx8 of its own, placed beside the chosen
tree buffer, so the leaf net carries only one more input pin and the long
wire hangs on the new buffer.

A trial build of cd51ba3 (``make FLOW=build/flow3 eco``, timed at TT with
the flow's own extraction and the sign-off libraries) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - 9471939 (sign-off, TT)
     - cd51ba3 trial (flow extraction, TT)
   * - worst register clock slew
     - 84.5 ps, 48 pins over 60 ps
     - 34.5 ps, none over 60 ps
   * - memory clock slews
     - up to 108 ps in the review's measurement of 1e828b1
     - 25 to 42 ps
   * - column-sum memory clock arrival against the register mean (225 ps)
     - 85 to 225 ps in the review's measurement of 1e828b1
     - 170 to 209 ps
   * - line memory clock arrival
     - 277 to 283 ps in the review's measurement of 1e828b1
     - 283 to 290 ps

The line memories still come about 60 ps after the register mean, because
their nearest ungated buffers are leaf buffers of the tree; their input
paths take hold buffers for it.

``make signoff`` from a clean clone of cd51ba3 then passed every check but
the record, because the standard-cell area had moved by more than 2% from
the recorded figure (12,904 against 13,177 um2): the new synthesis run,
which reads the changed constraints, gave 73,823 cells instead of 74,756.
The whole sign-off was run again on the same build with --record, which
wrote runs/signoff.csv anew:

::

    SIGNOFF PASS sutlej_mdr: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The project's own checks of the final netlist passed in the first of the
two runs: equivalence with the RTL (exit 0), the four-state reset
simulation on the RTL and the netlist, the scan shift through the 16
chains, and the Vt mix (SLVT 5.7%, RVT 74.9%).

.. list-table::
   :header-rows: 1

   * - figure
     - 1e828b1 (before the review)
     - cd51ba3
   * - setup slack, func, SS / TT / FF
     - +13.3 / +126.0 / +180.8 ps
     - +14.1 / +125.1 / +177.5 ps
   * - hold slack, FF / TT / SS
     - +6.3 / +13.8 / +23.7 ps
     - +7.5 / +14.7 / +22.8 ps
   * - clock skew, latency, slew (sign-off)
     - 120 ps, 337 ps, 27.3 ps
     - 30 ps, 305 ps, 33.5 ps
   * - port skew
     - 27.9 ps
     - 13.1 ps
   * - static drop, VDD / VSS
     - 1.64% / 1.32%
     - 1.62% / 1.27%
   * - power at the workload, TT
     - 160.2 mW
     - 158.4 mW
   * - SLVT / LVT / RVT cells
     - 6.1% / 17.5% / 76.4% of 86,462
     - 5.7% / 19.4% / 74.9% of 85,117
   * - cell leakage at TT, routed and final
     - 162.1 and 116.9 uW
     - 121.7 and 97.6 uW
   * - global route
     - 4 gcell edges over their adjusted capacity, free tracks left
     - 1 gcell edge over its adjusted capacity, free tracks left
