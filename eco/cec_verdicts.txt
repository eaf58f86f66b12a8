verdict lines of scripts/register_cec.py on the release 1.1 netlist against the patched RTL, working checkout at b000f1f

the command of make eco-cec, run by hand with --threads 3 because the Makefile does not include eco/equiv.mk yet, 23 min 47 s, 3.0 GB
registers: rtl 15548, netlist 15206, paired by name 15182, rtl only 366, netlist only 24
compared: 20917 inputs (4337 of them on one side only) and 16677 outputs a side (66 s)
189 units written (67 s)
  undecided: lane[0].back.combiner.recip (174 outputs), see build/eco_f2/proof/units/120.log
  undecided: lane[0].back.g_weight[2].weight_unit.recip (142 outputs), see build/eco_f2/proof/units/175.log
  undecided: lane[0].back.g_weight[0].weight_unit.recip (142 outputs), see build/eco_f2/proof/units/163.log
  undecided: lane[0].back.g_weight[3].weight_unit.recip (142 outputs), see build/eco_f2/proof/units/181.log
  undecided: lane[0].back.g_weight[1].weight_unit.recip (142 outputs), see build/eco_f2/proof/units/169.log
units: 184 equivalent, 0 different, 5 without an answer in 300 s each
verdict: FAIL (exit 2): 5 units have no answer, in 1422 s

the command of make eco-cec-bad, run by hand, the floor write decode _109255_ an OR5x1 in place of its AND5x1, 1 min 14 s
3 units written (68 s)
  different: input_stage.parser (80 outputs), see build/eco_f2/bad/units/094.log
    differs: next input_stage.parser.noise_floor[10]
units: 2 equivalent, 1 different, 0 without an answer in 60 s each
verdict: FAIL (exit 1): the netlist differs from the RTL in 1 units, in 68 s
