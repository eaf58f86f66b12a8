==========================
Sutlej-MDR design review
==========================

The design was reviewed three times, the 1.5 GHz grade once more, full scan at 1.35 GHz once, and the two-lane tap as a hierarchy once. The first review covered the architecture
before design work began. The second covered the column state, configuration
timing, line counting and flow control as they stood after the first fixes.
The third covered the changes made since (one lane, the central-variance
state, the line configuration, the resync, the advance rule, the residual
sum, the weight reciprocal, the frozen outline, the feed points, the ECO
stage and the abstract), once on function and limits and once on budgets,
floorplan, clock and power, against the frozen design and its final
database. Each row gives the failing case as found, its severity, the fix
now in the design or the reason for none, and the test or run that covers
it.

Architecture
============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Column mean too coarse for the variance. At 2,000 DN with a standard deviation of 3 DN, one LSB of a 12.4 column mean moves 25 times the variance by 1,250. The rounding error was 115 DN² RMS, and 36% of positions clamped to zero.
     - serious
     - More fraction bits for the mean at first (12.11), then the central variance of B1, which removes the error's growth with signal level.
     - ``model/column_study.py``, bench run ``flat``
   * - A2
     - A gap inside a line misaligned samples and weights. With beats B0 to B6 in cycles 0 to 6, a gap in cycle 7 and B7 in cycle 8, the window emitted B6 one cycle late while the sample delay line kept its fixed delay, so B6's weights met the samples of the bubble. A gap of 10 cycles took the latency of B6 to 49.
     - serious
     - Samples, line end and valid travel through the window with the column pair, and the stages behind the window follow its valid. Latency is specified back to back and, under gaps, from the beat that completes the window.
     - bench run ``gaps`` (one-cycle gap mid-line and before the line end), ``tests/unit/estimator_tb.sv``
   * - A3
     - New configuration reached the tail of the previous line. At width 32 with a packet before line y+1, the parser switched at the first beat of y+1 while 13 beats of line y had not reached the noise stage. They took the new gain, floor, leak and restart flag.
     - serious
     - Configuration is copied per line at column 0 and travels with the line (see B2).
     - bench run ``config`` (a packet before every line, back to back, at width 32)
   * - A4
     - Clock gates blocked the synchronous reset. With ``m_axis_tready`` held low, ``advance`` stayed 0 through reset, so gated valid bits and counters saw no clock edge. Stale beats then wrote the memories and reached the output, and from an unknown start the valid bits stayed X.
     - serious
     - The enable of each clock gate is the unit's advance copy OR its reset copy.
     - bench run ``reset_stall``, four-state reset simulation (``make reset-x``) on the RTL and the final netlist
   * - A5
     - ``s_axis_tready`` was high in the cycle in which the input stage was reset. ``rst_n`` sampled low at t reached the input stage at the edge ending t+3, while ``s_axis_tready``, reset at that edge, was still high during t+3, so a transfer completed into logic under reset.
     - serious
     - ``s_axis_tready`` is the input stage's advance copy AND NOT its reset copy, loaded from their next states, and a pending-reset signal from ``rst_n`` and the first two reset stages holds it low from the cycle that begins at the edge where ``rst_n`` is first sampled low. The interface states the reset delay and what happens to beats in flight.
     - bench run ``reset_mid``
   * - A6
     - A line length other than the width broke the memory schedule. A TLAST one beat early at width 32 made line y+1 read word 0 before line y had written it back. A TLAST on an even beat left a word unwritten and gave two reads in consecutive cycles. A short first line left power-up contents in the column state.
     - serious
     - The configured width alone ends a line, and ``s_axis_tlast`` is only compared with the count. A missing TLAST starts a resync (see B3).
     - bench runs ``tlast`` (early, late, on an even beat and on the first line after reset) and ``widths``
   * - A7
     - The skid FIFO added latency after each stall. After six cycles of ``m_axis_tready`` low with gap-free input, pushes and pops balanced with two beats left in the FIFO, and all later beats came out after 41 cycles instead of 39.
     - serious
     - ``advance`` falls whenever the FIFO count is above 1 (see B4).
     - bench run ``stalls``, with the latency checked on the beats after each stall
   * - A8
     - The power grid had no layer joining M6 to M8. Both are horizontal, and the grid of M1 and M2, M5 and M6, and M8 and M9 left all rails cut off from the M9 block pins.
     - serious
     - Sparse M7 straps join M6 to M8, with the via pitches that the spacing rules need, and the flow gives M8 and M9 their resistance.
     - sign-off checks ``grid`` and ``ir``
   * - A9
     - Two macro rows did not fit the outline that 64% utilization gives. At the size estimate H is 178 µm, which left a band of 10 µm between two rows of 84 µm. With 10,800 µm² of cells the band vanished, and at LANES = 1 (H of 158 µm) the rows overlapped.
     - serious
     - The column-state macros form one row of four mirrored pairs on the bottom edge (193.8 µm), and the line memories stand on the top edge. The band is H - 126 µm and keeps 15 µm down to H = 145 µm.
     - floorplan check in CI
   * - A10
     - The LEF abstract could not carry the L. The abstract writer gives the bounding rectangle and obstructs all of it. The hand-off footprint then included the 114 by 62 µm notch meant for the aligner's macros.
     - serious
     - A scripted abstract (``flow/abstract.tcl``) whose obstructions cover the L only, with the L also on the OVERLAP layer, and an integration note.
     - ``make abstract-check``, a ``fakeram_256x64`` placed in the notch against the abstract (``runs/abstract-notch.rst``)
   * - A11
     - The stage groups were too short for their arithmetic. The residual needed a square tree, a 32-bit adder, a 24-row weight tree and a 45-bit adder, which is four or five stages at SS in LVT rather than three. The variance group needed four rather than three.
     - serious
     - The noise is formed 25 times larger without a division. Every wide product is split into a partial-product stage and a final-adder stage. The lane back end takes 23 stages (weight unit 5, combiner 12, residual 6), and the latency is 42 cycles at LANES = 1 and 40 at LANES = 2, within the limit of 48.
     - ``tests/unit/recip_tb.sv``, ``tests/unit/back_tb.sv``, latency in every bench run. Placed timing at SS in ``runs/placement.rst`` (+17.3 ps after the long-path fixes).
   * - A12
     - The SRAM hold register lost its word on a stall after a read. With a read in cycle r and ``advance`` low in r+1, a hold register behind the stage's clock gate did not load, ``rd_out`` was X from r+2, and the update used a stale word.
     - serious
     - The hold register loads on the registered read strobe, not through ``advance`` or a clock gate.
     - ``tests/unit/estimator_tb.sv`` (a stall in the cycle after every memory read, at both lane counts) and bench run ``stalls`` at LANES = 2 (21 such stalls). At LANES = 1 a stall from the output port cannot fall in that cycle, so the bench at that setting does not cover the case.
   * - A13
     - ``m_axis_tlast`` was unknown after reset, because the FIFO entries had no reset.
     - minor
     - The FIFO sideband bits and the output TLAST are reset.
     - four-state reset simulation (``make reset-x``) on the RTL and the final netlist
   * - A14
     - A noise floor of zero could be written, which gives a noise of zero on a flat region.
     - minor
     - A FLOOR of 0 is stored as 1 in release 1.0, and ignored in release 1.1 (E1).
     - bench runs ``config`` (a packet that writes zero) and ``extremes``
   * - A15
     - At LANES = 1, ``s_axis_tready`` equal to ``advance`` took a beat every cycle.
     - minor
     - ``s_axis_tready`` also takes an accept phase at LANES = 1.
     - every bench run, since LANES = 1 is the built setting, and the throughput of 1.0000 positions per lane and cycle in bench run ``workload``. The other lane count is simulated with ``tests/bench/run_bench.py --lanes 2``.
   * - A16
     - Column 0 took a false gradient. A left neighbour of zero gave \|x\| at column 0, about 2,000 DN, against 23 DN inside the line.
     - minor
     - The pixel serves as its left neighbour at column 0, which makes the horizontal term 0 there.
     - bench run ``flat``, ``tests/unit/estimator_tb.sv``
   * - A17
     - The output port budget was misstated. 740.7 - 370 - 22 leaves 348.7 ps, not 400 ps.
     - minor
     - The budgets of 418 ps and 348 ps are stated, and the next state of ``advance`` comes from the registered FIFO count.
     - sign-off checks ``sdc`` and ``slack``
   * - A18
     - The cell ceiling did not protect the sign-off capacity of the machine. Timing-driven mapping can add a quarter to a half to an area-mapped estimate.
     - minor
     - The trial synthesis runs with the final Vt list and adder settings before the outline is set, and the capacity of 110,000 cells is kept as a budget.
     - cell counts in the run record First full-size synthesis and the choice of LANES
   * - A19
     - Shift-mode hold could go unrepaired. With SE held at 1 the timer passes no clock through the ICGs. A flow timed with the shift constraints then leaves the scan paths untimed.
     - minor
     - The flow times one constraint set with ``scan_en`` left free, and sign-off checks each mode with the constraints of that mode.
     - sign-off check ``slack`` (shift-mode hold at FF). Scan shift simulation through all 16 chains (``make scan-shift``).

