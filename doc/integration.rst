=============================
Sutlej-MDR integration notes
=============================

Sutlej-MDR is delivered as a hard block of one flat level, ``sutlej_mdr``,
placed once for each of the 16 camera taps of the image processor. Its
ports, registers, latency and reset sequence are given in the interface
specification, and its arithmetic in the specification. This note covers
what the chip level needs to place, power, clock and time the block.

Views
=====

``make views`` writes the hand-off views into ``build/flow/views/`` from the
final database of the ECO stage. Every view is built from committed files,
so a clean clone rebuilds them.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 42

   * - file
     - command
     - corner or mode
     - contents and use at the chip
   * - ``sutlej_mdr.gds``
     - ``make views``
     - all
     - layout with the kit's cells merged in. The memories are empty cells,
       because the kit ships no layout for them, so the chip merges their
       layout as for its own memories.
   * - ``sutlej_mdr.lef``
     - ``make lef``
     - all
     - abstract for placement and routing: the L on the OVERLAP layer and
       in the obstructions, every pin, the M9 supply straps (see Footprint
       and Pins)
   * - ``sutlej_mdr_ss.lib``
     - ``make views``
     - functional, SS (0.63 V, 100 C)
     - timing model for setup and hold at the slow corner, with the clock
       insertion delay in its arcs
   * - ``sutlej_mdr_ff.lib``
     - ``make views``
     - functional, FF
     - timing model for hold at the fast corner
   * - ``sutlej_mdr_shift_ss.lib``
     - ``make views``
     - shift (100 MHz), SS
     - timing model of the tester's mode, with ``scan_en`` arcs to the
       clock (setup and hold)
   * - ``sutlej_mdr_shift_ff.lib``
     - ``make views``
     - shift, FF
     - as above at the fast corner
   * - ``sutlej_mdr.v``
     - ``make views``
     - all
     - final netlist without fill and tap cells, for flat timing,
       equivalence and simulation at the chip
   * - ``sutlej_mdr.spef``
     - ``make views``
     - all (one extraction)
     - parasitics of the final database, extracted with the platform's
       rules, for flat timing with the netlist
   * - ``sutlej_mdr_func.sdc``
     - ``make views``
     - functional
     - the block's constraints as timed behind the built tree, with the
       port budgets
   * - ``sutlej_mdr_shift.sdc``
     - ``make views``
     - shift
     - the same for the tester's mode
   * - ``sutlej_mdr_scan.txt``
     - ``make views``
     - shift
     - the scan chains: ports, flops in shift order and the polarity of
       each stage, for the chip's test (see Scan chain description)

Each Liberty view is written in a session with only its corner loaded, so
the fast view carries fast delays only. The views are written from
constraints without ``set_driving_cell``, so a top's own drivers are not
counted twice. Paths through the memories rest on their typical-only views,
derated by 10%, and are estimates.

Release 1.1
-----------

