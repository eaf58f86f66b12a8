Release 2.0, first full pass
============================

Release 2.0 builds the tap at two lanes as a hierarchy: the lane back end is
hardened as level ``mdr_lane_back`` and placed twice in level
``sutlej_mdr_2lane``. This record covers the first synthesis and the outline,
the placed trial of the top, the block's flow and sign-off, and the tap's
first two whole sign-off runs with the project's checks of the hierarchy.
The layouts are those of commit d41cc94 (the tap) and 4d99566 with the views
of d41cc94 (the block). All runs are on this machine (15 cores, 48 GB) with
four threads in the layout tool.

Sources and bench
-----------------

The two-lane patch on release 1.1's sources passes all twelve bench runs with
the locked bench, release 1.1's bench patch and the two-lane bench patch::

    FIGURE latency_cycles 41
    FIGURE positions_per_lane_cycle 1.0000
    BENCH PASS

Sign-off's lock, design, bench, mutants and coverage pass at both levels. At
the block the tap's bench alone caught 23 of 30 drawn mutants (76.7%), all
survivors in stall and gate logic, because the block's configuration ran the
workload run only. With all twelve runs it caught 30 of 30 and 19 of 20 in
control, and the block's own bench (``tests/twolane/lane_back_tb.sv``, an
extra bench) kills the last one, #97, a reset term of the residual's gate
that shows only in invalid slots.

First synthesis and the outline
-------------------------------

=====================================  ============  ============
figure                                 block         top
=====================================  ============  ============
synthesized cells                      27,180        72,778
registers                              4,511         17,002
cell area after scan                   4,245.5 µm²   12,348.0 µm²
=====================================  ============  ============

The top is synthesized with the block as a black box timed by its SS
Liberty. With the block's view the top has 732 µm² more than with the block
guessed (11,616.5 µm²), mostly buffers on the estimators' outputs toward
the blocks. At 64% over every cell of the tap, 154.9 µm² of taps and the 12
memories the L solves to 201.511 by 322.418 µm and is 201.420 by
322.434 µm on the grids, with the notch corner at (193.482, 130.950).
``make tap-check-floorplan`` holds the DEF to these figures and fails on a
copy with the die 0.27 µm taller and one block moved by a site.

Placed trial
------------

The blocks were first set at the places derived in the specification. The
router then found no access to any of the block's 486 pins (DRT-0073),
because the block's M4 and M5 pins lie on its own tracks, which the top's
tracks miss at that origin. The origins now snap to 0.432 µm across and
2.16 µm up, which raises ``lane[1].back`` by 1.35 µm and widens the west
channel from 3.4 to 5.99 µm.

=========================================  ==================
figure                                     placed trial
=========================================  ==================
setup at SS, placement estimate            +13.37 ps
setup at SS, global-route estimate         +5.57 ps
limit before detailed routing (5%)         -37 ps
long leg, short leg utilization            51.3%, 43.9%
global route                               22.0% of tracks, 1 overflowed edge on M5
worst ``est_*`` path into a block          +110.2 ps
worst result path out of a block           +289.7 ps
=========================================  ==================

The five worst placed paths all lie inside the estimators, so none points at
the RTL, and the two-lane patch stays as it was.

The lane block
--------------

=========================================  ==================
figure                                     ``mdr_lane_back``
=========================================  ==================
outline, utilization at the floorplan      112.32 by 58.32 µm, 67.1%
final cells, utilization                   29,582, 70.6%
scan segments                              8, 564 flops (563 in the last)
setup at SS, hold at FF (sign-off)         +16.8 ps, +6.0 ps
clock insertion at SS (view, min to max)   167.9 to 186.3 ps
drop VDD, VSS                              0.19%, 0.18% (limit 0.6%)
power at TT                                26.1 mW
whole sign-off                             SIGNOFF PASS, 26 passed
=========================================  ==================