Column state, configuration, line counting and flow control
===========================================================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A rounding dead band in the 60-bit column means gave equally quiet dies weights 25 to 1 apart. With alpha = 1/16 and a FLOOR of 1 DN², a die that reads 4000 on the first line and 4001 after that keeps its mean 8/2048 short and its mean of x² 7 short, so its variance stays at 24 DN² instead of 0, while a die always at 4001 has 0. Moving bits within the 60 cannot fix it.
     - serious
     - The column state holds the central variance (m 12.5, v 23.4, g 13.3). The dead bands remain but stay small. In the same case the weight ratio now ends at 1.000, 0.727, 0.727, 0.842 and 1.000 for leak 1 to 5, and this is the remaining error.
     - ``model/column_study.py``, bench run ``flat``, ``tests/unit/estimator_tb.sv``
   * - B2
     - A configuration packet sent early in a line changed the line in progress, because the units loaded from the shadow registers when the line-start mark reached them.
     - serious
     - The input stage copies the shadow registers into the line-configuration register at column 0, and the copy travels with the line.
     - bench run ``config`` (packets early in a line, mid-line and before the counted last beat)
   * - B3
     - After a reset in mid-line, or one beat lost upstream, the line boundaries stayed wrong, because ``s_axis_tlast`` was only compared with the count.
     - serious
     - A counted last beat without TLAST starts a resync that discards pixel beats up to and including the next one with TLAST. The next line is a restart line.
     - bench runs ``tlast`` and ``reset_mid``
   * - B4
     - One cycle of ``m_axis_tready`` low added a cycle of latency to all later beats, because ``advance`` fell only when the FIFO could not take the beats in flight.
     - serious
     - ``advance`` falls whenever the FIFO count is above its steady value of 1.
     - bench run ``stalls`` (one-cycle stalls included, latency checked on each beat after each stall)