``make eco-views`` writes the same files into ``build/eco/views/`` from the
database of the metal-only change. The LEF is byte for byte the release 1.0
abstract, since pins, outline and base layers are frozen, so a chip placed
and routed with release 1.0 takes release 1.1 without a change of
floorplan. The Liberty views differ from release 1.0 only at these pins
(``build/eco/liberty_changes.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - pin
     - arc
     - change and cause
   * - ``s_axis_tdata[31:16]``
     - setup
     - 92 to 139 ps more at SS and 38 to 63 ps more at FF, in both modes. The
       value field now also reaches the four zero-test flags of release 1.1
       through three spare gates. The pins still meet the aligner's 300 ps
       budget.
   * - ``rst_n``
     - setup
     - 4.1 ps more at SS and 2.0 ps at FF, functional mode. The input stage's
       clock-gate enable, which the reset reaches, drives four more gates.
   * - ``s_axis_tdata[64]``, ``[67]``, ``[75]``
     - setup
     - 1.6 to 2.2 ps more at SS. Wires of the change pass near theirs.
   * - ``scan_out[13]``
     - clock to output
     - the model writer chose other load indices for the table. At the
       indices that both tables share, the delays differ by 0.15 ps.

Release 1.3
-----------

Release 1.3 (level ``sutlej_mdr_eco2``) is release 1.1 with its four flags
on the scan chains, and is the 1.35 GHz part that a chip takes from now on.
``make eco2-views`` writes its views into ``build/eco2/views/``. Function,
ports, pins, outline, clock tree and latency are those of release 1.1, the
LEF is byte for byte release 1.0's, and only the scan chain description
and the shift-mode arcs of the scan ports can differ from release 1.1's
views. The chains are 14 of 949 flops and 2 of 948, so a chip's test keeps
its shift count of 949 and takes the order and polarities from the new
description.

Release 1.2, the 1.5 GHz grade
------------------------------

The grade (level ``sutlej_mdr_1p5g``) is a drop-in for release 1.1 in the
same tap: the same function, ports, pin sides and order, outline,
memories, scan ports and latency, clocked at 666.7 ps at SS. ``make
grade-views`` writes its views into ``build/grade/views/`` with the names
of the table above. The functional views are written from the grade's own
constraints, so their port budgets are 267 ps for the input stream, reset
and scan ports and 333 ps for the output stream, and the SS view's minimum
period is 653.3 ps.

The abstract keeps release 1.0's outline, its obstructions outside the L
and all 218 signal pins with their shapes (``make grade-lef-check``). Its
supply pins differ: the grade's grid has its own M9 straps, 46 for each
rail at a 6 µm pitch against release 1.0's 26 at 10.8 µm. A chip whose bumps
land on the block's M9 straps at any alignment takes the grade without a
change of floorplan or of its own grid; one that had placed its supply vias
on release 1.0's straps must place them again. The Liberty views time the
notch trial's top within 3.51 ps of the flat netlist at SS and FF (``make
grade-top-timing``, FF setup at ``scan_in[2]``).

The grade draws more power with the faster clock (see Power), and its own
static drop is held to 2.60% on VDD and 2.17% on VSS at each rail's least
favourable alignment, so the chip keeps its share of the 3% per rail at
1.5 GHz (0.40% on VDD and 0.83% on VSS).

Footprint
=========

The block is an L: a bounding rectangle of 279.990 by 174.960 µm with its
top-right corner, from (167.994, 113.670) to (279.990, 174.960) µm, left
out. That notch is meant for the aligner's frame-store memories. The
abstract obstructs two rectangles, (0, 0) to (279.990, 113.670) and
(0, 113.670) to (167.994, 174.960) µm, on every layer up to M9, with one
opening on M4 at the input pins (see Pins). The notch is free on every
layer.

LEF gives a rectilinear block its shape on the OVERLAP layer, which the
kit's technology LEF defines but leaves commented out. The top must read a
copy of the technology LEF with that layer enabled. Without it, placement
treats the block as its bounding rectangle and warns of an undefined layer,
although the metal obstructions still leave the notch free for routing.

``make abstract-check`` builds a small top from the hand-off abstract: the
block, a ``fakeram_256x64`` placed 0.5 µm inside the notch, and one net of
the top from outside the block to every signal pin. It places and routes
that top with the detailed router. All 218 signal pins are routed from
outside with 0 router violations (layout of commit 56f40aa).

Pins
====

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``s_axis_*``
     - the notch's inner vertical edge (x = 167.994 µm), upper four fifths
     - M4
   * - ``m_axis_*``
     - the bottom edge, right of the memory row
     - M5
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - the left edge, between the two memory rows
     - M4
   * - ``VDD``, ``VSS``
     - straps over the whole L, 2 µm wide at a 10.8 µm pitch
     - M9

The ``s_axis_*`` pins end 0.096 µm short of the notch's edge, because the
block's router treats the notch as a wide obstruction and needs the spacing
of wide metal. The abstract therefore leaves M4 open in one column between
the pins' ends and the edge, from x = 167.898 to 167.994 µm and from
y = 125.880 to 173.040 µm, and the top reaches the pins from inside the
notch through that opening. No metal of the block lies in the opening.
Signals of the block stay on M1 to M7. M8 and M9 carry only the block's
supplies.

Power
=====

At the testbench's sustained workload the block draws 159.1 mW at TT, of
which 87.7 mW is in the memories (their Liberty power plus 4 mW for
each 256x128 and 2.5 mW for each 256x64).

