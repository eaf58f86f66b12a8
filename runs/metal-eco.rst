Release 1.1: closing the metal-only change
==========================================

Release 1.1 ignores a FLOOR write of 0. The change was made on the release 1.0
final database with spare cells and metal alone (``make metal-eco``,
``flow/metal_eco.tcl``), and each attempt below was judged by the stage's own
timing at SS and FF after extraction, then the chosen one by sign-off at the
ECO level. The flow's figures of release 1.0 at the start of the stage were
block setup +7.34 ps and hold +8.53 ps, and +29.18 ps setup at the 33 floor
registers (``staged[3]``, ``staged_floor``, ``noise_floor``).

Registers that change
---------------------

``make metal-eco-derive`` simulates the release 1.0 final netlist and the
patched RTL resynthesised, 16 rounds of 16,384 patterns whose value fields are
often all zero and whose addresses often decode, and lists the registers
whose next state differs: ``staged[3]``, ``staged_floor[15:0]`` and
``noise_floor[15:0]`` of the parser (33), with the four new flags of the
input stage. The equivalence check of the ECO netlist against the patched RTL
then proves the whole change.

Attempts
--------

The first two attempts put a sixteen-input zero test of the beat registers'
value field on the floor write decode, as a NAND and NOR tree of 16 spare
gates. The decode reaches the floor registers through an AO32 that drives 17
loads (130 ps) and an inverter that drives 16 (101 ps), which leaves 29 ps,
and each level of the tree cost 55 to 117 ps with its routed wire:

::

    spare_band_g4_nand_0/Y (NAND2x1_ASAP7_75t_R)          117.19  595.32
    spare_line_channel_1_g0_nor_0/Y (NOR2x1_ASAP7_75t_R)  112.34  707.66
    ...
    input_stage.parser.noise_floor[4]$_DFFE_PP_/D                   1323.05
    slack (VIOLATED)                                                -335.94

The test was then moved one cycle ahead, into registers that load with the
beat registers, where the value bits have 167 ps or more to spare.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 10 26

   * - attempt
     - block setup (ps)
     - floor registers setup (ps)
     - block hold (ps)
     - limited by
   * - zero test ANDed after the decode, gates nearest the parser
     - -335.94
     - -335.94
     - 8.53
     - tree and decode tail
   * - zero test at the decode's address-bit-1 input
     - -307.89
     - -307.89
     - 8.53
     - tree
   * - two byte flags from the input port, NOR decode, gates by their inputs
     - -142.52
     - -142.52
     - 8.53
     - flag to decode wire (101 µm)
   * - the same, placed back from the decode
     - -61.28
     - -7.10
     - 8.53
     - input port to flag, three groups a byte
   * - four nibble flags, one group each, shared load enable, AO22 decode
     - -80.73
     - -41.90
     - 3.15
     - load enable wired to four groups (120 µm)
   * - the same, load enable in each group
     - -40.06
     - -40.06
     - 3.71
     - decode tail (AO32 with 17 loads)
   * - hold term of the floor registers on a spare buffer, flag groups chosen nearer the decode
     - -5.52
     - -5.52
     - 0.64
     - buffer 65 µm from its loads
   * - that buffer taken from the flag group nearest its loads (flag groups by their value bits, or nearer the decode)
     - 7.34
     - 14.04 or 18.08
     - 3.15 or 0.73
     - hold from the input port to a flag at FF
   * - value bits taken at the beat registers' D pins, after their hold buffers
     - 7.34
     - 23.76
     - 8.53
     - release 1.0's own paths

The two-flag design went through sign-off once (its ``slack`` check read
-57.6 ps from ``s_axis_tdata[27]`` to a flag, against -61.28 ps in the flow),
and in that run the router had moved three nets beside the change, so that
``nets_rerouted`` read 54 for the 52 nets of that patch. The released design
rewires exactly the 66 nets that the patch names: its DEF differs from release
1.0's in those nets' wires and in no other.

Release 1.1 stage
-----------------