Changes after the freeze
========================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The specification gave the normalizing reciprocal a 20-bit result, but r = RNE(2^38 / n19) reaches 2^20 at n19 = 2^18, which is the case whenever S is exactly 1, 2 or 4 (for example four dies with equal flat fields and a FLOOR of 1311).
     - serious
     - None in the RTL, which carries r in 21 bits. The specification now gives r its 21 bits.
     - ``tests/unit/recip_tb.sv`` (every operand, n19 = 2^18 included), bench run ``extremes`` (equal weights)
   * - C2
     - The specification said that one configuration copy per unit is enough, which cannot hold for a unit that holds the tail of one line and the head of the next at different stages in the same cycle.
     - serious
     - None in the RTL, whose leak travels with every beat and whose gain and floor are loaded when a line's first pair enters the box sums and carried with the position. The specification now says so.
     - bench run ``config`` (new leak, gain and floor in mid-line before four back-to-back lines)
   * - C3
     - After a one-cycle reset pulse with ``m_axis_tready`` low, ``m_axis_tvalid`` stayed high while ``rst_n`` was high again and fell at edge 3 with no transfer, which a receiver sharing the reset sees as a withdrawn beat.
     - minor
     - ``m_axis_tvalid`` falls in the cycle after ``rst_n`` is sampled low, from the same pending-reset term as ``s_axis_tready``.
     - bench runs ``reset_mid`` and ``reset_stall`` (fail on the old output stage)
   * - C4
     - No budget was stated for the path from the ``rst_n`` pin to the ``s_axis_tready`` register at the notch.
     - minor
     - The constraints always gave ``rst_n`` 300 ps of input delay and sign-off timed it. The specification's port budgets now list it.
     - sign-off checks ``sdc`` and ``slack``
   * - C5
     - The specification gave q the range (2^10, 2^11], but q = 2^10 for n16 from 65505 up.
     - minor
     - The range is now [2^10, 2^11]. s keeps its leading one at bit 10 either way.
     - ``tests/unit/recip_tb.sv`` (every operand)
   * - C6
     - The throughput figure read 1.0001, above the possible 1, because the bench counted the last output beat as one cycle instead of a beat spacing.
     - minor
     - The bench counts a beat spacing for the last beat and reads 1.0000.
     - bench run ``workload``
   * - C7
     - At one lane the four-entry skid FIFO never holds more than two beats, so two entries (about 160 flops) serve no case.
     - minor
     - The depth follows ``LANES``: two entries at one lane and four at two, derived in the specification from the beats in flight when ``advance`` falls (commit ed6f7e5, the one RTL change after the freeze that this finding allows).
     - bench runs ``stalls`` and the one-cycle stall cases at both lane counts, with the FIFO's highest occupancy asserted (2 at one lane, 3 at two) by the bound ``skid_fifo_check``
   * - C8
     - The static drop passes only where the feed array falls: with the rows at 25, 75 and 125 µm instead of 12.5, 62.5, 112.5 and 162.5 µm, VSS read 3.26%. The block's share of the 3% was not stated.
     - serious
     - Fixed at the cause, a feed point up to 5.4 µm of M9 from an M8 crossing of its rail: M8 is now 0.8 µm wide at a 3.6 µm pitch (commit 11fe3ff). The least favourable alignment of each rail was searched over one period of the array in both directions, and sign-off feeds each rail there (commit 05b69cc). The specification states the search, the block's share and the chip's.
     - sign-off check ``ir`` at each rail's worst alignment, ``make feed-alignment``, ``runs/ir-alignment.rst``
   * - C9
     - Each memory clock hangs on the nearest ungated tree buffer, trunk buffers included, with no target arrival: the macro clocks arrive from 112 to 390 ps at SS against a register mean of 337 ps, slews reach 152 ps at SS and 108 ps at TT (8 of 12 over 60 ps at TT), and the line memories come late and need hold buffers.
     - serious
     - Each memory has a target lead of 60 ± 15 ps on the register mean at SS, derived in the specification from its hold, write and read paths. The tree stage taps the tree by query on the memory instances, through a feed buffer and a pin buffer, measures each choice and keeps the best (commits dec8c5e, 56f40aa). Every memory leads by 50.9 to 70.1 ps on the final database, with 21.5 to 37.0 ps of slew, and the hold buffers on the memory inputs fell from 693 to 19.
     - ``make memory-clocks`` on the clock-tree and final databases, in CI and in ``make signoff`` (``runs/memory-clocks.rst``); sign-off checks ``clocks`` and ``slack``
   * - C10
     - The 10% derate on the memories reached their delays but not their setup and hold checks.
     - minor
     - The constraints now derate the memories' checks too.
     - sign-off checks ``sdc`` and ``slack``
   * - C11
     - No signed-off mode times a transition of ``scan_en``, and the timing views have no arc for it. Its tree takes about 1.5 ns at SS.
     - minor
     - The shift mode times ``scan_en`` as a tester input with 4 ns of input delay and no case analysis, so the shift, the transition of ``scan_en`` and a slow capture are all timed at 100 MHz, and the shift Liberty views carry its arcs (commits c7afe5e, 79ecb8a). The flow's multicycle on ``scan_en`` is now 8 functional cycles, which the shift-mode check bounds.
     - sign-off check ``slack`` in the shift mode (``runs/scan-en-shift.rst``)
   * - C12
     - The specification said that every flop is RVT, while the final database has 3,272 LVT flops.
     - minor
     - The specification now says that layout repair may move flops to LVT.
     - ``scripts/vt_mix.py`` on the final database
   * - C13
     - The README compared the one-lane cell count with the two-lane estimate of 80,000; the one-lane estimate was about 45,000, and the block has 74,756.
     - minor
     - The README gives both estimates and the reason for the difference.
     - sign-off check ``size``

Closure for hand-off
====================

These items were closed on the frozen design before its release. Each row
gives the case, the change or the reason for none, and the check or run
that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The frozen outline was bounded only in the project's own sign-off configuration, and the locked limits did not carry it.
     - minor
     - The locked limits carry ``die_area_um2`` at most 48,987.1 µm² (the bounding rectangle 279.990 by 174.960 µm), and the project's copy of that goal is gone (commit e8dfb9f).
     - sign-off checks ``lock`` and ``size``
   * - D2
     - ``scan_en`` was held constant in both sign-off modes (C11).
     - serious
     - See C11.
     - sign-off check ``slack``, shift mode, ``runs/scan-en-shift.rst``
   * - D3
     - The static drop depended on the alignment of the chip's bump array (C8).
     - serious
     - See C8.
     - sign-off check ``ir`` at the least favourable alignment, ``runs/ir-alignment.rst``
   * - D4
     - The memory clocks had no target arrival (C9).
     - serious
     - See C9.
     - ``make memory-clocks``, ``runs/memory-clocks.rst``
   * - D5
     - The ``s_axis_*`` pins on M4 ended 0.096 µm inside the abstract's M4 obstruction, so a wire of the top had to enter it to reach them. The placement trial routed no net and could not show it.
     - serious
     - The abstract opens M4 in one column between the pins and the notch's edge and checks that the opening uncovers no other metal (commit 99d2258). The trial is a small top with a routed net to every signal pin.
     - ``make abstract-check`` in CI: 218 of 218 pins routed from outside, 0 router violations (``runs/abstract-notch.rst``)
   * - D6
     - At one lane two of the four skid FIFO entries served no case (C7).
     - minor
     - See C7.
     - bench runs ``stalls`` at both lane counts with the occupancy asserted
   * - D7
     - Five mutants survived the sign-off draw (rows M1 to M5).
     - serious
     - A test or a complete argument for each, or a listed miss. The design is unchanged.
     - rows M1 to M5
   * - D8
     - The release record did not say where the timing margin is.
     - minor
     - ``scripts/worst_paths.py`` lists the five worst setup paths at SS and hold paths at FF of each mode, with start, end, slack and unit, from the sign-off timing reports (commit 7287e87).
     - ``make worst-paths`` in ``make signoff``, ``runs/release-1.0.rst``
   * - D9
     - The release carried no spare cells for a metal-only ECO.
     - minor
     - 28 groups of 10 RVT cells (inverters, NAND, NOR, a multiplexer, a scan flop and a buffer) are placed by query over the L after repair, with inputs tied and outputs open, out of the scan chains and timing repair (commit ddb1bc6). The specification derives the number and the mix.
     - ``scripts/check_floorplan.py`` in CI (count, mix, regions and reach), sign-off of the layout with them in
   * - D10
     - No run read the views back the way a chip does.
     - minor
     - The notch trial's top is timed at SS and FF from the Liberty views and flat from the netlist and SPEF, under the port budgets, in the timer that wrote the views.
     - ``make top-timing`` in ``make signoff`` (integration notes, section Timing at a top)

Release 1.1
-----------