The block is fed at the points where the chip's bump array of 43.2 by
50 µm meets its M9 straps, with the VSS columns 18 µm beside the VDD
columns. The block does not depend on the phase of that array. Its static
drop is signed off with each rail at its least favourable alignment, found
by a search over one full period of the array in both directions (the
specification gives the search): VDD with its first column at 40.5 µm and
VSS at 22.5 µm, both with the first row at 25 µm. There the block's own
drop is 2.64% of the supply on VDD and 2.25% on VSS, and with the rows
centred on the block it is 0.94% and 1.23% (release run and its centred
rerun, ``runs/release-1.0.rst`` and ``runs/ir-alignment.rst``). The drops
of the two levels add, so the chip's grid must bring the supply to the
feed points within 0.36% of the supply on VDD and 0.75% on VSS, the rest of
the 3% allowed for each rail, wherever the array falls on the block.

The 1.5 GHz grade draws 181.8 mW at TT at the same workload, with each
memory's allowance scaled with the clock (4.45 and 2.78 mW). Its grid has
M9 straps at a 6 µm pitch, so every bump lies within 3 µm of a strap of its
rail. Its least favourable alignments were searched again on that grid,
down to every distinct set of feed points (VDD array offset 38.5 µm, VSS
array offset 25.0 µm, first row at 25 µm), and there its own drop is 2.43%
on VDD and 1.71% on VSS (``runs/grade-power-grid.rst``). At 1.5 GHz the chip's own drop grows to 0.40%
on VDD and 0.83% on VSS, which the grade leaves it.

The two-lane tap of release 2.0 draws 215.6 mW at TT on its bounding
rectangle of 64,945 µm² (first full pass, layouts of commit d41cc94),
1.36 times release 1.0's power on 1.33 times its area. Each feed point
carries 1.02 times release 1.0's current, and the chip's share grows to
0.37% on VDD and 0.77% on VSS. The tap keeps 2.63% and 2.23% for its own
grids. Each lane block takes 0.3% on both rails and the top 2.3% on VDD
and 1.9% on VSS (the specification's section The two-lane tap
(release 2.0)).

The tap is signed off with each rail at its least favourable alignment of
the bump array, found by ``make tap-feed-alignment``: VDD with its first
column at 34.5 µm, VSS at 2.7 µm (its columns 18 µm to the right), both
with the first row at 31.0 µm, where the row that would feed the top of
the short leg falls just inside the notch. There the top's own drop is
1.93% on VDD and 2.29% on VSS, both at ``lane[0].back``, and with the
block's own drop added 2.07% and 2.44%. VSS is over the tap's share by
0.21 points (``runs/release-2.0.rst``), so at that alignment the chip's grid
would have to bring VSS within 0.56% instead of 0.77%.

Clock, reset and scan
=====================

``clk`` reaches the registers after a mean of about 307 ps at SS (284 to
330 ps, early to late with OCV) and 180 ps at FF (167 to 193 ps), measured
at the reference register of the views' constraints in the notch trial's
top. The Liberty views carry that insertion delay in their arcs, so a top
balances its own tree against them and needs no latency of its own for
the block. Port budgets count from the mean clock arrival at the port
registers: 300 ps outside the block on the input stream and 370 ps on the
output stream, both ways. The memories are clocked 45 to 75 ps before the
register mean, inside the block, and do not affect the ports.

``rst_n`` is synchronous and is registered at the left edge. The reset
acts three edges after ``rst_n`` is sampled low, and ``s_axis_tready`` falls
in the first cycle.

In the shift mode ``clk`` runs at 100 MHz with ``rst_n`` held at 1. There
are 16 chains of 948 or 949 flops, from ``scan_in[i]`` to ``scan_out[i]``.
The order of the flops and the polarity of every stage are given by the scan
chain description (see Scan chain description). ``scan_en`` must be held at 0 in the functional mode, where
the constraints hold it by case analysis. In the shift mode it is a tester
input with 4 ns of input delay and no case analysis, so the shift, the
transition of ``scan_en`` one cycle before a capture edge and the capture
are all timed. Its buffer tree takes about 1.5 ns at SS from the pin to the
farthest scan flop, which the shift mode's setup slack of +4.354 ns at
SS (release run) already includes. The shift views carry ``scan_en`` arcs, so a chip that
times its tester mode with them times that transition too.

Scan chain description
======================