The block's whole run with ``--record`` took 14 minutes::

    PASS  mutants      2 of 2 items passed, 684 s
    PASS  ir           2 of 2 items passed, 826 s
    SIGNOFF PASS mdr_lane_back: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its shift constraints then stopped holding the block's reset by case
analysis (below), so a later run failed the record check on its count of
exceptions (1, recorded as 2). The block was signed off and recorded again
on the views of d41cc94: SIGNOFF PASS, 26 passed, in 13 minutes.

The tap
-------

The first whole run of the tap failed four checks:

=================  =============================================  ==============================================
check              first run                                      cause and fix
=================  =============================================  ==============================================
structure          16 nets with drivers that can fight            Synthesis drives each ``scan_out`` through a buffer of its own from one tie cell. The stitch took the port but left the buffer on a net of the port's name. It now removes such buffers and the tie behind them.
equiv, rtl         16 of 1,800 block inputs differ                The blocks' ``scan_in`` pins are tied low in the RTL and take the chains in layout. The functional comparison now holds them at 0, as the block's own run proves them unread with ``scan_en`` low.
ir                 2.66% on VDD, 2.07% on VSS (limit 1.9%)        open, below
=================  =============================================  ==============================================

The flow was run again from placement with the new stitch, and a clean
make from synthesis gave the same final DEF byte for byte. The second whole
run, with ``--record``, took 33 minutes::

    PASS  equiv        6 of 6 items passed, 302 s
    PASS  slack        36 of 36 items passed, 792 s
    PASS  rtl          7 of 7 items passed, 1329 s
    FAIL  ir           0 of 2 items passed, 1718 s
            fail drop/VDD: 2.6579 % (at most 1.9), 18.6 mV at lane[0].back (263.98, 98.66)
            fail drop/VSS: 2.0671 % (at most 1.9), 14.5 mV at lane[1].back (263.952, 38.18)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL sutlej_mdr_2lane (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

=========================================  ==================
figure                                     ``sutlej_mdr_2lane``
=========================================  ==================
outline (bounding), utilization            322.434 by 201.420 µm, 64.0%
cells, top and over both levels            86,594 placed, 126,897 synthesized
setup at SS, hold at FF (sign-off)         +7.7 ps, +5.1 ps
clock skew, port skew                      40 ps, 21 ps
power at TT, of it in the memories         215.6 mW, 139.7 mW
drop VDD, VSS                              2.66%, 2.07% (limit 1.9%)
=========================================  ==================

The rtl check rests 1,715 of 53,165 compare points on 20,000 random cycles,
as at the flat levels. Sign-off times the top through the block's Liberty.

Checks of the hierarchy
-----------------------

``make tap-checks`` on the final layouts, with sign-off's reference
registers from the tap's whole run:

=========================  ========  =============================================================
check                      verdict   figures
=========================  ========  =============================================================
flat timing                PASS      setup +4.89 ps at SS, hold +2.22 ps at FF, both modes; Liberty against flat within 2.77 ps at 482 block pins
added drop                 FAIL      VDD 0.19% + 2.66% = 2.85% (share 2.51%), VSS 0.18% + 2.07% = 2.24% (share 1.99%), top's VSS 2.07% (bound 1.39%)
Vt mix                     PASS      SLVT 7.9%, LVT 19.2%, RVT 72.9% of 145,758 cells
scan chains, full scan     PASS      16 chains of 1,626 or 1,627 flops, 26,024 flops (17,002 top, 4,511 in each block)
scan shift, flat netlist   PASS      26,024 flops checked after each of 8,151 shifts
reset from X, flat         PASS      48 output beats, also under a stall
memory clock arrivals      PASS      leads 59.4 to 65.2 ps on the final database
=========================  ========  =============================================================

Every check failed once on its bad input: the block's FF view read at SS
(flat timing, 32 ps at ``advance_next``), a block drop of 2.6% (added drop),
every RVT cell of the block made SLVT (Vt mix), a dropped, a swapped and an
inverted flop in chain 5 (scan), ``lane[0].back``'s reset tied low (reset
from X) and one memory's clock moved 60 ps late (memory clocks).