These items were closed for release 1.1, the metal-only change on the spare
cells of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A FLOOR write of 0 was stored as 1 (1/16 DN²), unlike every other out-of-range write, which is ignored.
     - minor
     - The interface document (Registers, Configuration cases) and the specification (Configuration) give the release 1.1 rule and say that release 1.0 stores 1. The reference model follows, as a patch.
     - the patched model's own tests (``make eco-test``) and bench run ``config`` on the patched RTL
   * - E2
     - The RTL, model and bench change had to leave the release 1.0 sources buildable.
     - major
     - The changes are patches in ``eco/`` that ``make eco-sources`` applies to a copy. The directed cases (a FLOOR of 0 alone after reset, after and before a non-zero FLOOR in one packet, among writes that commit, and every single-bit FLOOR) join the ``config`` run, and every other case file regenerates byte for byte.
     - ``make eco-bench`` (the cases fail on the release 1.0 RTL and final netlist and pass on the patched RTL), ``make eco-cases-netlist`` on the ECO netlist, and sign-off's ``bench``, ``mutants`` and ``coverage`` at the ECO level
   * - E3
     - A sixteen-input zero test on the floor write decode missed setup by 308 to 336 ps, since the decode had 29 ps to spare and each spare level cost 55 to 117 ps.
     - serious
     - Four nibble flags registered from the beat registers' D pins, each inside one spare group, an AO22 decode on the early address-bit-1 input, and a spare buffer on the floor hold term (specification, Metal-only change of release 1.1).
     - ``make metal-eco`` and ``make metal-eco-gate`` in CI, and ``runs/metal-eco.rst``
   * - E4
     - The ECO level needs its own sign-off with a frozen start.
     - major
     - ``signoff/sutlej_mdr_eco.toml`` includes the locked ECO limits, freezes base layers, placement, ports, pins and their order, outline and clock tree against the release 1.0 final DEF, and bounds cells added, removed, moved and resized at 0 and rerouted nets at 66.
     - sign-off of the ECO level with ``--record`` and ``--release`` (``runs/release-1.1.rst``)
   * - E5
     - The hand-off views had to come from the ECO database, with the abstract unchanged.
     - minor
     - ``make eco-views`` writes every view from the ECO database, compares the LEF with release 1.0's byte for byte and lists the Liberty pins that differ.
     - ``make eco-views`` (``runs/release-1.1.rst``), and CI's ECO stage, gate and equivalence
   * - E6
     - The release 1.0 record named a shared folder and quoted the equivalence tool's verdict, and the interface document gave the skid FIFO four beats at every lane count.
     - minor
     - The record gives the clone and make command and the outcome in the project's words. The interface document gives two entries at ``LANES = 1`` (peak 2) and four at ``LANES = 2`` (peak 3), and its latency section names both right neighbours of the last column.
     - ``make names`` in CI (no tool name or shared folder outside ``tools/``), and the bench's ``fifo_check`` (peak 2 and 3)

Release 1.2, the 1.5 GHz grade
------------------------------

These items were closed for release 1.2, the 1.5 GHz grade (level
``sutlej_mdr_1p5g``). Rows I1 to I8 are the items of the grade's plan, rows
G1 to G6 the findings of the grade's review, and rows F1 to F4 the findings
of the release 1.1 review.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The grade needs locked limits of its own, and its bench must not move while the layout is pushed for speed.
     - major
     - The grade's limits file and the bench pending list are copies of the locked ones, and ``tb/``, the case files and the 1.1 bench patch stay as locked at b1b2ba5.
     - sign-off's ``lock`` check in every run of the grade
   * - I2
     - The specification and the integration notes said nothing of a second grade.
     - major
     - The specification's section The 1.5 GHz grade (release 1.2) gives what stays, the period and the budgets derived from it, the memory power and rail shares of the drop, the grid and the levers. The integration notes give the grade as a drop-in and its views.
     - this table, and ``make grade-lef-check`` and ``make grade-top-timing``
   * - I3
     - The grade had to build from the same checkout without moving releases 1.0 and 1.1.
     - serious
     - ``grade/flow.mk`` builds release 1.1's sources in ``build/grade`` with ``grade/design.json`` (bench runs as at the ECO level) and ``constraints/grade/`` (period set once, budgets derived). Every flow setting that the grade adds (constraints, grid, repair margin, memory clock trim, kept port buffers) is off for release 1.0 by default.
     - release 1.0's final DEF rebuilt byte for byte (2648c584...) after each flow change, and release 1.1's (d01c311a...) in the release run
   * - I4
     - The near-critical stages had to be known before closure.
     - major
     - The trial (``runs/grade-trial.rst``) placed at -37.9 ps, listed the 20 worst paths and eight stages with their threshold content and retiming room, and showed that the threshold and sizes of each stage's own cells close it.
     - ``scripts/stage_paths.tcl`` on the trial's placed and final databases
   * - I5
     - Closure at 666.7 ps with the grade's grid, drop, tree, threshold mix, scan and spare cells.
     - serious
     - No retiming and no RTL change. Repair toward a 20 ps setup margin, the memory clock trim on extracted wires, the grade's grid, and the scan input buffers kept at their pins.
     - sign-off of the grade and ``make signoff-grade`` (``runs/release-1.2.rst``)
   * - I6
     - The grade needs a sign-off of its own with every project script on its database.
     - major
     - ``signoff/sutlej_mdr_1p5g.toml`` includes the locked limits and the feed points of the grade's grid; ``make signoff-grade`` runs it and then the drop on VSS, the threshold mix, memory clocks, worst paths, the LEF against release 1.0's, the views at a top, equivalence, the FLOOR cases on the netlist, reset from X and scan shift.
     - ``make signoff`` in the release run
   * - I7
     - ``make signoff`` and CI covered release 1.0 (and CI the ECO level) only.
     - major
     - ``make signoff`` signs off every level with one verdict line per level and part; CI runs release 1.0's flow and the grade's side by side, then the grade's gate, early look and equivalence.
     - the release run's verdict lines and CI's run time
   * - I8
     - The release record.
     - minor
     - ``runs/release-1.2.rst`` and the README.
     - the release run
   * - G1
     - ``rst_n`` to ``m_axis_tvalid`` and ``s_axis_tready`` was expected near -29 ps at 1.5 GHz, and the locked bench rules out a register.
     - serious
     - Closed by the flow's repair without a register or an RTL change: the path is buffered from the left edge to the output corner and ends in an SLVT gate at the output register.
     - the trial's placed timing (+37.9 ps), the flow's extracted timing of the released layout (+28.3 ps) and sign-off's slack at SS (every path at +17.7 ps or more)
   * - G2
     - Release 1.0's grid would leave the grade over its share of the drop (3.04% VDD and 2.59% VSS measured on the grade's layout).
     - serious
     - The grade's own grid: M9 straps at a 6 µm pitch, M5 and M6 wider, M7 at half its pitch. Each rail's least favourable alignment was searched again on it.
     - sign-off's ``ir`` check (VDD, limit 2.60%) and ``scripts/rail_drop.py`` on its VSS figure (at most 2.17%) in ``make signoff-grade``: 2.39% and 1.67% in the release run
   * - G3
     - The near-critical stages need about 12.7% less delay, with their threshold nearly spent.
     - serious
     - The trial measured each stage: at most 38 ps short at placement, with 8 to 13 LVT or RVT cells left on each worst path, so no stage needed retiming or an RTL change.
     - ``runs/grade-trial.rst``, and sign-off's setup slack of +17.7 ps at SS
   * - G4
     - The limits file claimed threshold bounds that it does not hold.
     - minor
     - The threshold mix stays the project's check.
     - ``make grade-vt-mix`` in ``make signoff-grade``: 11.0% SLVT, 70.6% RVT
   * - G5
     - CI would reach about 30 minutes with a third flow.
     - minor
     - The grade's flow runs beside release 1.0's (``make -j2``); its unit proofs are not needed, since no unit is retimed.
     - CI's run time, 29 minutes for commit 94d9af0 (``runs/release-1.2.rst``)
   * - G6
     - A proof from reset fails on unreset data registers.
     - minor
     - No unit is retimed, so no unit proof is run; the grade's netlist is proven against its RTL as a whole by the equivalence check and by sign-off's ``equiv`` and ``rtl``.
     - ``make grade-equiv`` and sign-off's ``equiv`` and ``rtl`` at the grade's level
   * - F1
     - ``make signoff`` built release 1.0 only.
     - minor
     - ``make signoff`` runs ``signoff-1.0``, ``signoff-eco`` and ``signoff-grade``, one verdict line per level and part.
     - the release run's verdict lines
   * - F2
     - The project's equivalence check of the release 1.1 netlist ended undecided after six jobs of one approach.
     - major
     - One different attempt: open tools stand in for the equivalence tool, pairing registers by name (the pairing checked both ways) and proving the logic unit by unit. 184 of 189 units are equivalent, the input stage and parser among them; the five reciprocal units end without an answer, so the check is no proof and stays listed.
     - ``make eco-cec`` (exit 2) and ``make eco-cec-bad`` (exit 1 on a swapped gate), ``runs/metal-eco.rst``
   * - F3
     - ``flow/metal_eco.tcl`` took release 1.0's cells and nets by generated names.
     - minor
     - Each is found from a named register through a known pin, with its cell type and pin checked, and the script stops with the expected cell named if a query finds none, several or the wrong one.
     - the stage's DEF byte for byte as before (d01c311a...), and a run with one query pointed at the wrong register, which stopped
   * - F4
     - The README had grown to 17,700 characters.
     - minor
     - The README gives the design, the picture, one table of targets with a column per level, how to build and the open items; the change lists moved to the release records.
     - the README