The order of the flops in each chain is handed off as a plain text view,
``sutlej_mdr_scan.txt``, which ``make scan-chains`` writes from a level's
final netlist (``NETLIST``) into the file named by ``SCAN_CHAINS``. Each
chain is traced from ``scan_in[i]`` through port buffers, hold buffers and
inverters to the first flop's SI, and from every flop's QN to the next SI,
up to ``scan_out[i]``. An open chain, a loop, a fork into two SI pins, a flop
on two chains or a line that cannot be read stops the tracing with an error,
and no view is written. The instance names are those of the netlist view.

The file holds a header and then one block per chain. Lines that begin with
``#`` are comments.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - line
     - meaning
   * - ``design``, ``netlist``, ``sha256``
     - the top module, and the path and SHA-256 of the netlist traced
   * - ``chains``, ``flops``, ``longest``
     - the number of chains, the flops on all of them and the length of
       the longest
   * - ``chain i`` and ``end chain i``
     - the start and end of chain i
   * - ``scan_in``, ``scan_out``
     - the chain's ports
   * - ``length``
     - the number of flops in the chain
   * - ``input``
     - the polarity of the path from ``scan_in`` to the first flop's SI
   * - position, polarity, instance
     - one flop in shift order, position 1 being the first after
       ``scan_in``

The polarity of a stage is ``invert`` when the value that arrives at the next
flop's SI (or at ``scan_out`` after the last flop) is the complement of the
value at this flop's SI, and ``keep`` when it is the same value. The kit's
scan flop has only the inverting output, so a stage through buffers alone
inverts. The first chain of release 1.0 begins and ends as follows:

.. code-block:: text

   chain 0
   scan_in scan_in[0]
   scan_out scan_out[0]
   length 949
   input keep
   1 invert die[1].estimator.column_sums.lower_memory.hold_data[5]$_DFF_P_
   2 invert die[1].estimator.column_sums.lower_memory.hold_data[3]$_DFF_P_
   ...
   949 invert lane[0].back.residual.scaled_words_5[19]$_DFF_P_
   end chain 0

All chains shift together, so a load or an unload takes as many shifts as
the longest chain, 949 at every level including release 1.3. A pattern for a
chain of 948 flops is padded by one bit ahead of its first. After a load, the
flop at position p holds the bit applied p shifts before the end, inverted
once for the input path if it is ``invert`` and once for every ``invert``
stage at positions 1 to p - 1. The bit at ``scan_out`` is further inverted by
the flop's own stage and every stage after it. A test must therefore take
the polarities from the file and must not assume one inversion per flop.
Release 1.3 adds the four flags of release 1.1 to four chains of 948, each
reaching the next SI through its hold-loop inverter, so their stages are
``keep``. Its chains are 14 of 949 and 2 of 948, every flop is scanned, and
the tester's shift count stays at 949. Release 1.1's notes still hold for
release 1.1, whose four flags are not scanned.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops on chains
     - scan flops driving a net
     - full-scan check
   * - release 1.0
     - 10 of 949, 6 of 948
     - 15,178
     - 15,178
     - pass
   * - release 1.1
     - 10 of 949, 6 of 948
     - 15,178
     - 15,182
     - fail, the four flags are outside the chains (listed miss)
   * - release 1.2
     - 14 of 949, 2 of 948
     - 15,182
     - 15,182
     - pass
   * - release 1.3
     - 14 of 949, 2 of 948
     - 15,182
     - 15,182
     - pass

The full-scan check (``make full-scan``) reads the scan flops from the
netlist's instances without tracing, and passes only if every scan flop
whose output drives a net is listed exactly once. Spare flops with open
outputs are not required. The scan shift simulation (``make scan-shift``)
shifts random words through the netlist and compares every listed flop's QN
and every ``scan_out`` with the values the description predicts, after each
shift. Both take ``NETLIST`` and ``SCAN_CHAINS``. The figures above come from
these targets run on the final netlists of releases 1.0, 1.1 and 1.2 at
commit 69dd3f0 and of release 1.3 at commit 2fff20b, where every scan shift
passed.

Timing at a top
===============

