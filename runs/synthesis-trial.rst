First full-size synthesis and the choice of LANES
=================================================

The whole RTL was synthesized at both lane counts with the project's
synthesis script (slow corner, LVT, RVT and SLVT libraries, registers kept
as written, the functional constraints of ``constraints/flow.sdc``). The
RTL was that of commit 9fedb06 with only the top's ``LANES`` default
changed.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - cell and macro area (um2)
     - SLVT / RVT / LVT cells
     - worst slack, ideal clock (ps)
   * - 2
     - 118,358
     - 18,371
     - 30,091
     - 33.6% / 45.4% / 21.0%
     - -98.7 to -276 (see below)
   * - 1
     - 67,571
     - 11,569
     - 23,234
     - 25.1% / 53.2% / 21.7%
     - -98.7

At two lanes the block is about 48% above the planned 80,000 cells, and
also above the 110,000 synthesized cells that sign-off fits on one level
of this machine. One lane is the nearer of the two to the planned size,
so ``LANES`` was set to 1 (commit b406e08). The ports are unchanged, an
input beat is taken every other cycle, and each lane still carries one
position per cycle. The planned size in the specification was corrected to
one lane, about 74,000 cells once the long paths below were split (74,170
at commit 44196b4).

Where the cells go, at two lanes: the four noise estimators take about
17,000 cells each (box sums about 4,500, noise stage about 4,200), and a
lane back end 26,000 after the residual sum was rewritten as
256 sum(W x^2) - 32 Mq P + Mq^2 S (it was 29,600 with the squared
differences, commit 46436e1).

Timing at the slow corner with ideal clocks and no wires (OpenSTA, 5%
derates and 22 ps of uncertainty) gave these endpoint groups as the
worst at one lane, which the next RTL changes address:

::

    -98.7   84 die.estimator.column_sums.leaked
    -87.1   20 die.estimator.box_window.box_b1
    -85.5   26 lane.back.combiner.product
    -78.3   45 die.estimator.box_window.box_b2
    -55.6   30 lane.back.combiner.mean_product
    -50.1   20 die.estimator.box_window.box_bv
    -47.6   21 lane.back.combiner.linear
    -46.8   31 lane.back.residual.scaled

The synthesis tool's own layout estimate put the miss at 99 ps for one
lane and 62 ps for two. The column-sum leak path starts at the leak
field of the line configuration, which fans out to about 120 shifter
selects, and the box sums put a five-input sum and its final adder in one
stage.
