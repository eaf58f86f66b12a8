verdict lines of scripts/register_cec.py on the release 1.1 netlist, copied from its output without the lists of unpaired registers

make -o build/eco/final.v -o build/flow/final.v -o build/eco/src/patched eco-compose at e51ce62, after make equiv NETLIST=build/flow/final.v (38 s, proven equivalent, hashes in build/vtools/equiv/proven.sums), 8 min 26 s, 4 threads, 5.3 GB
elaborated and flattened in 77 s (456544 fill and tap cells left out)
registers: rtl 15548, netlist 15206, paired by name 15182, rtl only 366, netlist only 24
compared: 20917 inputs (4337 of them on one side only) and 16677 outputs a side (97 s)
184 units written (98 s)
boundary: 26680 registers in 184 units, 26616 paired once by name and 64 read by 4 units on the one side that holds them
reference proof: build/flow/final.v and 18 RTL files as recorded in build/vtools/equiv/proven.sums
rtl unchanged: lane[0].back.combiner.recip (mdr_recip, 2 modules, 3 above it): 5 files equal to the original
rtl unchanged: lane[0].back.g_weight[0].weight_unit.recip (mdr_recip, 2 modules, 3 above it): 5 files equal to the original
rtl unchanged: lane[0].back.g_weight[1].weight_unit.recip (mdr_recip, 2 modules, 3 above it): 5 files equal to the original
rtl unchanged: lane[0].back.g_weight[2].weight_unit.recip (mdr_recip, 2 modules, 3 above it): 5 files equal to the original
rtl unchanged: lane[0].back.g_weight[3].weight_unit.recip (mdr_recip, 2 modules, 3 above it): 5 files equal to the original
structure: lane[0].back.combiner.recip: 305 boundary registers paired (174 written, 305 read), 174 of 174 outputs equal in structure
structure: lane[0].back.g_weight[0].weight_unit.recip: 193 boundary registers paired (142 written, 193 read), 142 of 142 outputs equal in structure
structure: lane[0].back.g_weight[1].weight_unit.recip: 192 boundary registers paired (142 written, 192 read), 142 of 142 outputs equal in structure
structure: lane[0].back.g_weight[2].weight_unit.recip: 182 boundary registers paired (142 written, 182 read), 142 of 142 outputs equal in structure
structure: lane[0].back.g_weight[3].weight_unit.recip: 172 boundary registers paired (142 written, 172 read), 142 of 142 outputs equal in structure
units: 184 equivalent, 0 different, 0 without an answer in 300 s each
structure: 1044 boundary registers paired both ways, 742 of 742 outputs equal in structure, the other 0 in 0 units equivalent by cec, 0 units different, 0 without an answer
verdict: EQUIVALENT (exit 0): 16677 outputs a side in 189 units, 5 of them equal to the reference netlist, whose own proof stands, and unchanged in the RTL, 15182 registers paired by name, no output depends on the 366 rtl and 24 netlist registers left unpaired (64 of them read by the side that holds them), scan_en=0, in 488 s

make -o build/eco/final.v -o build/flow/final.v -o build/eco/src/patched eco-compose-bad-gate at e51ce62, 2 min 23 s, 5.3 GB
_139994_ is a NOR2x1_ASAP7_75t_SL in place of its NAND2x1_ASAP7_75t_SL, 1 levels before the registers of lane[0].back.combiner.recip
3 units written (110 s)
boundary: 419 registers in 3 units, 419 paired once by name and 0 read by 0 units on the one side that holds them
reference proof: build/flow/final.v and 18 RTL files as recorded in build/vtools/equiv/proven.sums
  different: lane[0].back.combiner.recip (1 outputs) against the reference netlist, see build/compose/eco/bad_gate/structure/000.log
    differs: next lane[0].back.combiner.recip.base_1[6]
units: 3 equivalent, 0 different, 0 without an answer in 60 s each
structure: 1044 boundary registers paired both ways, 741 of 742 outputs equal in structure, the other 1 in 0 units equivalent by cec, 1 units different, 0 without an answer
verdict: FAIL (exit 1): the netlist differs from the reference netlist in 1 units, in 121 s

make -o build/eco/final.v -o build/flow/final.v -o build/eco/src/patched eco-compose-bad-pair at e51ce62, 2 min 5 s, 5.3 GB
lane[0].back.combiner.recip.advance$_DFF_P_ and lane[0].back.combiner.recip.base_1[0]$_DFF_P_ exchanged in the pairing
3 units written (94 s)
boundary: 420 registers in 3 units, 420 paired once by name and 0 read by 0 units on the one side that holds them
reference proof: build/flow/final.v and 18 RTL files as recorded in build/vtools/equiv/proven.sums
  different: lane[0].back.combiner.recip.g_newton (270 outputs) against the RTL, see build/compose/eco/bad_pair/units/121.log
    differs: next lane[0].back.combiner.recip.g_newton.error_words_3[0]
  different: lane[0].back.combiner.recip (174 outputs) against the reference netlist, see build/compose/eco/bad_pair/structure/000.log
    differs: next lane[0].back.combiner.recip.advance
units: 2 equivalent, 1 different, 0 without an answer in 60 s each
structure: 1044 boundary registers paired both ways, 568 of 742 outputs equal in structure, the other 174 in 0 units equivalent by cec, 1 units different, 0 without an answer
  failed (exit 1): the netlist differs from the RTL in 1 units
verdict: FAIL (exit 1): the netlist differs from the reference netlist in 1 units, in 105 s

make -o build/eco/final.v -o build/flow/final.v -o build/eco/src/patched eco-cec at 915228f, whose lines name the side before the unit, 21 min 5 s, 4 threads, 3.0 GB
elaborated and flattened in 46 s (456544 fill and tap cells left out)
registers: rtl 15548, netlist 15206, paired by name 15182, rtl only 366, netlist only 24
compared: 20917 inputs (4337 of them on one side only) and 16677 outputs a side (68 s)
189 units written (69 s)
boundary: 27729 registers in 189 units, 27665 paired once by name and 64 read by 4 units on the one side that holds them
  undecided from the RTL: lane[0].back.combiner.recip (174 outputs), see build/compose/cec/proof/units/120.log
  undecided from the RTL: lane[0].back.g_weight[2].weight_unit.recip (142 outputs), see build/compose/cec/proof/units/175.log
  undecided from the RTL: lane[0].back.g_weight[0].weight_unit.recip (142 outputs), see build/compose/cec/proof/units/163.log
  undecided from the RTL: lane[0].back.g_weight[3].weight_unit.recip (142 outputs), see build/compose/cec/proof/units/181.log
  undecided from the RTL: lane[0].back.g_weight[1].weight_unit.recip (142 outputs), see build/compose/cec/proof/units/169.log
units: 184 equivalent, 0 different, 5 without an answer in 300 s each
verdict: FAIL (exit 2): 5 units have no answer, in 1259 s

make -o build/eco/final.v -o build/flow/final.v -o build/eco/src/patched eco-cec-bad at e51ce62, the floor write decode _109255_ an OR5x1 in place of its AND5x1, 1 min 11 s, 3.0 GB
3 units written (60 s)
boundary: 515 registers in 3 units, 515 paired once by name and 0 read by 0 units on the one side that holds them
  different: input_stage.parser (80 outputs) against the RTL, see build/compose/cec/bad/units/094.log
    differs: next input_stage.parser.noise_floor[10]
units: 2 equivalent, 1 different, 0 without an answer in 60 s each
verdict: FAIL (exit 1): the netlist differs from the RTL in 1 units, in 60 s
