Release 1.3
===========

Release 1.3 is the layout of commit 1df595a: release 1.1 with its four FLOOR
flags put on the scan chains in metal and vias alone, on release 1.1's final
database (level ``sutlej_mdr_eco2``). Every one of its 15,182 flops is
scanned, in 16 chains of 949 and 948 flops, and function, ports, pins,
outline, clock tree and latency are release 1.1's. It was built from a clean
clone of that commit with an empty HOME, in one ``make signoff`` that
rebuilds and signs off every level, releases 1.0, 1.1, 1.2 and 1.3, and runs
the project's scripts on each level's database::

    git clone <repository> project && cd project
    env -i PATH=$PATH HOME=<empty> make signoff SIGNOFF_FLAGS=--record

``make signoff`` started at 14:43 UTC and took 93 minutes 54 seconds on this
machine (15 cores, 48 GB). The largest process peaked at 16.0 GB resident,
and the machine at 31.0 GB in all (sampled every 10 s), with CI running
beside it for part of the time. It wrote ``runs/signoff.csv`` and exited
with 2, because one part failed, release 1.1's full-scan check, which is
that level's listed miss. Its verdict lines, one per level and part::

    PASS sutlej_mdr signoff
    PASS sutlej_mdr vt-mix
    PASS sutlej_mdr memory-clocks
    PASS sutlej_mdr worst-paths
    PASS sutlej_mdr top-timing
    PASS sutlej_mdr equiv
    PASS sutlej_mdr reset-x
    PASS sutlej_mdr scan-shift
    PASS sutlej_mdr full-scan
    PASS sutlej_mdr_eco signoff
    PASS sutlej_mdr_eco vt-mix
    PASS sutlej_mdr_eco memory-clocks
    PASS sutlej_mdr_eco worst-paths
    PASS sutlej_mdr_eco top-timing
    PASS sutlej_mdr_eco equiv
    PASS sutlej_mdr_eco floor-cases
    PASS sutlej_mdr_eco reset-x
    PASS sutlej_mdr_eco scan-shift
    FAIL sutlej_mdr_eco full-scan (listed miss of release 1.1, closed by release 1.3: 4 flops outside the chains)
    PASS sutlej_mdr_1p5g signoff
    PASS sutlej_mdr_1p5g vss-drop
    PASS sutlej_mdr_1p5g vt-mix
    PASS sutlej_mdr_1p5g memory-clocks
    PASS sutlej_mdr_1p5g worst-paths
    PASS sutlej_mdr_1p5g lef-pins
    PASS sutlej_mdr_1p5g top-timing
    PASS sutlej_mdr_1p5g equiv
    PASS sutlej_mdr_1p5g floor-cases
    PASS sutlej_mdr_1p5g reset-x
    PASS sutlej_mdr_1p5g scan-shift
    PASS sutlej_mdr_1p5g full-scan
    PASS sutlej_mdr_eco2 signoff
    PASS sutlej_mdr_eco2 vt-mix
    PASS sutlej_mdr_eco2 memory-clocks
    PASS sutlej_mdr_eco2 worst-paths
    PASS sutlej_mdr_eco2 top-timing
    PASS sutlej_mdr_eco2 equiv
    PASS sutlej_mdr_eco2 floor-cases
    PASS sutlej_mdr_eco2 reset-x
    PASS sutlej_mdr_eco2 scan-shift
    PASS sutlej_mdr_eco2 full-scan

Sign-off's verdicts of the four levels in the same run::

    SIGNOFF PASS sutlej_mdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sutlej_mdr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sutlej_mdr_1p5g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sutlej_mdr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Releases 1.0, 1.1 and 1.2 rebuilt byte for byte: their final DEFs have the
SHA-256 2648c584…, d01c311a… and 97dcdcd3… of their records. Release
1.3's final DEF has the SHA-256 c93516a9…, the same as the working
checkout's build. Later commits change CI's order, the make stamps'
temporary names, the early look's input and documents; none of them
changes a built file.

