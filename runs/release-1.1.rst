Release 1.1
===========

Release 1.1 is the layout of commit 76bab3a: release 1.0 with a FLOOR write
of 0 ignored, made in metal on release 1.0's spare cells
(``runs/metal-eco.rst``). It was built from a clean clone of that commit with
an empty HOME. ``make signoff-eco`` rebuilds release 1.0 through its final
database, applies the patches of ``eco/`` to a copy of the sources,
resynthesises the patched RTL, runs the metal-only stage on the release 1.0
database, writes the release 1.1 views, signs off the ECO level and runs the
project's own scripts on the ECO database and netlist::

    git clone <repository> project && cd project
    env -i PATH=$PATH HOME=<empty> make signoff-eco SIGNOFF_FLAGS=--record

``make signoff-eco`` started at 23:49 UTC and took 37 minutes 4 seconds on
this machine (15 cores, 48 GB). Its largest process peaked at 15.7 GB
resident. It wrote ``runs/signoff.csv`` and exited with 2, because one of
its project scripts, the project's own equivalence check, ended without an
answer (below). Every other part passed.

The sign-off part of that run (29 checks, all passed)::

    PASS  frozen       7 of 7 items passed, 321 s
    PASS  gatesim      24 of 24 items passed, 362 s
    PASS  slack        36 of 36 items passed, 408 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  rtl          7 of 7 items passed, 782 s
    PASS  mutants      2 of 2 items passed, 256 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS sutlej_mdr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` came out unchanged against the committed rows of
``sutlej_mdr_eco``, which the working checkout had recorded from the same
layout. The run's DEF is byte for byte the one behind those rows (SHA-256
d01c311ad81190fb…).

The project's scripts on the ECO database and netlist::

    PASS  SLVT 5.9% (at most 32%), RVT 74.6% (at least 30%)
    memory clocks failed: 0, open: 0
    PASS  slow: 432 port slacks of the Liberty model within 6.0 ps of the flat timing
    PASS  fast: 432 port slacks of the Liberty model within 6.0 ps of the flat timing
    build/eco/bench/rtl_1.0_config.log: fails as expected at expected line 83 (in line 93), the first result that the released rule for a FLOOR of 0 changes
    build/eco/bench/netlist_1.0_floor_zero.log: fails as expected at expected line 1 (in line 2), the first result that the released rule for a FLOOR of 0 changes
    build/eco/bench/rtl_1.1_config.log: BENCH PASS, as expected
    build/eco/bench/netlist_build_eco_final_config.log: BENCH PASS, as expected
    build/vtools/reset/netlist.log:reset from x and under a stall: pass (48 output beats each)
    build/vtools/scan/netlist.log:scan shift: pass (16 chains of 948 to 949 flops, 4761 shifts)
    failed: eco-equiv

The four FLOOR runs on release 1.0 (its RTL and its final netlist, the
``config`` run and the directed segment alone) fail at the first result that
the rule changes, and the four on release 1.1 (the patched RTL and the ECO
netlist) pass. The views at a top differ from flat timing by at most
4.22 ps, as in release 1.0, and ``make eco-views`` found the LEF equal to
release 1.0's. The worst paths (``build/eco/worst_paths.rst``) start with
``rst_n`` to ``m_axis_tvalid`` and the reciprocal's seed stage, both at
+12.4 ps, none through the change.

The project's own equivalence check of the ECO netlist against the patched
RTL ended without an answer (exit 2), as in the working checkout
(``runs/metal-eco.rst``): its search found no relation between the two
designs' registers in 791 s of its 900 s budget (the tool's lines are in
``tools/excerpts/eco_equiv.txt``). Sign-off's ``equiv`` and ``rtl`` checks of the same netlist passed in this
run, and CI runs them.

``signoff run signoff/sutlej_mdr_eco.toml --release`` then ran on the same
database and the recorded figures. It started at 00:14 UTC, took 16 minutes
6 seconds and peaked at 15.5 GB resident::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sutlej_mdr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is open. The DRC deck ran on 101 of the die's 504 windows, as in
every sign-off run.

CI
--

CI (``.ci/run``, a clean clone with an empty HOME) of the release commit
76bab3a passed every step but its last: it ran the FLOOR cases on the
default netlist, release 1.0's, on which they must fail, and they failed as
they should. Commit 0a85377 points that step at the ECO netlist, and CI of
0a85377 passed in 22 minutes 4 seconds (exit 0), with the metal-only stage,
its gate, sign-off's ``equiv`` and ``rtl`` of its netlist (8 minutes of the
22) and the FLOOR cases on it. The release's layout and sign-off do not
depend on that step.

Release 1.0 in the same clone
-----------------------------

The clone's release 1.0 stages rebuilt release 1.0's final DEF byte for
byte (SHA-256 2648c584731ef659…, the start of the ECO level's ``[frozen]``
comparison). ``make signoff`` of release 1.0 from a clean clone of commit
886f63b, which differs from the release commit only in the Makefile's
release 1.1 targets and in documents, gave
``SIGNOFF PASS sutlej_mdr: 29 passed`` and passed every script of its own
(Vt mix, memory clocks, worst paths, views at a top, equivalence, reset from X,
scan shift) in 26 minutes 20 seconds, with the same final DEF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, func, SS / TT / FF
     - +12.4 / +127.8 / +184.2 ps
     - +12.4 / +127.6 / +184.1 ps
   * - hold slack, func, FF / SS
     - +8.1 / +26.5 ps
     - +8.1 / +26.5 ps
   * - worst setup and hold at the floor registers (flow, SS / FF)
     - +29.18 / +27.36 ps
     - +23.76 / +27.40 ps
   * - the new flags, setup and hold (flow, SS / FF)
     - none
     - +21.95 / +35.26 ps
   * - cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - nets rerouted
     - none
     - 66 (at most 66)
   * - static drop, least favourable alignment, VDD / VSS
     - 2.64% / 2.25%
     - 2.64% / 2.25%
   * - power at the workload, TT
     - 159.1 mW
     - 159.1 mW
   * - synthesized cells (patched RTL for release 1.1)
     - 73,655
     - 74,005
   * - mutants caught, all and control
     - 93.3%, 90%
     - 93.3%, 90% (survivors 6, 24, 100 and 108, as in release 1.0)

Spare cells
-----------

The change took 39 cells of 5 groups:

.. list-table::
   :header-rows: 1

   * - group
     - cells used
     - function
   * - ``spare_band_g4``
     - 2 NOR2, 2 NAND2, 2 INV, AO22, SDFHx1, BUFx4
     - flag of value bits 3 to 0 (``s_axis_tdata[19:16]``), and the buffer of the floor hold term
   * - ``spare_band_g5``
     - 2 NOR2, 2 NAND2, 2 INV, AO22, SDFHx1, BUFx4
     - flag of value bits 7 to 4
   * - ``spare_line_channel_1_g0``
     - 2 NOR2, 2 NAND2, 2 INV, AO22, SDFHx1, BUFx4
     - flag of value bits 11 to 8
   * - ``spare_band_g6``
     - 2 NOR2, 2 NAND2, 2 INV, AO22, SDFHx1, BUFx4
     - flag of value bits 15 to 12
   * - ``spare_input_corner_g0``
     - 2 NAND2, AO22
     - the decode's new address-bit-1 input

Left for the next change: 48 INVx2, 46 NAND2x1, 48 NOR2x1, 23 AO22x1,
24 SDFHx1 and 24 BUFx4, with 23 groups untouched. The new nets are 377 µm
long together, and the touched nets 1,557 µm.

Not checked or open
-------------------

- The project's own equivalence check finds no answer on the ECO netlist
  (above). Sign-off's ``equiv`` and ``rtl`` prove it, ``rtl`` with 1,059 of
  47,241 compare points on 20,000 random cycles, as for release 1.0.
- The four flags are spare flops outside the scan chains, so the scan shift
  simulation runs through the 16 unchanged chains and does not reach them.
- The kit has no LVS deck and no memory layout, and the DRC deck ran on 101
  of 504 windows, as for release 1.0.
- Timing of the new paths comes from the stage's own extraction (flags
  +21.95 ps setup, +35.26 ps hold); sign-off times every path and reads the
  block's worst at +12.4 ps and +8.1 ps, but its reports list only the worst
  paths, which do not pass through the change.

Changes in release 1.1
----------------------

- A FLOOR write of 0 is ignored, as any other out-of-range write
  (doc/interface.rst, Registers). The RTL, model and
  bench changes are patches in ``eco/``, applied to a copy of the sources,
  with directed cases in the ``config`` run (b54879e, 45b0e91, fd09d05).
- The metal-only stage ``flow/metal_eco.tcl`` builds four zero-test flags of
  the value field from spare cells and feeds them into the floor write
  decode (doc/plan.rst, Metal-only change of release 1.1;
  36823a2).
- Sign-off of the ECO level, ``signoff/sutlej_mdr_eco.toml``, freezes the base
  layers, placement, pins, outline and clock tree of release 1.0 and bounds
  the change (227a99a, e97ad00, 36823a2).
- The views are rebuilt from the ECO database: the LEF is release 1.0's,
  and the Liberty views differ only at the pins listed in
  doc/integration.rst (0fc9a03).
- CI runs the release 1.1 sources, FLOOR cases, metal-only stage, its gate
  and sign-off's equivalence checks of its netlist, and a check that no
  file outside ``tools/`` names a tool of the flow or a shared folder.
- Review findings of release 1.0: the release record names no shared folder
  and quotes no tool's message, and the interface document gives the skid
  FIFO's depth by lane count (50fc0bb, 6ef1fcd, e7328c5).