Release 1.3, full scan at 1.35 GHz
----------------------------------

These items were closed for release 1.3, the second metal-only change (level
``sutlej_mdr_eco2``). Rows R0 to R8 are the items of its plan, rows S1 to S4
the findings of its review, and rows V1 and V2 the findings of the release
1.2 review.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R0
     - The new level needs locked limits of its own.
     - major
     - ``signoff/sutlej_mdr_eco2.limits.toml`` is the locked copy, equal to the ECO level's, and the bench, cases and bench patch stay as locked.
     - sign-off's ``lock`` check in every run of the level
   * - R1
     - The specification and the integration notes did not give release 1.3.
     - major
     - The specification's section Full scan at 1.35 GHz (release 1.3) gives each flag's chain and neighbours, why each cut was chosen, the polarity of every stage, the timing before and after, the 16 touched nets of the bound and the spare cells used and left. The integration notes give the chains (14 of 949, 2 of 948), the unchanged shift count and the scan chain description, and still say that release 1.1's flags are not scanned.
     - this table, and ``make full-scan`` on release 1.3
   * - R2
     - The flags had to join the chains with metal and vias alone, found by query.
     - serious
     - ``flow/metal_eco2.tcl`` starts from release 1.1's final database, finds the flags from ``staged_floor[15]`` through the floor decode and the OR of the flags, their hold-loop inverters through their load muxes, and the chains by tracing from ``scan_in``. Each query checks cell type and pin and stops with the expected cell named. Only the 16 touched nets are rerouted, by the detailed router in incremental mode.
     - ``make metal-eco2`` and ``make metal-eco2-gate`` (every item passes), and a copy with the first query pointed at ``noise_floor[0]``, which stopped with ``expected AO32x1_ASAP7_75t_R ... found AO32x1_ASAP7_75t_L``
   * - R3
     - The new level needs a sign-off of its own against release 1.1's database.
     - major
     - ``signoff/sutlej_mdr_eco2.toml`` includes the locked limits and freezes base layers, placement, ports, pins and their order, outline and clock tree against release 1.1's final DEF; its goals hold cells added, removed, moved and resized at 0 and the rerouted nets at 16.
     - sign-off at the level: 0 cells changed, 16 nets rerouted
   * - R4
     - No level handed off its scan chains, and nothing measured full scan.
     - serious
     - ``scripts/scan_chains.py`` writes the scan chain description of every level from its final netlist, a view beside the others. The scan shift simulation reads it and checks every listed flop after every shift, and the full-scan check compares it with the scan flops that drive a net, read from the instances. The exclusion of spare flops by name is gone.
     - ``make scan-shift`` and ``make full-scan`` at every level in ``make signoff`` (release 1.1 fails full scan on its four flags, as it must), ``make scan-shift-bad`` (two flops swapped, one polarity flipped) and ``make full-scan-bad`` (one flop dropped)
   * - R5
     - The project's own equivalence check gave no answer on release 1.1's netlist, after the equivalence tool and the open check.
     - major
     - A composed proof: the units that the patch reaches against the patched RTL, the five reciprocal units against release 1.0's netlist by structure, their RTL shown unchanged by the patch, the boundary registers paired once both ways, and release 1.0's proof taken only while its recorded hashes match. It proves release 1.1 and is the equivalence part of both ECO levels. Release 1.0's proof matches registers by function, and the composition takes it as standing for each reciprocal unit with its registers paired by name, which is not shown unit by unit.
     - ``make eco-compose`` at both levels in ``make signoff``, ``make eco-compose-bad-gate`` (a NAND2 made a NOR2) and ``make eco-compose-bad-pair`` (two register names exchanged), both exit 1 (``runs/metal-eco.rst``)
   * - R6
     - Findings V1 and V2 of the release 1.2 review.
     - minor
     - See rows V1 and V2.
     - rows V1 and V2
   * - R7
     - CI and ``make signoff`` did not cover release 1.3.
     - major
     - CI runs release 1.3's stage, its gate, the early look and sign-off's ``equiv`` and ``rtl`` beside release 1.1's proof (``make -j2 eco-proof eco2-ci``). ``make signoff`` runs all four levels, with the composed proof and full scan; ``make signoff-eco2`` runs the new level alone.
     - the release run's verdict lines (``runs/release-1.3.rst``): every part passes but release 1.1's full scan, its listed miss
   * - R8
     - The release record.
     - minor
     - ``runs/release-1.3.rst`` and the README.
     - the release run
   * - S1
     - A scan hop from a flag's output would load the floor decode's net, and a cut chosen by distance alone could load a flop of the weight units' band.
     - serious
     - Each flag is cut in at a hop that ends in a release 1.0 hold buffer, whose output, with at least 100 ps of setup slack, moves to the flag's SI. The chain leaves the flag from its hold-loop inverter, whose only other load is the flag's own mux. No functional net and no flop output gains a pin, and the flag's stage keeps its polarity, as the description says.
     - the stage's timing of every reconnected pin before and after (``build/eco2/touched_timing.rpt``): floor registers 23.76 to 23.86 ps, block 7.34 ps unchanged, inverter outputs at least 449.6 ps; sign-off's slack in both modes
   * - S2
     - The hold fix named spare cells that the flag groups no longer have, and a cut could strand a hold buffer.
     - serious
     - The release 1.0 hold buffer of each broken hop drives the flag's SI. Every new hop has 20.1 ps or more of shift hold at FF, so no further hold cell and no spare cell is used.
     - sign-off's shift hold at FF, and the frozen and goal figures
   * - S3
     - Nothing measured full scan, and the scan check dropped spare flops by name.
     - serious
     - The full-scan check reads every scan flop that drives a net without tracing the chains and requires the description to list exactly those, each once.
     - ``make full-scan`` at every level: 15,178 at release 1.0, 15,182 at releases 1.2 and 1.3, and release 1.1 failing with its four flags; ``make full-scan-bad``
   * - S4
     - CI would pass 30 minutes.
     - minor
     - Release 1.1's proof runs beside release 1.3's stage; the composed proof and full scan run in ``make signoff`` only.
     - CI's run time, 27 min 46 s for commit 909abc2 run alone, and 35 min 35 s for 4f654f3 beside a sign-off run (``runs/release-1.3.rst``)
   * - V1
     - The grade's VSS least favourable alignment rested on two sign-off points, and the finer search around each rail's worst had not been run.
     - minor
     - Sign-off's drop was run on the released grade database at every feed set of 15 points of each rail, every set that the 0.9 µm search skipped but one tie midway between two straps, and the flow's next-highest sets (ten runs). Both rails read highest at a VDD offset of 38.5 µm and a VSS offset of 25.0 µm (2.4263% and 1.7107%, within 2.60% and 2.17%), 0.04 points above the released alignment on each, so the grade's power configuration moved there with no layout change.
     - ``signoff run --only ir`` at the ten alignments and ``scripts/rail_drop.py`` (``runs/grade-power-grid.rst``, Finer search on the released layout), and the grade's sign-off in the release run
   * - V2
     - Mutant #100 was caught by a unit test only, and no extra bench of the top had been added.
     - minor
     - ``tests/top/reset_history_tb.sv`` takes resets after 47 histories (output stalled, idle, mid-line, two in a row) and compares every port cycle for cycle. It runs as an extra bench at both ECO levels and the grade. It shows that #100 changes no port in any cycle (row M4), so no bench of the top can catch it, and the unit test stays its cover.
     - ``make top-bench``, ``make top-bench-mutants`` and ``make top-bench-bad``; sign-off's mutants with the extra bench at the ECO level and the grade, 28 of 30 and 18 of 20 caught as without it