Release 1.3's sign-off part (29 checks passed), in part::

    PASS  frozen       7 of 7 items passed, 380 s
    PASS  gatesim      24 of 24 items passed, 444 s
    PASS  slack        36 of 36 items passed, 508 s
    PASS  ir           2 of 2 items passed, 918 s
    PASS  drc          3 of 3 items passed, 990 s
    PASS  rtl          7 of 7 items passed, 1017 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... synth_cells=74005 cell_area_um2=12760 power_mw=159.13 period_ns=0.7407 setup_slack_ns=0.012372 hold_slack_ns=0.008098 timed_endpoints=78775
    SIGNOFF PASS sutlej_mdr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's scripts on release 1.3's database and netlist::

    PASS  SLVT 5.9% (at most 32%), RVT 74.6% (at least 30%)
    memory clocks failed: 0, open: 0
    PASS  slow: 432 port slacks of the Liberty model within 6.0 ps of the flat timing
    PASS  fast: 432 port slacks of the Liberty model within 6.0 ps of the flat timing
    verdict: EQUIVALENT (exit 0): 16677 outputs a side in 189 units, 5 of them equal to the reference netlist,
      whose own proof stands, and unchanged in the RTL, 15182 registers paired by name, ...
    build/eco/bench/netlist_build_eco2_final_floor_zero.log: BENCH PASS, as expected
    build/eco2/vtools/reset/netlist.log:reset from x and under a stall: pass (48 output beats each)
    build/eco2/vtools/scan/netlist.log:scan shift: pass (16 chains of 948 to 949 flops, 15182 flops
      checked after each of 1906 shifts, 4761 shifts)
    full scan: pass (15182 scan flops, each on one chain)

``signoff run signoff/sutlej_mdr_eco2.toml --release`` then ran on the same
database and the recorded figures. It started at 16:23 UTC, took 14 minutes
21 seconds and peaked at 16.1 GB resident::

    PASS  mutants      2 of 2 items passed, 245 s
    PASS  frozen       7 of 7 items passed, 306 s
    PASS  slack        36 of 36 items passed, 398 s
    PASS  ir           2 of 2 items passed, 789 s
    PASS  drc          3 of 3 items passed, 790 s
    PASS  rtl          7 of 7 items passed, 847 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sutlej_mdr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is open. The extra bench of the top does not count at a release, and
the mutants caught are 93.3% of all (28 of 30) and 90% of control (18 of 20)
by the locked bench alone. The drop reads 2.64% on VDD and 2.25% on VSS, as
release 1.1's.

The change
----------

``make metal-eco2`` (``flow/metal_eco2.tcl``) reads release 1.1's final
database, finds the four flags from ``staged_floor[15]`` through the floor
decode and the OR of the flags, traces the chains from ``scan_in`` and takes,
for each flag, a hop of a chain of 948 flops that ends in a release 1.0 hold
buffer with at least 100 ps of setup slack, one chain a flag, at the least
total distance. Its report::

    chains before: 948 948 948 948 948 948 949 949 949 949 949 949 949 949 949 949
    cuts at 19.9 um from their flags in all
    flag 0 spare_band_g4_flop at 131.09 108.41 um: chain 11 ahead of flop 1, fed by hold9678 on net8987, scan enable net1558
    flag 1 spare_band_g5_flop at 159.97 109.48 um: chain 12 ahead of flop 394, fed by hold8966 on net8321, scan enable net1801
    flag 2 spare_line_channel_1_g0_flop at 118.23 152.96 um: chain 15 ahead of flop 689, fed by hold11060 on net10369, scan enable net4802
    flag 3 spare_band_g6_flop at 188.32 108.67 um: chain 10 ahead of flop 726, fed by hold9037 on net8392, scan enable net1746
    chains after: 948 948 949 949 949 949 949 949 949 949 949 949 949 949 949 949
    nets touched 16, wires taken up 16
    wire of the touched nets 101.1 um

No spare cell is used: each flag's SI takes the hold buffer's output, the
next flop's SI takes the flag's hold-loop inverter, and its SE moves from
the group's tie net to the nearest leaf of the ``scan_en`` tree. Sign-off
counts 0 cells added, removed, moved or resized and 16 nets rerouted,
exactly the specification's bound. The flags' stages keep their polarity,
which the scan chain description marks ``keep``.

Every reconnected pin, timed by the flow's timer before (release 1.1) and
after, with the extracted parasitics of each (``build/eco2/touched_timing.rpt``),
in ps:

.. list-table::
   :header-rows: 1

   * - pin
     - check
     - release 1.1
     - release 1.3
   * - flag SI (4)
     - shift hold at FF
     - tied
     - +20.1 to +36.3
   * - next flop SI (4)
     - shift hold at FF
     - +21.4 to +29.6
     - +21.7 to +36.3
   * - flag SE (4)
     - shift hold at FF
     - tied
     - +195.6 to +314.1
   * - hold buffer outputs (4)
     - func setup at SS
     - +192.2 to +549.0
     - +175.6 to +549.8
   * - hold-loop inverter outputs (4)
     - func setup at SS
     - +465.4 to +533.5
     - +449.6 to +523.8
   * - floor registers
     - func setup, hold
     - +23.76, +27.40
     - +23.86, +27.40
   * - block
     - func setup, hold
     - +7.34, +8.53
     - +7.34, +8.53