::

    before  block setup    7.34 ps  hold    8.53 ps  floor registers (33) setup   29.18 ps  hold   27.36 ps
    nets touched 66, wires taken up 27
    spare groups used: 5 (spare_band_g4 spare_band_g5 spare_band_g6 spare_input_corner_g0 spare_line_channel_1_g0)
    wire of the touched nets 1557.4 um
    spares left: inverter 48 nand 46 nor 48 mux 23 flop 24 buffer 24
    after   block setup    7.34 ps  hold    8.53 ps  floor registers (33) setup   23.76 ps  hold   27.40 ps

The flags' own slack is +21.95 ps setup and +35.26 ps hold or more. The new
nets (one for each of the 39 spare outputs) are 377 µm long together, the
longest 80.7 µm, from the flag in ``spare_band_g6`` to the decode group. The
detailed router left no violation. The sign-off figures of this database are
in ``runs/release-1.1.rst``.

Equivalence
-----------

Sign-off's ``equiv`` (the ECO netlist against the patched RTL resynthesised)
and ``rtl`` (against the patched RTL) pass, and CI runs both on the ECO
stage's netlist (``make eco-proof``). The project's own equivalence check of
the ECO netlist against the patched RTL (``make eco-equiv``) ends without an
answer (exit 2) after its 900 s budget: its search found no relation between
the two designs' registers in 775 s (the tool's lines are in
``tools/excerpts/eco_equiv.txt``). It proves release 1.0's netlist in about 20 s, guided by the intermediate
netlists of the same synthesis run on the same RTL. Here those come from the
patched RTL, whose synthesis differs from release 1.0's in structure across
the whole block (74,005 cells against 73,655), while the ECO netlist keeps
release 1.0's structure, so no stage of the guide matches the candidate.
Four more jobs also ended without an answer: the flags named as the patched
RTL's registers with the reset named (``rst_n`` low for 4 cycles), release
1.0's guide alone or beside the patched one, and the enable flops of
``staged_floor`` renamed as the patched synthesis names them. A job that read
clock gates as enables was stopped after 12 minutes without an answer. The release 1.0 netlist against the
patched RTL, which differs in the parser, also found neither a proof nor a
difference within the budget. The check stays in ``make signoff-eco`` as a
listed miss.