Release 2.0, the two-lane tap as a hierarchy
--------------------------------------------

These items belong to the first full pass of release 2.0 (levels ``mdr_lane_back`` and
``sutlej_mdr_2lane``). Rows T0 to T8 are the items of its plan, and rows D1 to D3 the
findings of the review of the two-lane tap as a hierarchy. Closure and the release follow.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - T0
     - The two-lane levels need locked limits of their own.
     - major
     - ``signoff/sutlej_mdr_2lane.limits.toml`` and ``signoff/mdr_lane_back.limits.toml`` are the locked copies, and the bench, cases and release 1.1's bench patch stay as locked. The two-lane bench patch sets the lane count to 2 and the two-lane latency to 41 and changes nothing else.
     - sign-off's ``lock`` in every run of both levels
   * - T1
     - The specification and the integration notes did not give release 2.0.
     - major
     - The specification's section The two-lane tap (release 2.0) gives the partition, the block's ports and budgets, the outline and the short leg's budget from the first synthesis and the placed tap, the grids and the three-way drop split, clock, scan and views. The interface gives latency 41 and a beat in every cycle, the integration notes the chip's share at the two-lane current.
     - this table and ``runs/twolane-first-pass.rst``
   * - T2
     - The sources had to run at two lanes with the block's input stage and scan ports, and the block's input stage had no test of its own.
     - serious
     - ``twolane/rtl.patch`` and ``twolane/bench.patch`` on release 1.1's copy, applied by make. All twelve bench runs pass at latency 41 and 1.0 positions per lane and cycle. A unit test checks the input stage against a cycle-exact model under stalls and reset, on ten mutants.
     - sign-off's bench, mutants and coverage at both levels, ``make twolane-unit-test`` and ``make twolane-lane-bench``
   * - T3
     - The outline and the block's size had to follow from the first synthesis.
     - major
     - The tap's floorplan script solves the L at 64% over every cell of the tap (322.434 by 201.420 µm), and the block is 112.32 by 58.32 µm at 67.1%. The placed trial fitted both blocks with placed setup at +13.4 ps.
     - ``make tap-check-floorplan`` (seen to fail on a moved block and a taller die, ``runs/twolane-first-pass.rst``) and ``make lane-check-floorplan``, both in CI, which measure utilization from the DEFs and are tested on bad DEFs in ``tests/checks/test_floorplan_levels.py``; sign-off's ``size`` and ``placement``
   * - T4
     - The block had to be built to GDS with its views.
     - serious
     - ``twolane/lane.mk`` builds it with 8 scan segments, its M1 to M8 grid with M8 power pins, and Liberty of each mode at SS and FF (one corner a session, no driving cell), the functional mode at TT, LEF, netlist and SPEF.
     - SIGNOFF PASS ``mdr_lane_back``, 26 passed (``runs/twolane-first-pass.rst``)
   * - T5
     - The tap had to be built with both blocks, scan through them and a tree that balances their insertion.
     - serious
     - ``twolane/tap.mk`` places both blocks on the top's tracks, runs M9 onto their M8 pins, stitches 16 chains through the blocks' segments and gives the blocks' clock pins an early arrival by their views' insertion. Placed setup was within 5% of the period. The stitch left a buffer on each scan output's old net, which gave sign-off's netlist a second driver, and it now removes them.
     - SIGNOFF FAIL ``sutlej_mdr_2lane``, 28 passed, ir open (listed in ``tb/pending``)
   * - T6
     - Sign-off does not time the tap flat, add the levels' drops, count scan across the levels or prove the final netlists at the project's tool.
     - serious
     - ``make tap-checks`` runs flat timing against the Liberty (within 2.77 ps), the added drop, the Vt mix, scan chains, full scan, scan shift, reset from X and memory clocks, each with a bad input that fails. The final netlists are proved against the synthesized ones, which are proved against the RTL. The flat run found the block's shift view holding its reset, which the scanned reset tree drives at the tap, and the block's shift constraints now leave it free.
     - ``make signoff-tap`` and ``make signoff-lane``; the added drop fails (listed in ``tb/pending``)
   * - T7
     - Both levels had to join ``make signoff`` and CI, and release 1.1's full-scan miss had no pending row.
     - major
     - ``make signoff`` adds the block and the tap after the four released levels, and ``make signoff-2lane`` runs them alone. CI builds the block beside the released flows and the tap beside the released checks. Release 1.1's miss stands in ``tb/pending`` under a project key, because sign-off refuses a second list beside the locked one.
     - CI, ``make signoff``
   * - T8
     - The first pass had to be recorded.
     - minor
     - ``runs/twolane-first-pass.rst``, ``runs/signoff.csv`` and the picture of the routed tap (``make tap-picture``).
     - this table
   * - D1
     - The drop split left the chip no share.
     - serious
     - The rail is shared three ways: the chip about 0.49% and 1.01%, the block 0.6%, the top 1.9% on VDD (locked) and 1.39% on VSS. The first pass reads 2.66% and 2.07% at the top and 0.19% and 0.18% in the block, so the tap is over its share on both rails. The grid's closure and the shares set again from the measured 215.6 mW on 64,945 µm² are open.
     - sign-off's ir at both levels, ``make tap-added-drop`` (fails, listed)
   * - D2
     - ``est_n25`` crossed the short leg into an unregistered normalizer.
     - serious
     - Every ``est_*`` input is registered at the block's edge, gated with the other stages, and the latency is 41. The worst placed path into a block has +110.2 ps, and flat timing of the tap meets setup at +4.89 ps.
     - the bench's latency check at 41, placed timing of the top, ``make tap-flat-timing``
   * - D3
     - The short leg could not hold two blocks at 64%.
     - major
     - Each block is 112.32 by 58.32 µm at 67.1%, stacked in the short leg with a 5.99 µm channel beside the column row and routes over the memories on M5 to M7. The placed trial fitted with one overflowed global-route edge.
     - the placed trial (``runs/twolane-first-pass.rst``) and ``make tap-check-floorplan``

