Static drop at the least favourable alignment of the bump array
================================================================

The chip feeds the block from a bump array of 43.2 by 50 um, with the VSS
columns 18 um beside the VDD columns. The block is placed 16 times, so it
cannot rely on one phase of that array. With the rows at 25, 75 and 125 um
the top 50 um of the long part of the L has no feed row, and on the grid of
commit cd51ba3 VSS then read 3.26%.

The drop map of that case builds up at the line memories on the top edge,
and most of it lies between the feed point and the nearest M8 crossing of
its rail. A feed point reaches the grid only through the M9 strap (2 um
wide, about 0.2 ohm/um) until it meets an M8 strap of the same rail, and
with M8 at a pitch of 10.8 um a bump could stand up to 5.4 um of M9 away
from one. The M8 straps are now 0.8 um wide at a pitch of 3.6 um (1 um
apart, as the kit's spacing needs), which leaves at most 1.8 um of M9 to a
crossing and keeps about the same metal on M8. Signal routing stays on M1
to M7, so the change touches no signal wire.

The alignment was then searched with the flow's own drop analysis
(``make feed-alignment``), at the workload's instance power of the sign-off
run and the plan's allowance for the memory arrays: 48 column offsets 0.9 um
apart by 50 row offsets 1 um apart (2,400 alignments, 612 distinct sets of
feed points), and again at 0.02 um steps around each rail's worst. Each
rail is worst with its own first column at 40.5 um and the first row at
25 um, which leaves the top of the L 50 um from the nearest row. The
sign-off configuration feeds each rail at its own worst alignment
(``scripts/feed_points.py --offset 40.5 25 --vss-offset 22.5 25``).

Runs: ``signoff run signoff/sutlej_mdr.toml --only power,ir`` on the layout
of commit 12aaeb3 (9 minutes each), and the whole sign-off run of that
layout by ``make signoff``.

.. list-table::
   :header-rows: 1

   * - alignment
     - grid
     - VDD
     - VSS
     - worst point
   * - rows at 25, 75, 125 um
     - cd51ba3 (M8 at 10.8 um)
     - not recorded
     - 3.26%
     - line memory of die 1
   * - centred (rows at 12.5 to 162.5 um)
     - cd51ba3
     - 1.62%
     - 1.27%
     - line memory of die 1
   * - centred
     - 12aaeb3 (M8 at 3.6 um)
     - 0.94%
     - 1.22%
     - line memory of die 1 (VDD), standard cells at (32.5, 85.3) um (VSS)
   * - each rail at its worst
     - 12aaeb3
     - 2.63%
     - 2.25%
     - memory clock buffers beside the line memories on the top edge
   * - centred
     - release 1.0 (layout of 56f40aa)
     - 0.94%
     - 1.23%
     - line memory of die 1 (VDD), standard cells at (32.6, 84.2) um (VSS)
   * - each rail at its worst
     - release 1.0
     - 2.64%
     - 2.25%
     - memory clock buffers beside the line memories on the top edge

::

    pass drop/VDD: 2.6343 % (at most 3), 18.4 mV at memory_clock_buffer_8 (108.81, 173.61)
    pass drop/VSS: 2.2506 % (at most 3), 15.8 mV at memory_clock_buffer_11 (121.5, 173.88)

The flow's analysis read 2.35% on VDD and 2.51% on VSS at those alignments,
so it ranks the alignments but is 0.3 points off the sign-off figure in
either direction. Sign-off was run at each rail's worst alignment of the
flow's ranking and at the centred one only, so an alignment that the
flow's analysis ranks lower could read higher in sign-off. The block takes
up to 2.63% of the 3%, which leaves 0.37% to the chip's grid and bumps.

Release 1.0
-----------

The memory clock fix of commit 56f40aa put BUFx16f feed and pin buffers
beside the line memories, next to the worst points of both rails, so the
search was run again on that layout at the power of its own sign-off run
(``make feed-alignment``, 2,400 alignments, 13 minutes at 4 threads with
the rebuild of the layout). It ranks the same alignments worst: VDD 2.35%
with its first column anywhere from 38.7 to 42.3 um and VSS 2.51% from
20.7 to 24.3 um, both with the first row at 25 um. The sign-off configuration keeps 40.5 and 22.5 um.

Runs: the release run (``runs/release-1.0.rst``) at each rail's worst
alignment, and ``signoff run --only power,ir --out`` on the same database
with the feed points of the centred alignment
(``scripts/feed_points.py --offset 8.68 12.5``, 25 VDD and 22 VSS points),
from a configuration copy that was not committed::

    pass drop/VDD 2.6403 % (at most 3), 18.5 mV at memory_clock_buffer_8 (108.81, 173.61)
    pass drop/VSS 2.2511 % (at most 3), 15.8 mV at memory_clock_buffer_11 (121.5, 173.88)

    centred:
    pass drop/VDD 0.94486 % (at most 3), 6.61 mV at die[1].estimator.gradient.line_memory.macro (81.914, 153.072)
    pass drop/VSS 1.2319 % (at most 3), 8.62 mV at _127187_ (32.616, 84.24)

The block takes up to 2.64% of the 3% on VDD and 2.25% on VSS, which
leaves the chip 0.36% and 0.75%.
