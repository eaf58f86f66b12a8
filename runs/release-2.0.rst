Release 2.0, closure of the two-lane tap
========================================

The first full pass (``runs/twolane-first-pass.rst``) signed off the lane
block and left the tap's static drop open: 2.66% on VDD at the centre of
``lane[0].back`` and 2.07% on VSS at ``lane[1].back``, at release 1.3's
alignment of the bump array. This record covers the drop shares set again
from the measured power, the grids that were tried, the search of the bump
array's alignment, and the sign-off runs of both levels on the closing grid.
All runs are on this machine (15 cores, 48 GB) with four threads in the
layout tool.

Where the drop builds up
------------------------

Sign-off's drop map of the first pass put every tile of the top's logic at
or under 14.3 mV on VDD, and the two blocks' terminals at 18.6 and 18.3 mV.
Its current map shows how a block is fed in the top's analysis: each block's
current is drawn at the middle of each of its M8 pins, so it runs along the
block's M8 straps (0.8 µm wide) from the nearest M9 strap of the rail. On
VDD that strap stood 6.9 µm to the left of the middle, and 4.6 mA on one pin
over that length accounts for about 14 of the 18.6 mV. The path from the
bump to the M9 strap and along M9 holds the rest.

The flow's own analysis (``flow/twolane/drop_analysis.tcl``, the kit's
sheet resistances and sign-off's workload power) was then run over the
whole period of the bump array. On the first pass's grid it read 3.40% on
VDD and 2.81% on VSS at the least favourable alignments, where the short leg
gets two columns and two rows of each rail's bumps and the row that would
feed its top falls just inside the notch. With a layer made near ideal at
one of those alignments, M8 held about three quarters of the drop at the
blocks and M9 about two thirds (the layers form one mesh, so the parts do
not add). The V8 cuts held under a tenth, and M1 to M7 a third of the drop
at the worst top cells but little at the blocks.

Grids
-----

================  ====================================================  =========================  =========================
grid              change                                                flow's analysis, worst      sign-off, worst
                                                                        VDD / VSS                   VDD / VSS
================  ====================================================  =========================  =========================
first pass        release 1.0's M9 (2 µm at 10.8 µm), M8 0.8 µm at      3.40% / 2.81%              2.66% / 2.07% at release
                  3.6 µm in both levels                                                            1.3's alignment
A                 M9 2 µm straps 1 µm apart (6 µm pairs), a strap of   2.34% / 2.37%              2.59% / 2.64%
                  each rail 1.5 µm from the blocks' centre line
B                 A, and M8 2 µm straps 1 µm apart at both levels,     1.97% / 2.07%              1.91% / 2.22%
                  the block hardened again with the wider pins
C                 B with M9 in the order VSS, VDD, VSS, VDD, VSS every  2.28% / 1.96%              not run
                  15 µm, so VSS has three straps to VDD's two
================  ====================================================  =========================  =========================

Grid A was judged on the routed tap of the first pass with its grid taken
up and laid again (M8 and M9 carry no signal), and grid B by the flow. The
sign-off figures of A come from ``signoff run --only power,ir`` on that trial
at A's worst alignments (VDD array at 32.4 and 35.0 µm, VSS at 5.4 and
35.0 µm), and those of B from the whole sign-off run below. A first sign-off
run of grid B read 1.09% and 1.37%, but it had started before the block's
own run and took the block's power as 0 W, so it is not counted.

M8 and M9 are now at the deck's densest on both rails (width at most 2 µm,
1 µm between long edges). The top is within sign-off's 2.3% on both rails,
but on VSS it stays over the project's bound of 1.9%, and the added drop on
VSS is over the tap's 2.23%.

Grid C gives VSS the larger part of M9, since VSS has the smaller share.
It was judged on the routed tap of grid B with M9 laid again, by the flow's
analysis with the same search. VSS gained 5% and VDD lost 16%, which by the
ratios of grid B to sign-off puts the top at about 2.2% on VDD and 2.1% on
VSS: still over 1.9% on VSS, and near 2.3% on VDD. The same split on the
blocks' M8 would take VDD past 2.3%. Grid C was not built, and grid B is the
release's grid. The drop at the blocks is set by the short leg's two columns
and two rows of bumps at the least favourable alignment and by the M8 and M9
that can cross a block, both at the deck's limits, so a further gain on VSS
needs more than the top's grid can give (fewer watts in the blocks, or bumps
that the chip keeps over the short leg).

Alignment search
----------------

``make tap-feed-alignment`` searches the whole period of the array (43.2 by
50 µm) in steps of 2.7 and 2.5 µm, then a window of one step either side of
each rail's worst in steps of 0.3 and 0.25 µm, in four sessions side by side
(about 15 minutes). On grid B:

======  ========================  ================  ========================
rail    first column, first row   flow's analysis   sign-off
======  ========================  ================  ========================
VDD     34.5 µm, 31.0 µm          1.97%             1.91%, at lane[0].back
VSS     2.7 + 18 µm, 31.0 µm      2.07%             2.22%, at lane[0].back
======  ========================  ================  ========================

