Release run of commit cff1c74
=============================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit cff1c74,
with an empty HOME, from synthesis to the GDS, the views, the whole
sign-off run and the project's scripts. It started at 14:18 UTC and took
21 minutes and wrote runs/signoff.csv.

::

    SIGNOFF PASS sutlej_mdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures: setup +15.9 ps (func, SS), hold +7.3 ps (FF), shift setup
+4.345 ns (SS, ``scan_en`` to an SE pin), static drop 2.63% VDD and 2.25%
VSS with each rail at its least favourable alignment, power 158.8 mW, 0
router and DRC violations, 73,655 synthesized and 83,001 placed cells.

The project's scripts of that run: the Vt mix, equivalence, the four-state
reset and the scan shift passed. Two failed and stay open: the memory
clock check (five memories lead the register mean by 37 to 44 ps against
45 to 75 ps, ``runs/memory-clocks.rst``; now listed in signoff/pending), and
the top timing, whose port hold slack on ``m_axis_tready`` at SS differs by
6.32 ps between the Liberty model and flat timing, beyond the 6 ps
tolerance; its cause was not found. ``signoff run --release`` was not run.