A guide with release 1.0's structure was not built: the equivalence tool
takes three of synthesis's stages as its guide, and none of the cells or
nets that the metal-only stage edits exists in them, since layout made
them. One different attempt was made instead, with open tools standing in
for the equivalence tool (``make eco-cec``, ``scripts/register_cec.py``).
It pairs the registers of the ECO netlist and of the patched RTL by name
and checks the pairing both ways (15,182 paired; 366 RTL bits and the 24
unused spare flops unpaired and made free inputs of both sides), folds the
clock gates into their registers' enables, holds ``scan_en`` at 0, and
proves the next-state and output logic unit by unit with ABC's ``&cec``.
184 of its 189 units are equivalent, the input stage and the parser that
the change touched among them. The five reciprocal units (the combiner's
and the four weight units') end without an answer in 300 s each, most
likely at the seed stage's 10 by 9 bit product, so the check exits 2 and is
no proof either. A copy with the floor decode's AND5 swapped for an OR5
fails at ``noise_floor[10]`` (exit 1). The verdict lines are in
``eco/cec_verdicts.txt`` (working checkout at b000f1f, 23 min 47 s,
3.0 GB).

Not checked
-----------

The flags are outside the scan chains, as every spare flop is. The wire
model's estimate in the specification (Spare cells) was low by a factor of
about two against these routed levels. The derivation's simulation is a
random search: the equivalence proof, not the simulation, shows that nothing
else changed.

Composed proof
--------------

The third attempt composes two proofs, so that the reciprocal units need no
solver. The units that the patch can reach are proven against the patched
RTL as in the open check. The five reciprocal units are compared with release
1.0's final netlist instead, which the equivalence tool proves equal to the
RTL in full. Both netlists are read into one and-inverter graph with
structural hashing, their registers paired by name, so that a cone of the
same cells and connections gives the same literal on both sides. An output
whose literals differ goes to ABC's ``&cec``. The composition holds because
the RTL of these units is the same before and after the patch, and the check
shows this rather than assuming it: ``mdr_recip.sv``, the clock gate it
instantiates and the three modules above it that set its parameters
(``mdr_combiner.sv`` or ``mdr_weight_unit.sv``, ``mdr_lane_back.sv``,
``sutlej_mdr.sv``) are equal byte for byte in the patched copy and in
``rtl/``.

Release 1.0's proof is taken only while it stands for the present files. The
equivalence rule now keeps the hashes of the netlist and RTL of a run that
ended equivalent (``proven.sums`` beside the run's log), and the check fails
with exit 2 when the record is missing or a hash differs. At every unit
boundary each register that the unit writes or reads is paired once by name
on both sides, and a name that stands for two instances fails the check.

The command is ``make eco-compose`` (``NETLIST`` for release 1.3, folder
``build/compose/<level>``), run with ``make -o build/eco/final.v -o
build/flow/final.v -o build/eco/src/patched`` at commit e51ce62, after
``make equiv NETLIST=build/flow/final.v`` (38 s, proven equivalent). It proves
release 1.1 in 8 min 26 s with 4 threads and 5.3 GB:

::

    boundary: 26680 registers in 184 units, 26616 paired once by name and 64 read by 4 units on the one side that holds them
    reference proof: build/flow/final.v and 18 RTL files as recorded in build/vtools/equiv/proven.sums
    structure: lane[0].back.combiner.recip: 305 boundary registers paired (174 written, 305 read), 174 of 174 outputs equal in structure
    units: 184 equivalent, 0 different, 0 without an answer in 300 s each
    structure: 1044 boundary registers paired both ways, 742 of 742 outputs equal in structure, ...
    verdict: EQUIVALENT (exit 0): 16677 outputs a side in 189 units, 5 of them equal to the reference netlist, ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - against
     - release 1.1
   * - units reached by the patch
     - patched RTL, ``&cec``
     - 184 of 184 equivalent
   * - reciprocal units
     - release 1.0 netlist, by structure
     - 5 units, 742 of 742 outputs equal
   * - their RTL unchanged
     - ``rtl/``
     - 5 files a unit equal
   * - boundary registers paired once
     - both sides, by name
     - 26,616 of 26,680, and 1,044 of 1,044
   * - release 1.0 proof
     - hashes of its run
     - netlist and 18 RTL files match

The 64 registers read on one side only are ``hold_data[63:48]`` of the four
64-bit line memory wrappers. The gradient takes 48 bits of the line word by a
variable part-select, and synthesis removed the other 16 registers. They are
inputs of both sides, so the gradient units' proofs show that no output
depends on them.

Two bad copies must fail with exit 1 on the combiner's reciprocal unit, and
both do. ``make eco-compose-bad-gate`` finds the first NAND2 before the unit's
registers (``_139994_``) and makes it a NOR2: 173 of 174 outputs stay equal
in structure and ``&cec`` finds the other different. ``make
eco-compose-bad-pair`` exchanges the names of ``advance`` and ``base_1[0]``
in the register pairing, and none of the 174 outputs stays equal. Each takes
about 2 minutes, and ``make eco-cec-bad`` still finds the OR5 copy
different at ``noise_floor[10]``. A copy of the proof record with the
netlist's hash altered, run by hand on the same unit, ends with exit 2 (the
reference netlist has no proof that stands). The verdict lines of these runs
are in ``eco/cec_verdicts.txt``.

The composition rests on release 1.0's proof, which matches registers by what
they compute and not by name. It is taken here as standing for each
reciprocal unit with its registers paired by name, and that correspondence is
not shown unit by unit. The open check alone still leaves the five
reciprocal units without an answer (``make eco-cec`` at 915228f, exit 2 in
21 min). Release 1.3 takes the same command with
``NETLIST=build/eco2/final.v`` and release 1.1's list of flag registers,
since a metal-only change keeps the instances. It proved release 1.3 in the
working checkout before the release run (exit 0, the same figures as
release 1.1, 15,182 registers paired by name), and both levels again in the
release run of 1df595a (``runs/release-1.3.rst``). The bad copies were run
on release 1.1 only.