The flow's analysis ranks the alignments but reads the blocks' terminals
differently from sign-off: on grid A it read about a tenth below sign-off,
on grid B 3% above on VDD and 7% below on VSS. With the blocks' power left
out, the search puts the worst top cells at other alignments (VSS at a first
row of 2.5 µm, 1.93% in the flow's analysis), which sign-off has not been
run at.

Sign-off on grid B
------------------

The first whole run of the tap on grid B read SIGNOFF PASS, 29 passed, but
the project's flat timing missed setup by 0.08 ps on one path inside die 2's
column sums, which sign-off timed at +5.9 ps through the blocks' Liberty.
The flow's last setup repair aims at 0 ps, and the hold buffers and wires
that follow it took the path below. The tap's ECO stage now keeps a 5 ps
margin in that repair (the flow read +5.93 ps after it), and both levels
were signed off again with ``make signoff-lane`` and ``make signoff-tap``
(``SIGNOFF_FLAGS=--record``, the block's layout of commit c1ea6f6, the
tap's of commit 0d41750)::

    SIGNOFF PASS mdr_lane_back: 26 passed
    SIGNOFF PASS sutlej_mdr_2lane: 29 passed

=======================================  ================  ==================
figure                                   mdr_lane_back     sutlej_mdr_2lane
=======================================  ================  ==================
setup at SS, hold at FF (sign-off)       +18.9, +6.8 ps    +11.1, +8.1 ps
flat setup at SS, hold at FF                               +5.93, +7.77 ps
Liberty against flat at the block pins                     within 2.81 ps
static drop VDD / VSS                    0.14%, 0.15%      1.91%, 2.22%
added drop at the blocks VDD / VSS                         2.05%, 2.37%
power at TT                              26.27 mW          216.5 mW
cells: synthesized, placed                27,180, 29,773    72,837, 87,220
SLVT, RVT over the tap                                     7.9%, 72.7%
utilization                              70.7%             64.1%
=======================================  ================  ==================

Every project check of the hierarchy passes, each bad input fails as it
must, and the floorplan, equivalence and mutant-test lines pass, but one:

::

    VDD        0.1391           1.9146     2.0537     2.63  PASS
    VSS        0.1507           2.2201     2.3708     2.23  FAIL
    FAIL  VSS: 2.3708% added at the blocks, above the tap's share of 2.23%
    FAIL  VSS of the top alone: 2.2201%, above 1.90%

It stays listed in ``tb/pending``, so release 2.0 is not signed off.

The hand-off (``make tap-handoff``) was rebuilt on these layouts and its
checks pass: the block's cell in the tap's GDS matches the block's GDS at
both places, the abstract routes 218 of 218 pins with a memory in the notch,
and the Liberty views agree with the tap's own timing at its ports within
2.59 ps in both modes at SS and FF.

M8 slivers
----------

The first CI run of the closing code failed in the tap's flow gate on one
router violation, M8 spacing between two 0.5 µm strips that the grid cut
from both rails' straps into the 1.35 µm between the upper block's halo and
the short leg's top edge, 0.06 µm apart. Sign-off's routing check leaves
supply spacing to its DRC, whose windows missed the spot. The grid script
now takes the strips out with their vias (commit 9c291e9), the router
reports none, and the tap's timing is unchanged (+5.93 ps setup, +10.35 ps
hold in the flow). The tap was then signed off again with ``make
signoff-tap SIGNOFF_FLAGS=--record`` on that layout: SIGNOFF PASS, 29
passed, setup +11.1 ps and hold +8.1 ps as before, and the drop at
``lane[0].back`` 1.93% on VDD and 2.29% on VSS (the strips had fed the cells
above the block), so 2.44% on VSS added with the block's own. These are the
release figures.

Release runs
------------

``signoff run --release`` was first run at both new levels on the layouts
of commits c1ea6f6 and 0d41750: SIGNOFF PASS, 27 and 30 passed. The tap's
layout then changed at commit 9c291e9, so both were run again in a working
build of commit 137942f, whose flows rebuilt the block's final DEF
(28990e6d...) and the tap's (87e7a796...) byte for byte as handed off. The
first attempt at the tap in that build, before the block had a run of its
own there, read SIGNOFF FAIL: ``levels`` found no run that had judged the
block's GDS, and the record check read 163.95 mW for the recorded
216.49 mW, the tap's power without its blocks'. With the block's release
run first and the tap's after it::

    SIGNOFF PASS mdr_lane_back: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS sutlej_mdr_2lane: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal the recorded ones: setup +18.9 and +11.1 ps, hold +6.8
and +8.1 ps, 26.27 and 216.49 mW, and the worst drop 0.15% and 2.29%.
Sign-off's router count is 0 at both levels, and its DRC ran on 36 of the
block's 72 windows and 139 of the tap's 693 (the default draw), with 0
violations in the judged rules. The block's run took 4 minutes and the
tap's 12 on this machine.

Both include the record check against ``runs/signoff.csv``. Sign-off holds
nothing open at either level. The project's added-drop check is not one of
sign-off's, so these verdicts do not close it, and release 2.0 stays
unreleased while it is listed. The clean-clone run of ``make signoff`` over
all six levels was not made in this closure, and the released levels were
not signed off again (their flows and databases are unchanged).

CI
--

``.ci/run`` from a clean clone of commit 9c291e9, with an empty HOME and
nothing else running on the machine, passed in 1,755 s (29.3 minutes), with
at most 16.7 GB in use and a load of up to 16. The block's flow and views
start first and the tap follows them, while the released flows, the proofs
and the tests run in their own streams. The clone rebuilt the DEFs of
releases 1.0 (2648c584...), 1.1 (d01c311a...), 1.2 (97dcdcd3...) and 1.3
(c93516a9...) byte for byte as recorded, and the block's (28990e6d...) and
the tap's (87e7a796...) equal to the working build. The run of commit
0d41750 before it failed in the tap's flow gate on the M8 slivers above.

Stage times
-----------

=============  ==========  ========
stage          block       tap
=============  ==========  ========
synthesis      0.7 min     1.6 min
floorplan      0.1 min     0.1 min
placement      0.5 min     1.3 min
clock tree     0.5 min     1.6 min
routing        0.4 min     1.3 min
ECO            1.6 min     6.8 min (7 min with the margin)
views and GDS  4.3 min     1.6 min
sign-off       13 min      32 min
=============  ==========  ========