Sign-off reads the same block slack as release 1.1 (+12.4 ps setup at SS,
+8.1 ps hold at FF). A copy of the stage with its first query pointed at
``noise_floor[0]`` stopped with ``staged_floor[15] mux: expected
AO32x1_ASAP7_75t_R pin Y ..., found AO32x1_ASAP7_75t_L``.

The release 1.3 views equal release 1.1's but for the shift-mode and hold
arcs of ``scan_in[11]``, whose chain now begins at flag 0 (hold 21.7 ps
more at SS, 9.1 ps at FF, against release 1.0's view), and the LEF is
release 1.0's byte for byte.

Scan and full scan
------------------

Every level hands off ``sutlej_mdr_scan.txt`` with its views. The full-scan
check reads the scan flops that drive a net from the netlist's instances and
requires the description to list each once:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - scan flops driving a net, listed
     - full scan
   * - release 1.0
     - 10 of 949, 6 of 948
     - 15,178, 15,178
     - pass
   * - release 1.1
     - 10 of 949, 6 of 948
     - 15,182, 15,178
     - fail (the four flags), listed miss
   * - release 1.2
     - 14 of 949, 2 of 948
     - 15,182, 15,182
     - pass
   * - release 1.3
     - 14 of 949, 2 of 948
     - 15,182, 15,182
     - pass

The bad inputs fail as they must: ``make scan-shift-bad`` (two flops
swapped, one polarity flipped) and ``make full-scan-bad`` (one flop dropped),
run at 69dd3f0 on releases 1.0, 1.1 and 1.2.

Equivalence
-----------

The composed proof (``make eco-compose``, ``runs/metal-eco.rst``) is the
project's equivalence part of both ECO levels, each after release 1.0's proof
is run again for the present netlist. In this run it proved release 1.1 and
release 1.3: 184 units equivalent to the patched RTL, the five reciprocal
units equal in structure to release 1.0's netlist (742 of 742 outputs), their
RTL unchanged by the patch, and the boundary registers paired once both ways.
It took about 8 minutes a level. The bad copies (``make
eco-compose-bad-gate``, ``make eco-compose-bad-pair``) fail with exit 1, run
at e51ce62 on release 1.1; they are not part of ``make signoff``.

Grade and review findings
-------------------------

The grade's power configuration moved to the least favourable alignment that
sign-off's drop found on every 15-point feed set (``runs/grade-power-grid.rst``),
and the release run reads 2.4263% on VDD and 1.7107% on VSS there, within
2.60% and 2.17%. The reset-history bench of the top runs as an extra bench at
both ECO levels and the grade; mutant #100 changes no port, so it remains a
survivor caught by the unit test (review row M4), with 93.3% of all mutants
and 90% of control mutants caught at every level.

CI
--

CI (``.ci/run`` on a clean clone of 4f654f3 with an empty HOME) passed in
35 minutes 35 seconds, with release 1.3's ``make signoff`` part and its
``signoff run --release`` running beside it for most of that time. Release
1.1's sign-off proof and release 1.3's stage, gate, early look and sign-off
proof run side by side (``make -j2 eco-proof eco2-ci``). Two earlier CI
runs failed and led to commits c53b52a and 4f654f3: at 1df595a both halves
of that split checked the same make stamp and synthesized release 1.1's
patched RTL at once, and at c53b52a sign-off's early look could not read
the database that the layout tool writes (schema 0.139 against 0.129), so
it now reads the final DEF. Run alone on a clean clone of 909abc2 (documents changed since 4f654f3), CI
passed in 27 minutes 46 seconds, within the 30 minutes aimed at.

Open
----

* Release 1.1's four flags stay outside its chains; its full-scan line reads
  FAIL in every ``make signoff``, so ``make signoff`` exits non-zero.
* The composed proof takes release 1.0's proof, which matches registers by
  function, as standing for each reciprocal unit with its registers paired by
  name; that correspondence is not shown unit by unit.
* The rtl check rests 1,059 to 1,061 of 47,241 compare points on random
  cycles at each level.
* DRC runs on 101 of 504 windows; there is no LVS deck and no memory layout.
* The grade's drop was not searched at feed sets of 16 or 18 points nor at
  other row offsets.