Release 2.0 closure
-------------------

Rows C1 and C2 are the items of the closure, and rows F1 to F6 the findings
of the first pass's review.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The drop shares rested on the plan's estimate of power and area.
     - major
     - The shares are set again from the first pass's 215.6 mW on 64,945 µm²: chip 0.37% and 0.77%, tap 2.63% and 2.23%, block 0.3%, top 2.3% on VDD and 1.9% on VSS. The added-drop check takes the new figures, and its bad input (2.7% in the block) fails on both rails.
     - ``make tap-added-drop tap-added-drop-bad``, sign-off's ir at both levels
   * - C2
     - The top read 2.66% on VDD at ``lane[0].back`` at one alignment, and the flow's analysis 3.40% and 2.81% at the least favourable one. Most of the drop lay along the block's thin M8 pins, between the nearest M9 strap of the rail and the middle of the pin, where the top's analysis draws the block's current.
     - serious
     - M9 at the top and M8 at both levels are drawn as dense as the deck allows (2 µm straps 1 µm apart, a pair every 6 µm), and M9 is set so that a strap of each rail stands 1.5 µm from the blocks' centre line. The block was hardened again with its wider M8 pins. The alignment is searched over the whole period of the bump array and then in fine steps around each rail's worst (``make tap-feed-alignment``).
     - sign-off's ir at both levels (``runs/release-2.0.rst``)
   * - F1
     - ``make signoff`` printed PASS for a level that read SIGNOFF OPEN, because the line followed the exit code.
     - major
     - Every level's sign-off line carries sign-off's own verdict, read from its last line and its report, and any line but PASS fails the target.
     - ``scripts/signoff_verdict.py`` and its tests in ``make test-checks`` (hand-made PASS, OPEN, FAIL logs and reports; a log without a verdict and a truncated report fail)
   * - F2
     - The tap's draw kept #2, #22 and #24, which only the block's bench and the two-lane unit test kill, outside the tap's configuration.
     - major
     - The tap's extremes run reads an extended case: the release's extremes case unchanged, then ties on even columns (lane 0) and full-scale column pairs on die 2, generated with their expected outputs by the release's model. The generator checks that each of the three mutants changes an output.
     - sign-off's mutants at the tap (30 of 30, 17 of 20 in control); rows M6, M8 and M9
   * - F3
     - The reset-from-X run of the flat tap passed with ``lane[1].back``'s reset tied low.
     - major
     - Checks bound into both blocks require known ``res_valid`` and ``res_last`` from the cycle the bench judges the tap's outputs, and known ``res_data`` when valid, and the tap's output beats must be known in both lanes' halves.
     - ``make tap-reset-x``, ``tap-reset-x-bad`` and ``tap-reset-x-bad-lane1``, which fails on lane 1's check
   * - F4
     - CI took 72.5 and 76.6 minutes beside other runs, and its time alone was not known.
     - minor
     - CI builds the sources once, then runs the block's flow first and the tap after it, with the released flows, the proofs and the tests in parallel streams of their own.
     - CI alone from a clean clone of commit 9c291e9: 29.3 minutes (``runs/release-2.0.rst``)
   * - F5
     - The README gave 72,778 synthesized cells at the top and sign-off's record 72,764.
     - minor
     - The README names each: the synthesis report counts the 12 memories and both block instances, sign-off's record only standard cells.
     - the README's table
   * - F6
     - The README carried two layout pictures and did not open with release 2.0.
     - minor
     - The README opens with the two-lane tap, one picture of it and its table of targets against measured results; the released 1.x levels follow.
     - the README

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - item
     - mutant
     - outcome
     - argument or test
     - covered by
   * - M1
     - ``spread_next[4]`` inverted in the odd-sum adder of ``noise_calc``.
     - equivalent
     - At a tie the low bits read 32 or 96, and 16 up or down leaves the tie bit alone. The unit test runs every low pair on the mutated copy and on a copy with bit 5 inverted, which it must fail.
     - ``tests/unit/noise_round_tb.sv`` on the copies ``noise_odd_spread_bit_4`` (passes) and ``noise_odd_spread_bit_5`` (fails), in ``make unit-test``
   * - M2
     - ``scaled[112]`` stuck at 0 in the combiner's sticky OR.
     - not drawn
     - The release run's draw no longer includes it. No test was added for it.
     - none
   * - M3
     - ``sum_read`` stuck at 1 in the column sums' write-pending term.
     - equivalent at one lane
     - A write that met no read is written again in the next cycle, to the same word with the same data. At one lane no read follows a delayed write, which the bound ``column_write_check`` asserts in every bench run. At two lanes the bench fails on the copy.
     - bench runs on the copy ``column_pending_read_stuck`` at one lane (pass, with the check) in ``make unit-test``
   * - M4
     - ``rst`` stuck at 0 in the enable ``advance | rst`` of the stage 3 clock gate of the reciprocal in weight unit 2 of lane 0 (sign-off's #100).
     - killed by a unit test, not observable at the ports
     - The three stage 3 registers keep their words through a reset taken with ``advance`` low. The same edges clear the lane's valid line, and afterwards every stage loads on equal copies of ``advance``, so the old words travel in an invalid slot ahead of every new beat. ``m_axis_tdata`` and ``m_axis_tlast`` load only on a pop or on a push into an empty FIFO, and the FIFO stays empty until the first new beat is pushed, after that slot has passed. No bench of the top can therefore catch it. The reset-history bench of the top runs as an extra bench at both ECO levels and the grade, and shows this on mutated copies.
     - ``tests/unit/recip_reset_tb.sv`` on the copy ``recip_gate_3_reset`` (fails, as it must) in ``make unit-test``. ``tests/top/reset_history_tb.sv`` on ``recip_gate_3_reset`` and ``recip_gate_no_reset`` (passes, with a port trace equal to the RTL's in every cycle) and on the bad input ``lane_gate_no_reset`` (fails) in ``make top-bench-mutants`` and ``make top-bench-bad``. The sign-off draw still counts it as a survivor.
   * - M5
     - The condition ``pix_valid & pix_first`` inverted in the load of ``line_gain``.
     - equivalent under a bench assertion
     - The copy loads ``line_gain`` one advancing cycle after a line's first beat instead of at it. The box sums read the gain through one more register and never sooner than the third advancing cycle after that beat, so every box load takes the line's own gain and floor. The bound ``box_check`` asserts exactly that at every pair, and ``load_check`` asserts the spacing. The argument rests on the bench's cases: 10 of the 24 runs change gain or floor between lines.
     - bench runs on the copy ``estimator_line_gain_inverted`` (24 of 24 pass with every check), and the bad inputs ``box_gain_every_pair`` (``box_check`` fails in 8 of 24 runs) and ``box_window_from_stage_1`` (``load_check`` fails in 12 of 12 runs at two lanes), in ``make unit-test``
   * - M6
     - Release 2.0: bit 25 of ``(a & b) | (a & c)`` stuck at 0 in the first majority of ``times_five`` for ``bv_scaled`` of box 1 in die 2's box window (sign-off's #22 at the tap).
     - killed by the tap's bench
     - The second lane's box sum of variances loses 2^26 whenever bit 25 of its sum row is set and exactly one of bit 25 of its carry row and bit 23 of its sum row is set, and ``est_n25`` falls by the same amount. The release's cases rarely reach that size on die 2. The tap's ``extremes`` case ends with 24 lines in which die 2 alternates full-scale pairs of columns under leaks of 1 to 3 while the other dies stay noisy enough to keep its weight in the sums. A model of the copy changes 120 of that case's output beats.
     - the tap's bench run ``extremes`` in sign-off's draw (see M8 for its case), and ``tests/unit/estimator_tb.sv`` at two lanes on the vectors of ``tests/twolane/gen_variance_vectors.py``, on the copy ``box_variance_majority_bit_25`` (fails with 232 errors), in ``make twolane-mutant-tests``
   * - M7
     - Release 2.0: ``write`` stuck at 1 in the macro write enable ``write & ~scan_en`` of die 0's column memory (sign-off's #110 at the tap).
     - equivalent under a bench assertion
     - Every read also writes the write word to the read address, while the macro still returns the old word. A line that keeps its columns never reads a word between its read and its next write, a restart line ignores the stored word, and a reset forces a restart. The bound ``spoil_check`` asserts the first at every read. The argument rests on the bench's 12 cases, in 8 of which restart lines meet spoiled words, and that a restart line ignores the word rests on reading its restart muxes.
     - the tap's bench with ``tests/twolane/column_spoil_check.sv`` on the copy ``column_memory_write_on_read`` (12 of 12 pass) and on the bad input ``input_reset_no_restart`` (the check fails in 3 of 12 runs), in ``make twolane-mutant-tests``
   * - M8
     - Release 2.0: the case match for a shift of 0 inverted in ``variance_tie`` of lane 0's residual (sign-off's #2 at the tap).
     - killed by the tap's bench
     - The copy judges the tie over 22 dropped bits at a shift of 0 and over 20 at a shift of 1 or 2, so it differs only where the scaled residual's bits below bit 20 are all zero and one above them is not. The release's tie gadgets are centred on odd columns, which lane 1 computes, so lane 0 met no such sum. The bench allows twelve runs and all are in use, so the tap's ``extremes`` run reads its own case, ``tests/twolane/cases``. It is the release's ``extremes`` case, which the generator compares with the release's file, followed by restart lines with the gadgets centred on even columns. Eleven gadgets at each normalizing shift are searched so that the copy's variance differs.
     - the tap's bench run ``extremes`` in sign-off's draw, on the case of ``tests/twolane/gen_extremes.py`` (a model of the copy changes 33 output beats), and the block's bench on the copy ``lane_residual_shift_0_inverted`` in ``make twolane-lane-bench``
   * - M9
     - Release 2.0: bit 15 of ``first & second`` stuck at 0 in the third group of the first level (rows 6 to 8) of the mean's product tree in lane 0's combiner (sign-off's #24 at the tap).
     - killed by the tap's bench
     - The lost carry takes 2^16 from the mean's product, which reaches the kept mean only when the product lies less than 2^16 above a tie. The tap's ``extremes`` case adds six restart lines of gadgets on even columns whose products lie there, each searched on a model of the tree so that the copy's mean differs.
     - the tap's bench run ``extremes`` in sign-off's draw (a model of the copy changes 33 output beats), and the block's bench on the copy ``lane_combiner_majority_bit_15`` in ``make twolane-lane-bench``
