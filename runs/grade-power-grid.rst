Power grid of the 1.5 GHz grade
===============================

The grade draws the same current as release 1.0 scaled to the faster
clock, through the same L outline and the same bump array (43.2 by 50 um,
VSS columns 18 um beside the VDD columns). Its own static drop must stay
at most 2.60% on VDD (sign-off's limit) and at most 2.17% on VSS
(``scripts/rail_drop.py`` on sign-off's figures), each rail at its least
favourable alignment of the array. With release 1.0's grid the grade read
3.04% on VDD and 2.59% on VSS at release 1.0's worst alignment, so the
grade has a grid of its own (``flow/grade/power_grid.tcl``).

The grid
--------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - spacing (um)
     - pitch (um)
     - release 1.0
   * - M1, M2
     - 0.018
     -
     - cell rows
     - same
   * - M5
     - 0.408
     - 0.072
     - 2.7
     - 0.216 wide
   * - M6
     - 0.544
     - 0.096
     - 2.7
     - 0.288 wide
   * - M7
     - 0.544
     - 0.48
     - 2.7
     - pitch 5.4
   * - M8
     - 0.8
     - 1.0
     - 3.6
     - same
   * - M9
     - 2.0
     - 1.0
     - 6.0
     - spacing 1.6, pitch 10.8

The deck limits M9 (like M8) to 2 um of width (rule M9.W.5), so M9 can
only gain by density. Straps 2 um wide and 1 um apart at a 6 um pitch carry
1.8 times release 1.0's M9 metal, and every bump is within 3 um of a strap
of its rail whatever the alignment. M5 and M6 take the widest entries of
their width tables below the deck's maximum (0.48 and 0.64 um). M7 at half
its former pitch was needed beyond the plan's M9, M5 and M6 to leave VDD a
margin, because the current into the top edge of the L runs upward, along
M5, M7 and M9. The cut pitches of the V6 and V8 arrays and the M8 spacing
of 1 um are those of release 1.0.

Grids tried
-----------

Each grid went through ``make GRADE=build/grade_irN grade-gds`` (the trial
grids from a copy in the build folder, named by ``GRADE_GRID``) and sign-off's drop check
(``signoff run signoff/sutlej_mdr_1p5g.toml -D build=build/grade_irN
--only power,ir --out build/grade_irN/signoff-ir``). Slack is the flow's
own after the last repair (setup at SS, hold at FF), and overflow counts the
gcell edges over their adjusted capacity after the incremental global
route (all of them still had free tracks). The router left no violation on
any of them. The rows up to grade_ir3 are at release 1.0's worst alignment
(first VDD column at 40.5 um, first VSS column at 22.5 um, first row at
25 um), mapped to each grid's straps.

.. list-table::
   :header-rows: 1

   * - run folder
     - grid
     - VDD
     - VSS
     - setup (ps)
     - hold (ps)
     - overflow
   * - grade_ir0
     - release 1.0 (``flow/power_grid.tcl``)
     - 3.04%
     - 2.59%
     - +5.96
     - +8.03
     - 0
   * - grade_ir1
     - M9 2.0 at 6.0
     - 2.73%
     - 2.21%
     - +5.35
     - +7.91
     - 0
   * - grade_ir2
     - M9 2.0 at 6.0, M5 0.408, M6 0.544
     - 2.54%
     - 1.90%
     - +3.44
     - +8.50
     - 26
   * - grade_ir3
     - as grade_ir2, M7 at 2.7
     - 2.34%
     - 1.66%
     - +0.27
     - +5.83
     - 99
   * - grade_ir4
     - as grade_ir3, M6 0.288
     - not run
     - not run
     - -30.37
     - +9.17
     - 5
   * - grade_ir5
     - ``flow/grade/power_grid.tcl`` (as grade_ir3), each rail at its worst
     - 2.35%
     - 1.66%
     - +1.10
     - +5.83
     - 99

grade_ir4 failed setup by 30 ps on a datapath of lane 0
(``lane[0].back.residual``), so it was not analyzed. grade_ir3 and
grade_ir5 have the same floorplan and routed database, and their last
repair ends 0.8 ps apart.

Least favourable alignment
--------------------------

The alignments were searched with the flow's own analysis
(``flow/feed_alignment.tcl``) on grade_ir3, with the feed points from
``scripts/feed_points.py --def build/grade_ir3/final.def --sources``: 48
column offsets 0.9 um apart by 50 row offsets 1 um apart, 3,700 distinct
sets of feed points, at the instance power of grade_ir3's sign-off run.
That script adds release 1.0's memory allowance (4 and 2.5 mW), so the
instance file was given the difference to the grade's 4.45 and 2.78 mW.
The solves ran in two sessions of two threads, rows 20 to 30 um first,
and took about 55 minutes.

.. list-table::
   :header-rows: 1

   * - alignment (first column, first row)
     - flow VDD
     - flow VSS
   * - VDD 38.7 or 39.6 um, 25 um
     - 1.86%
     - 1.63%
   * - VDD 40.5 um, VSS 22.5 um, 25 um (release 1.0's)
     - 1.83%
     - 1.82%
   * - VSS 11.7 or 12.6 um, 25 um
     - 1.67%
     - 2.10%

Both rails are worst with the first row at 25 um, which leaves the top of
the L 50 um from the nearest row, as on release 1.0's grid. Every other
row offset reads lower, by 0.06 points or more on VDD and 0.04 points or
more on VSS.
The 0.02 um refinement around each worst was not run.

Sign-off on grade_ir5 confirms VDD at 38.7 um, but reads VSS lower at the
flow's worst column than at 22.5 um, so the sign-off configuration feeds
VSS at 22.5 um (``scripts/feed_points.py --def build/grade_ir5/final.def
--offset 38.7 25 --vss-offset 22.5 25``)::

    build/grade_ir5/signoff-ir2 (VDD 38.7 um, VSS 22.5 um)
    pass drop/VDD: 2.3544 % (at most 2.6), 16.5 mV at die[2].estimator.gradient.line_memory.macro (98.634, 153.072)
    pass drop/VSS: 1.6637 % (at most 2.6), 11.6 mV at memory_clock_buffer_2 (59.184, 173.34)

    build/grade_ir5/signoff-ir (VDD 38.7 um, VSS 11.7 um)
    pass drop/VDD: 2.3544 % (at most 2.6), 16.5 mV at die[2].estimator.gradient.line_memory.macro (98.634, 153.072)
    pass drop/VSS: 1.5934 % (at most 2.6), 11.2 mV at memory_clock_buffer_2 (59.184, 173.34)

    python3 scripts/rail_drop.py build/grade_ir5/signoff-ir2
    PASS  drop/VSS  1.6637 % (at most 2.6), 11.6 mV at memory_clock_buffer_2 (59.184, 173.34), within 2.17 %

The grade keeps 0.25 points of VDD and 0.51 points of VSS below its
bounds. The VSS check fails, as it must, on release 1.0's grid
(``build/grade_ir0/signoff-ir``, 2.589%), on a truncated report and on a
missing one.

The flow's analysis reads below sign-off on VDD and above it on VSS, by
more than on release 1.0's grid: 0.5 points on VDD and 0.1 to 0.5 points
on VSS here. It puts VSS's two columns that sign-off read in the opposite
order, so an alignment that it ranks lower could read higher in sign-off.
On this grid sign-off was run with the VDD columns at 40.5 and 38.7 um and
the VSS columns at 22.5 and 11.7 um, all with the first row at 25 um.

On the released layout
----------------------

The repair margin of commit 7d8cac5 and the kept scan input buffers of
65bdae1 changed the grade's layout after these runs. In the release run
of 94d9af0 (``runs/release-1.2.rst``) sign-off read 2.3907% on VDD and
1.6664% on VSS at the same alignments, and its drc, routing, grid and slack
checks passed on this grid. The alignment rule ``make grade-feed-alignment``
now carries the memory allowance scaled to the grade's clock.

Finer search on the released layout
-----------------------------------

A rail's feed points change only where a column of the array crosses the
midpoint between two of the rail's M9 straps, or crosses an edge of the L.
With straps 6 um apart and columns 43.2 um apart, that happens every 1.2 um
of column offset and at the edges. The column offsets from 0 to 43.18 um
were therefore grouped, in steps of 0.02 um with the first row at 25 um, by
the feed points that ``scripts/feed_points.py`` gives on the straps of the
released database (``build/grade/final.def``, SHA-256 ``97dcdcd3``). That
gives 39 distinct sets on each rail, and two more on VSS at 20.08 and
39.28 um. At those two offsets a column stands exactly midway between two
straps, and the script's rounding picks one of them. Four of the sets lie
between the 0.9 um steps of the coarse search and had never been solved.
These are VDD 38.40 to 38.68 um and VSS 2.80 to 3.28, 20.10 to 20.38 and
24.90 to 25.18 um. Offsets here are the array's first VDD column, as
``--offset`` and ``--vss-offset`` take them, and the VSS columns stand 18 um
to their right.

The flow's analysis (``flow/feed_alignment.tcl``) was run again on the
released database for every set, at the instance power of run r0 below and
the grade's memory allowance (4.45 and 2.78 mW). The 81 solves took under 3
minutes at two threads. It reads every set with 15 feed points above all
the others, by at least 0.13 points on VDD and 0.06 on VSS. A set has 15
points when the fourth column stands just beyond the notch (x = 168 um), so
that it has no bump in the row at 125 um, and no column has yet come in at
the left edge. Sign-off was then run on each of the five 15-point sets of
each rail, a VDD set and a VSS set in each run. The runs also covered the
other sets that the coarse search missed, the highest of the remaining sets
in the flow's order, and VSS at 11.7 um, the flow's worst on grade_ir3. The
rows were refined too. At a first row of 24.96 um a fourth row lands on the
top edge of the L (174.96 um), so 24.98 um is the last step before it. The
flow reads the same, to its 0.01 points, at 24.98, 25 and 25.02 um for
every 15-point set, and r7 repeats r1 at 24.98 um.

Each run used a scratch configuration that includes the grade's limits and
copies the rest of ``signoff/sutlej_mdr_1p5g.toml``, with the ``[power]``
sources from ``scripts/feed_points.py --def build/grade/final.def --offset
X Y --vss-offset X2 Y2``. It ran as ``signoff run build/ir_search/rN.toml
--only ir -j 2 --out build/ir_search/rN`` at commit 971359b, two runs at a
time, in 10 to 13 minutes each. The first row is at 25 um in every run but
r7. Sets marked (f) are among those that the coarse search missed.

.. list-table::
   :header-rows: 1

   * - run
     - VDD offset (um)
     - VSS offset (um)
     - flow VDD
     - flow VSS
     - sign-off VDD
     - sign-off VSS
   * - r0 (released)
     - 38.7 (38.70 to 39.88)
     - 22.5 (22.50 to 23.66)
     - 1.83%
     - 1.76%
     - 2.3907%
     - 1.6664%
   * - r1
     - 38.5 (38.40 to 38.68) (f)
     - 25.0 (24.90 to 25.18) (f)
     - 1.85%
     - 1.80%
     - 2.4263%
     - 1.7107%
   * - r2
     - 40.5 (39.90 to 41.08)
     - 20.7 (20.40 to 21.28)
     - 1.80%
     - 1.75%
     - 2.3759%
     - 1.6533%
   * - r3
     - 41.4 (41.10 to 42.28)
     - 21.6 (21.30 to 22.48)
     - 1.79%
     - 1.75%
     - 2.3609%
     - 1.6541%
   * - r4
     - 42.3 (42.30 to 43.18)
     - 24.3 (23.68 to 24.88)
     - 1.79%
     - 1.77%
     - 2.3634%
     - 1.6711%
   * - r5
     - 37.8 (37.50 to 38.38)
     - 20.24 (20.10 to 20.38) (f)
     - 1.63%
     - 1.69%
     - 2.2219%
     - 1.6033%
   * - r6
     - 14.4 (13.50 to 14.68)
     - 11.7 (11.70 to 12.88)
     - 1.66%
     - 1.62%
     - 2.1729%
     - 1.5854%
   * - r7 (first row 24.98 um)
     - 38.5 (f)
     - 25.0 (f)
     - 1.85%
     - 1.80%
     - 2.4263%
     - 1.7107%
   * - r8
     - 33.3 (32.70 to 33.88)
     - 3.04 (2.80 to 3.28) (f)
     - 1.65%
     - 1.56%
     - 2.2237%
     - 1.4986%
   * - r9
     - 36.0 (35.10 to 36.28)
     - 20.08 (midway) (f)
     - 1.63%
     - 1.69%
     - 2.2126%
     - 1.6263%

r0 repeats the figures of the release run on the same alignment. The
released alignment is no longer either rail's worst by sign-off. Both rails
read highest at r1, on the two sets that lie between the coarse steps next
to the released ones::

    build/ir_search/r1 (VDD 38.5 um, VSS 25.0 um, first row 25 um)
    drop/VDD 2.4263 % (at most 2.6), 17 mV at memory_clock_buffer_11 (121.662, 173.61)
    drop/VSS 1.7107 % (at most 2.6), 12 mV at memory_clock_buffer_2 (59.454, 173.88)

    python3 scripts/rail_drop.py build/ir_search/r1
    PASS  drop/VSS  1.7107 % (at most 2.6), 12 mV at memory_clock_buffer_2 (59.454, 173.88), within 2.17 %

That is 0.036 points above the released alignment on VDD and 0.044 on VSS.
No alignment misses a bound, and the grade keeps 0.17 points of VDD and
0.46 points of VSS at its worst. VDD's set at 38.5 um differs from the
released one only in its third column, which feeds the strap at 122.08 um
instead of 128.08 um. VSS's set at 25.0 um feeds its second column at
89.08 um instead of 83.08 um. The sign-off configuration
(``signoff/sutlej_mdr_1p5g.power.toml``) still feeds VDD at 38.7 um and VSS
at 22.5 um. It has not been moved to r1's alignment here.

On this database, at this power, the flow puts every set that sign-off read
in sign-off's order, except that it puts VDD at 14.4 um above 33.3, 36.0
and 37.8 um. It reads 0.51 to 0.59 points below sign-off on VDD and 0.03 to
0.10 points above it on VSS. VSS at 11.7 um, which the flow read as the
worst on grade_ir3, reads among the lowest here in both, so the reversal
of the VSS order seen on grade_ir3 does not appear on the released
database.

Not run in sign-off: the remaining sets with 16 or 18 feed points (30 on
VDD and 31 on VSS), which the flow reads at least 0.13 and 0.06 points
below the 15-point sets, and the single-step VSS set at 39.28 um. The row
offsets other than 24.98 and 25 um were not run in sign-off on this
database. The flow at 26 um reads every 15-point set 0.03 to 0.06 points
lower than at 25 um.

Open
----

* M7 carries part of the gain as well as M9, M5 and M6 (the specification
  says so). Without it (grade_ir2) VDD read 2.54% already at release 1.0's
  alignment.
* The grid costs the router 9,600 um of signal wire (421,073 against
  411,445 um) and took 4.5 ps of setup in the flow before the repair margin.
* The M5 straps leave 110 VSS pins of one column memory (at x = 150.048 um)
  without a via, where release 1.0's grid leaves 55 VDD pins of one line
  memory (PDN-0110). Both memories have other M5 crossings on those pins,
  and sign-off's grid check passes.
* Sign-off reads both rails highest at VDD 38.5 um and VSS 25.0 um (2.43%
  and 1.71%, run r1), not at the released alignment, which the sign-off
  configuration still feeds. Both are within their bounds.