``make top-timing`` times the notch trial's top at SS and FF, once with the
block as its Liberty view and once with its netlist and SPEF read flat,
under the port budgets of the specification, and compares the worst setup
and hold slack at every port (216 ports, both checks). Both runs use the
layout tool's timer, which wrote the views. In the release run
(``runs/release-1.0.rst``) the Liberty model is within 4.22 ps of the flat
timing at both corners (SS setup at ``scan_in[0]``), against a tolerance of
6 ps, and its hold slack is at most 3.65 ps more optimistic than flat. A standalone OpenSTA 3.1.0 times
some cells of the flat netlist differently where their load is below the
first index of their table (AO32x1 at 0.53 fF, 5.5 ps slower), which put
6.75 ps between the flat and Liberty hold slack at ``m_axis_tready`` at SS.
A chip that times the block flat in another timer should allow for that.

The two-lane tap (release 2.0)
==============================

Release 2.0 (level ``sutlej_mdr_2lane``) is the tap at two lanes, module
``sutlej_mdr`` at ``LANES = 2``. It is built as a hierarchy, in which the
top places the hardened lane block ``mdr_lane_back`` twice, as
``lane[0].back`` and ``lane[1].back``. A chip places the tap as one hard block, with release
1.3's ports, clock and modes and a latency of 41 cycles (interface
specification). The figures in this section come from the layouts of the
closing grid (``runs/release-2.0.rst``) unless they name another run.

Hand-off views of the two-lane tap
----------------------------------

``make tap-handoff`` writes the hand-off into ``build/twolane/handoff/``.
Its ``manifest.txt`` gives each file's content, corner or mode, the target
that made it, its size and its SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - file
     - content
     - corner or mode
   * - ``sutlej_mdr.gds``
     - layout of the tap with the kit's cells and both blocks merged in. The
       memories are empty cells, as in release 1.0.
     - all
   * - ``sutlej_mdr.lef``
     - abstract of the L: outline, obstructions and every pin (see Outline
       and pins of the tap)
     - all
   * - ``sutlej_mdr_ss.lib``
     - timing model of the tap with both blocks inside, with the clock
       insertion delay in its arcs
     - functional, SS
   * - ``sutlej_mdr_ff.lib``
     - as above
     - functional, FF
   * - ``sutlej_mdr_shift_ss.lib``
     - timing model of the tester's mode, with ``scan_en`` arcs
     - shift, SS
   * - ``sutlej_mdr_shift_ff.lib``
     - as above
     - shift, FF
   * - ``sutlej_mdr.v``
     - final netlist of the top without fill and tap cells, the blocks as
       instances of ``mdr_lane_back``
     - all
   * - ``sutlej_mdr.spef``
     - parasitics of the top's final database
     - all (one extraction)
   * - ``sutlej_mdr_func.sdc``
     - the top's constraints as timed behind the built tree, with the port
       budgets
     - functional
   * - ``sutlej_mdr_shift.sdc``
     - as above
     - shift
   * - ``mdr_lane_back.v``
     - final netlist of the lane block without fill and tap cells
     - all
   * - ``mdr_lane_back.spef``
     - parasitics of the block's final database, read once for each
       instance
     - all (one extraction)
   * - ``mdr_lane_back_func.sdc``
     - the block's constraints as timed behind its own tree, written from
       its final database as the top's are
     - functional
   * - ``mdr_lane_back_shift.sdc``
     - as above
     - shift
   * - ``sutlej_mdr_scan.txt``
     - the scan chains across both levels (see Clock and scan of the tap)
     - shift
   * - ``sutlej_mdr_vt_leakage.rpt``
     - cells and leakage by threshold class over the top and both blocks
     - TT
   * - ``manifest.txt``
     - the list of these files
     - all

A chip can time the tap flat from both netlists, with ``sutlej_mdr.spef``
at the top and ``mdr_lane_back.spef`` under each block instance. The SDC files
name the register that their port budgets count from.

Every Liberty view of both levels is written in a session with only its
corner loaded, so the fast views carry fast delays only. They are written
from the mode's constraints without ``set_driving_cell``, so a chip's own
drivers are not counted twice.

