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
final database of the ECO stage.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``sutlej_mdr.gds``
     - layout, with the kit's cells merged in; the memories are empty cells,
       because the kit ships no layout for them
   * - ``sutlej_mdr.lef``
     - abstract with the L outline, every pin and the supply straps
   * - ``sutlej_mdr_ss.lib``, ``sutlej_mdr_ff.lib``
     - timing models at SS (0.63 V, 100 C) and FF, each written in a session
       of its own with only that corner loaded
   * - ``sutlej_mdr.v``
     - final netlist, without fill and tap cells
   * - ``sutlej_mdr.spef``
     - parasitics of the final database, extracted with the platform's rules
   * - ``sutlej_mdr_func.sdc``, ``sutlej_mdr_shift.sdc``
     - constraints of each mode, written out in full

The Liberty views are written from constraints without ``set_driving_cell``,
so a top's own drivers are not counted twice. Paths through the memories
rest on their typical-only views, derated by 10%, and are estimates.

Footprint
=========

The block is an L: a bounding rectangle of 279.990 by 174.960 µm with its
top-right corner, from (167.994, 113.670) to (279.990, 174.960) µm, left
out. That notch is meant for the aligner's frame-store memories. The
abstract obstructs two rectangles, (0, 0) to (279.990, 113.670) and
(0, 113.670) to (167.994, 174.960) µm, on every layer up to M9, so the notch
is free on every layer.

LEF gives a rectilinear block its shape on the OVERLAP layer, which the
kit's technology LEF defines but leaves commented out. The top must read a
copy of the technology LEF with that layer enabled. Without it, placement
treats the block as its bounding rectangle and warns of an undefined layer,
although the metal obstructions still leave the notch free for routing. A
``fakeram_256x64`` placed 0.5 µm inside the notch passes the placement
check against the abstract (``make abstract-check``).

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
router treats the notch as a wide obstruction and needs the spacing of wide
metal. The top reaches them from inside the notch. Signals of the block stay
on M1 to M7. M8 and M9 carry only the block's supplies.

Power
=====

At the testbench's sustained workload the block draws 158.4 mW at TT, of
which 87.7 mW is in the memories (their Liberty power plus 4 mW for each
256x128 and 2.5 mW for each 256x64). Its own static drop is 1.62% of the
supply on VDD and 1.27% on VSS, measured from feed points on the M9 straps
in an array of 43.2 by 50 µm for each rail (rows at 12.5, 62.5, 112.5 and,
over the long part of the L, 162.5 µm). The drops of the levels add, so the
chip's grid must bring the supply to those points within 1.38% of the
supply, the rest of the 3% allowed for each rail. The figure rests on a feed
row within 25 µm of every point of the block: with the rows at 25, 75 and
125 µm, which leave the top 50 µm of the long part without one, VSS read
3.26%.

Clock, reset and scan
=====================

``clk`` reaches the registers after about 305 ps at SS and 179 ps at FF, and
the Liberty views carry that insertion delay in their arcs. Port budgets
count from the mean clock arrival at the port registers: 300 ps outside the
block on the input stream and 370 ps on the output stream, both ways.

``rst_n`` is synchronous and is registered at the left edge. The reset
acts three edges after ``rst_n`` is sampled low, and ``s_axis_tready`` falls
in the first cycle.

In the shift mode ``clk`` runs at 100 MHz with ``scan_en`` at 1 and
``rst_n`` held at 1. There are 16 chains of 958 or 959 flops, from
``scan_in[i]`` to ``scan_out[i]``. Every scan flop gives its inverted state
to the next, so a chain inverts once per flop. ``scan_en`` must be held at 0
in the functional mode, where the constraints hold it by case analysis. Its
buffer tree takes about 1.5 ns at SS from the pin to the farthest scan flop,
and no mode of the timing views times a transition of ``scan_en`` (the
views hold it constant), so the chip must give it at least 1.5 ns plus its
own delay before the first shift or capture edge.
