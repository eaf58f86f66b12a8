ECO stage and threshold recovery
================================

The ECO stage (``flow/eco.tcl``, ``make eco``) reads the routed database,
extracts it with the platform's rules, repairs any setup or hold miss
with an incremental global route, takes up the wires of every net whose
cells moved, changed size or changed connections, and routes them again.
It then moves cells toward RVT on their own footprints and writes
``final.odb``, ``final.def`` and ``final.v``. The layout was built with
``make FLOW=build/flow2`` from the RTL of commit 4941589. Synthesis to the
routed database took 1 minute 54 seconds and the ECO stage about 3 minutes
on four threads.

The first trial ran hold repair at a 5 ps margin on a design whose worst
hold slack was already 6.38 ps. The repair still padded about 1,400 ends
that met the margin narrowly, with 1,142 buffers and 139 resized cells.
That run showed the ECO steps at work (2,551 nets touched, 265 wires taken
up, the rest new nets, and no router violation after the detailed route),
but the buffers served no miss. Hold is now repaired only when an end
misses the margin, and this layout needed no repair at all.

Recovery passes run from 150 ps of setup slack down to the margin of
15 ps. Each pass moves every cell above its threshold one step (SLVT to
LVT, LVT to RVT) and takes back every moved cell that ends under 15 ps of
setup or 5 ps of hold slack. Clock tree cells, clock gates and cells
under dont_touch are left alone.

::

    recovery  above 150 ps:   452 cells moved,     0 of them taken back
    recovery  above 100 ps:  2759 cells moved,     0 of them taken back
    recovery  above  70 ps:  5107 cells moved,     0 of them taken back
    recovery  above  50 ps:  4809 cells moved,    83 of them taken back
    recovery  above  35 ps:  3892 cells moved,  1179 of them taken back
    recovery  above  25 ps:  3611 cells moved,  2649 of them taken back
    recovery  above  15 ps:  4644 cells moved,  4614 of them taken back

Taking back only half of the failing cells per round, so that a path could
keep some of its moved cells, left 25 more SLVT cells moved for the same
run time, and was not kept.

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - final
   * - setup slack, SS, flow's extraction
     - +8.82 ps
     - +8.73 ps
   * - hold slack, flow's extraction
     - +6.38 ps
     - +6.32 ps
   * - setup slack, func SS, sign-off
     - not run
     - +13.3 ps
   * - hold slack, func and shift FF, sign-off
     - not run
     - +6.26 ps
   * - SLVT cells
     - 7,958 (9.2%)
     - 5,240 (6.1%)
   * - LVT cells
     - 26,449 (30.6%)
     - 15,136 (17.5%)
   * - RVT cells
     - 52,055 (60.2%)
     - 66,086 (76.4%)
   * - leakage at TT, SLVT / LVT / RVT
     - 105.6 / 48.2 / 8.3 uW
     - 75.2 / 31.3 / 10.3 uW
   * - leakage at TT, all cells
     - 162.1 uW
     - 116.9 uW
   * - router violations
     - 0
     - 0

Cell counts leave out taps and fill, and the leakage is that of the kit's
typical Liberty for each cell (``scripts/vt_mix.py``). The memories are
not counted. The mix meets the specification's bounds (SLVT at most 32%,
RVT at least 30%) with room for later ECO cells. Of the 5,240 SLVT cells
that stay, 4,612 lie on paths with under 30 ps of setup slack at SS and
only 112 on paths with over 40 ps, so what is left lies on the paths that
cannot move as a whole without losing the margin.

Sign-off was run with ``--only slack,electrical`` on ``final.def`` and
passed both (36 and 13 items). The other checks were not run on this
database, and no sign-off run was made on the routed database before the
ECO, so the routed column holds the flow's own figures only.