The worst flat setup paths lie in die 1's and die 2's gradients, and the
worst flat hold path runs from ``s_axis_tdata[49]`` into the input stage.
The first flat run also showed that the block's shift view held the block's
reset by case analysis, while at the tap the reset tree's scanned flops
drive it in every shift. The block's shift constraints now leave it free.

Both levels' final netlists are proved in two steps, the synthesized netlist
against the RTL and the final against the synthesized one (15 s and 60 s for
the second step). Against the RTL alone the final netlists ended without an
answer at both levels (exit 2, no relation found between the registers).

The blocks' clock pins arrive 171.7 and 176.6 ps after the root at SS, and
with the views' insertion the blocks' registers sit 8.2 and 13.9 ps after
the top's register mean (13.1 and 17.8 ps at FF).

make signoff-2lane
------------------

``make signoff-2lane`` at df23e13 ran both levels' whole sign-off and the
project's checks in 53 minutes, beside a CI run. Its verdict lines, with the
tap's drop row now in ``tb/pending``::

    PASS mdr_lane_back signoff
    PASS mdr_lane_back equiv
    PASS mdr_lane_back equiv-bad
    PASS mdr_lane_back unit-test
    PASS sutlej_mdr_2lane signoff
    PASS sutlej_mdr_2lane floorplan
    PASS sutlej_mdr_2lane equiv
    PASS sutlej_mdr_2lane equiv-bad
    PASS sutlej_mdr_2lane mutant-tests
    PASS sutlej_mdr_2lane tap-flat-timing
    FAIL sutlej_mdr_2lane tap-added-drop
    PASS sutlej_mdr_2lane tap-vt-mix
    PASS sutlej_mdr_2lane tap-scan-chains
    PASS sutlej_mdr_2lane tap-full-scan
    PASS sutlej_mdr_2lane tap-scan-shift
    PASS sutlej_mdr_2lane tap-reset-x
    PASS sutlej_mdr_2lane tap-memory-arrivals
    PASS sutlej_mdr_2lane tap-check-tests

Every bad input of the checks failed as it must (their lines are left out
above). Sign-off read ``SIGNOFF PASS mdr_lane_back: 27 passed`` and
``SIGNOFF OPEN sutlej_mdr_2lane: 29 passed; open: ir``, with the record and
levels checks passing. The target exits non-zero on the added drop, which is
listed. CI passed for 60f6c31 from a clean clone in 76.6 minutes, beside
this run.

Open
----

- The top's drop is over its 1.9% on both rails at the blocks, and the added
  drop over the tap's share. The top's M9 straps at release 1.0's 10.8 µm
  pitch are the only path onto the blocks' M8 pins. The chip's share of
  0.49% and 1.01% rests on the plan's estimate of power and area, and the
  first pass measured 215.6 mW on 64,945 µm² (1.36 and 1.33 times release
  1.0), so the shares are set again with the grid's closure.
- The tap's least favourable alignment of the bump array was not searched;
  the run uses release 1.3's alignment.
- The reset-from-X bench cannot see a missing reset on lane 1 (tying
  ``lane[1].back``'s reset low passes).
- Surviving mutants of the tap's draw (27 of 30 and 17 of 20 caught, both
  above their bars): #2 and #24 in lane 0's residual and combiner, which the
  block's own bench kills as text mutants; #22 in die 2's box window, which
  a two-lane unit test now kills (review row M6); #101, the reciprocal
  gate's reset term, unseen at the ports as row M4; #105, the line gain's
  load condition, as row M5; and #110, a column memory's write on every
  read, which a bound bench check holds as changing no output (row M7).
  Sign-off's draw still counts them.