Each file is checked before it is copied into the folder, and each check
fails on a bad input (``make tap-handoff-bad``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - target
     - check
     - result
   * - ``make tap-gds-check``
     - The block's cell in the GDS holds the same shapes and cell instances
       as the block's own GDS, at both places of the top's DEF. No placed
       cell is empty except the memories.
     - 243,411 shapes and 373,215 cell instances, at (207.792, 8.640) and
       (207.792, 69.120) µm. Fails on a copy with the block's cell emptied.
   * - ``make tap-abstract-notch``
     - Release 1.0's trial top with the abstract and a ``fakeram_256x64``
       0.5 µm inside the notch, and a routed net to every signal pin.
     - The memory is clear of every obstruction, and 218 of 218 pins are
       routed with 0 router violations. Fails with M4 obstructed over the
       notch.
   * - ``make tap-views-check``
     - The trial top timed with the tap as its Liberty view and as its
       netlist and SPEF, both blocks as their Liberty views of the same mode
       and corner. Worst setup and hold slack at every timed port (216 in
       each mode), in both modes at SS and FF, within 6 ps.
     - The largest difference is 2.59 ps (FF hold at ``rst_n``, where the
       Liberty is the more optimistic). Fails with the FF view read at SS.

The leakage in ``sutlej_mdr_vt_leakage.rpt`` is the kit's Liberty leakage
at TT: for each cell, the mean over the logic states that its TT view
lists, summed over the instances of the top and of both blocks. Fill and
tap cells have no Liberty view and are not counted, nor are the memories,
which have no threshold class. The threshold mix is judged over the whole tap.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - share of cells
     - leakage at TT
     - share of leakage
   * - SLVT
     - 11,604
     - 7.9%
     - 154.9 µW
     - 68.2%
   * - LVT
     - 28,453
     - 19.4%
     - 55.4 µW
     - 24.4%
   * - RVT
     - 106,709
     - 72.7%
     - 16.6 µW
     - 7.3%
   * - all
     - 146,766
     -
     - 226.9 µW
     -

Outline and pins of the tap
---------------------------

The tap is an L: a bounding rectangle of 322.434 by 201.420 µm with its
top-right corner, from (193.482, 130.950) to (322.434, 201.420) µm, left
out for the aligner's frame stores. The abstract obstructs (0, 0) to
(322.434, 130.950) and (0, 130.950) to (193.482, 201.420) µm on every
layer up to M9 and on the OVERLAP layer, with one opening on M4 from
x = 193.386 to 193.482 µm and y = 145.032 to 199.488 µm, where the
``s_axis_*`` pins end 0.096 µm short of the notch's edge. The notch is free
on every layer. As for release 1.0, the top must read a copy of the
technology LEF with the OVERLAP layer enabled (see Footprint).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
   * - ``s_axis_*`` (100 pins)
     - the notch's inner vertical edge (x = 193.482 µm), from y = 145.1 to
       199.4 µm
     - M4
   * - ``m_axis_*`` (83 pins)
     - the bottom edge, from x = 203.6 to 318.5 µm
     - M5
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - the left edge, from y = 87.2 to 156.2 µm
     - M4
   * - ``VDD``, ``VSS``
     - straps over the whole L, 2 µm wide and 1 µm apart, a pair every 6 µm
       (53 of each rail)
     - M9

Clock and scan of the tap
-------------------------

``clk`` reaches the tap's registers after a mean of about 347 ps at SS (322
to 372 ps, early to late with OCV) and 207 ps at FF (193 to 221 ps),
measured at the reference register of the views' constraints in the trial
top of ``make tap-views-check`` on the layouts of commit d41cc94. It was
not measured again on the closing grid. The top's tree reaches each block's
``clk`` pin earlier than the top's registers by the block's own insertion
delay, so that the blocks' registers are clocked with the top's. The
Liberty views carry the insertion delay in their arcs, so a chip needs no
latency of its own for the tap. The port budgets are release 1.0's (see
Clock, reset and scan).

The shift mode is release 1.0's: ``clk`` at 100 MHz, ``rst_n`` held at 1
and ``scan_en`` a tester input. There are 16 chains, 8 of 1,626 flops and
8 of 1,627 (26,024 flops), from ``scan_in[i]`` to ``scan_out[i]``, so a load
or an unload takes 1,627 shifts. Chain i passes through segment i mod 8 of
``lane[0].back`` for i below 8 and of ``lane[1].back`` for the others, with
flops of the top before and after the segment. ``sutlej_mdr_scan.txt``
keeps the format of the Scan chain description, names a block's flop as
``INSTANCE/FLOP`` and gives the SHA-256 of the top's netlist followed by
the block's.
